diff -ruN -x __pycache__ -x '*.pyc' -x .pytest_cache a/model/opu_model.py b/model/opu_model.py
--- a/model/opu_model.py
+++ b/model/opu_model.py
@@ -185,15 +185,46 @@
     return pack(sign, magnitude, exponent)
 
 
+def special(bits):
+    return (bits >> 23) & 0xFF == 0xFF
+
+
+def infinite(bits):
+    return bits & ~SIGN == INFINITY
+
+
+def store_update_counted(local_sum, nan, scale_a, scale_b, stored, overwrite):
+    """New stored FP32 bits and the write-back's OVERFLOWS count. The count
+    is 1 when this promotion overflowed (V, or the sum of a finite V and a
+    finite W) and the value written is infinity, else 0. An infinity carried
+    from W is not counted. A stored value of None is undefined, and so are
+    the result of adding into it and its count, both returned as None."""
+    value = scaled_value(local_sum, nan, scale_a, scale_b)
+    if value == CANONICAL_NAN:
+        return value, 0
+    if overwrite:
+        return value, int(infinite(value))
+    if stored is None:
+        return None, None
+
+    result = add_fp32(value, stored)
+    overflowed = infinite(value) or not (special(value) or special(stored))
+    return result, int(overflowed and infinite(result))
+
+
 def store_update(local_sum, nan, scale_a, scale_b, stored, overwrite):
     """New stored FP32 bits. A stored value of None is undefined, and so is
     the result of adding into it."""
-    value = scaled_value(local_sum, nan, scale_a, scale_b)
-    if value == CANONICAL_NAN or overwrite:
-        return value
-    if stored is None:
-        return None
-    return add_fp32(value, stored)
+    return store_update_counted(local_sum, nan, scale_a, scale_b, stored,
+                                overwrite)[0]
+
+
+def count_range(counts):
+    """(low, high) bounds of the OVERFLOWS total of write-back counts, where
+    an undefined count (None) may be 0 or 1."""
+    low = sum(1 for count in counts if count == 1)
+    high = low + sum(1 for count in counts if count is None)
+    return low, high
 
 
 # ======================================================================
@@ -249,30 +280,45 @@
         return self.count == self.length
 
     def promote(self, store):
+        """Writes the interval into the store. Returns the OVERFLOWS count of
+        each element's write-back (0, 1 or None), row by row."""
         base = self.tile * TILE_SIZE
+        counts = []
         for i in range(ROWS):
             for j in range(COLUMNS):
                 index = base + i * COLUMNS + j
-                store[index] = store_update(
+                store[index], count = store_update_counted(
                     self.sums[i][j], self.nan[i][j],
                     self.scale_a[i], self.scale_b[j],
                     store[index], self.overwrite)
+                counts.append(count)
+        return counts
 
 
-def run_operations(operations, length, overwrite, store=None):
+def run_operations_counted(operations, length, overwrite, store=None):
     """Store after every closed interval of operations has been promoted in
-    order, from an all +0 store unless one is given."""
+    order, from an all +0 store unless one is given, and the (low, high)
+    bounds of the OVERFLOWS count of those promotions."""
     if store is None:
         store = [0] * STORE_SIZE
+    low, high = 0, 0
     interval = None
     for operation in operations:
         if interval is None:
             interval = Interval(operation.tile, operation.scales, length,
                                 overwrite)
         if interval.accumulate(operation.a, operation.b):
-            interval.promote(store)
+            more_low, more_high = count_range(interval.promote(store))
+            low += more_low
+            high += more_high
             interval = None
-    return store
+    return store, (low, high)
+
+
+def run_operations(operations, length, overwrite, store=None):
+    """Store after every closed interval of operations has been promoted in
+    order, from an all +0 store unless one is given."""
+    return run_operations_counted(operations, length, overwrite, store)[0]
 
 
 # ======================================================================
@@ -317,6 +363,7 @@
 class Drain:
     cycle: int
     interval: Interval
+    counts: list | None = None
 
 
 @dataclass
@@ -332,11 +379,15 @@
 
 class OpuTop:
     """One step() per clk cycle. A store value of None is undefined, which
-    is also the content at power-up unless fill is given."""
+    is also the content at power-up unless fill is given. OVERFLOWS is held
+    as (low, high), each modulo 2^32, and the counter lies between them. The
+    two differ only after write-backs into undefined values. The bank phase
+    is taken as 0 in cycle 0 and in the first cycle after a reset."""
 
     def __init__(self, fill=None):
         self.store = [fill] * STORE_SIZE
         self.cycle = 0
+        self.phase_origin = 0
         self._clear()
         self.first_after_reset = False
 
@@ -350,6 +401,7 @@
         self.holds = 0
         self.promotions = 0
         self.reads = 0
+        self.overflows = (0, 0)
 
     # ------------------------------------------------------------------
     # Store and row operations
@@ -359,13 +411,31 @@
         base = tile * TILE_SIZE + row * COLUMNS
         return self.store[base:base + COLUMNS]
 
+    def bank_phase(self, cycle):
+        return (cycle - self.phase_origin) % GROUPS
+
     def _write_store(self, cycle):
         for drain in self.drains:
-            if drain.cycle + WRITE_FIRST == cycle:
-                drain.interval.promote(self.store)
+            first = drain.cycle + WRITE_FIRST
+            if cycle == first:
+                drain.counts = drain.interval.promote(self.store)
+            if first <= cycle <= drain.cycle + WRITE_LAST:
+                self._count_overflows(drain, cycle)
         self.drains = [drain for drain in self.drains
                        if drain.cycle + WRITE_LAST >= cycle]
 
+    def _count_overflows(self, drain, cycle):
+        # The store takes the whole interval at its first write, because no
+        # read of the tile can come before its last. The counts follow each
+        # element's own write, row r in the four cycles from WRITE_FIRST + 4r
+        # and pair phase + 2 in each.
+        row = (cycle - drain.cycle - WRITE_FIRST) // 4
+        group = (self.bank_phase(cycle) + 2) % GROUPS
+        first = row * COLUMNS + 4 * group
+        low, high = count_range(drain.counts[first:first + 4])
+        self.overflows = ((self.overflows[0] + low) & COUNTER_MASK,
+                          (self.overflows[1] + high) & COUNTER_MASK)
+
     def _row_operation(self, cycle):
         request = self.request
         if request is None:
@@ -414,6 +484,7 @@
             if request.start + ZERO_FIRST < cycle <= request.start + WINDOW_LAST:
                 self._undefine_tile(request.tile)
         self._clear()
+        self.phase_origin = cycle + 1
         self.first_after_reset = True
 
     # ------------------------------------------------------------------
diff -ruN -x __pycache__ -x '*.pyc' -x .pytest_cache a/model/test_opu_model.py b/model/test_opu_model.py
--- a/model/test_opu_model.py
+++ b/model/test_opu_model.py
@@ -53,6 +53,107 @@
     assert result == int(row["expected"], 0)
 
 
+# ======================================================================
+# OVERFLOWS counting rule
+# ======================================================================
+
+INFINITY = model.INFINITY
+NAN = model.CANONICAL_NAN
+STORED = "stored"
+
+# (sum, NaN flag, SA, SB) of V = 2^128, the smallest overflow
+SMALLEST_OVERFLOW = (2048, False, 254, 127)
+
+# name: V inputs, stored values, accumulate result and count, overwrite
+# result and count. STORED stands for the stored value.
+COUNT_CASES = {
+    "overflow_into_finite": (
+        SMALLEST_OVERFLOW,
+        [0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x3F800000,
+         0xFF7FFFFF],
+        INFINITY, 1, INFINITY, 1),
+    "largest_sum_into_finite": (
+        (-(1 << 35) + 1, False, 254, 254), [0x3F800000, 0x7F7FFFFF],
+        INFINITY | model.SIGN, 1, INFINITY | model.SIGN, 1),
+    "overflow_into_same_infinity": (
+        SMALLEST_OVERFLOW, [INFINITY], INFINITY, 1, INFINITY, 1),
+    "overflow_into_other_infinity": (
+        SMALLEST_OVERFLOW, [INFINITY | model.SIGN], NAN, 0, INFINITY, 1),
+    "overflow_into_nan": (
+        SMALLEST_OVERFLOW, [NAN, 0x7F800001, 0xFFFFFFFF], NAN, 0, INFINITY, 1),
+    "nan_flag_huge_scales": (
+        (2048, True, 254, 254), [0x3F800000, INFINITY], NAN, 0, NAN, 0),
+    "nan_scale_a_huge_scale_b": (
+        (2048, False, 255, 254), [0x3F800000, INFINITY], NAN, 0, NAN, 0),
+    "nan_scale_b_huge_scale_a": (
+        (2048, False, 254, 255), [0x3F800000, INFINITY], NAN, 0, NAN, 0),
+    "sum_overflows": (
+        (3072, False, 253, 127), [0x7F400000, 0x7F7FFFFF],
+        INFINITY, 1, 0x7F400000, 0),
+    "sum_ties_above_largest": (
+        (1024, False, 230, 127), [0x7F7FFFFF], INFINITY, 1, 0x73000000, 0),
+    "sum_is_largest": (
+        (4095, False, 241, 127), [0x7F7FF000], 0x7F7FFFFF, 0, 0x797FF000, 0),
+    "sum_rounds_to_largest": (
+        (1024, False, 229, 127), [0x7F7FFFFF], 0x7F7FFFFF, 0, 0x72800000, 0),
+    "largest_scaled_value": (
+        (3584, False, 253, 127), [0x00000000], 0x7F600000, 0, 0x7F600000, 0),
+    "finite_into_infinity": (
+        (1024, False, 127, 127), [INFINITY, INFINITY | model.SIGN],
+        STORED, 0, 0x3F800000, 0),
+    "flushed_into_stored": (
+        (1024, False, 0, 127), [INFINITY, INFINITY | model.SIGN, 0x7F7FFFFF],
+        STORED, 0, 0x00000000, 0),
+    "zero_sum_into_stored": (
+        (0, False, 254, 254), [INFINITY, INFINITY | model.SIGN, 0x3F800000],
+        STORED, 0, 0x00000000, 0),
+}
+
+
+def negated(bits):
+    return bits if bits == NAN or bits & 0x7FFFFFFF > INFINITY else \
+        bits ^ model.SIGN
+
+
+@pytest.mark.parametrize("overwrite", [False, True],
+                         ids=["accumulate", "overwrite"])
+@pytest.mark.parametrize("negative", [False, True], ids=["plus", "minus"])
+@pytest.mark.parametrize("name", list(COUNT_CASES))
+def test_count_corner_case(name, negative, overwrite):
+    inputs, stored_values, *expected = COUNT_CASES[name]
+    local_sum, nan, scale_a, scale_b = inputs
+    result, count = expected[2:] if overwrite else expected[:2]
+    if negative:
+        local_sum = -local_sum
+
+    for stored in stored_values:
+        if negative:
+            stored = negated(stored)
+        wanted = stored if result == STORED else result
+        if negative and result != STORED and local_sum:
+            wanted = negated(wanted)
+        assert model.store_update_counted(local_sum, nan, scale_a, scale_b,
+                                          stored, overwrite) == \
+            (wanted, count), hex(stored)
+
+
+def test_count_of_undefined_stored_value():
+    huge = SMALLEST_OVERFLOW
+    assert model.store_update_counted(*huge, None, False) == (None, None)
+    assert model.store_update_counted(*huge, None, True) == (INFINITY, 1)
+    assert model.store_update_counted(2048, True, 254, 127, None, False) == \
+        (NAN, 0)
+    assert model.count_range([0, 1, None, 1, None, 0]) == (2, 4)
+
+
+def test_count_vectors_follow_promotions():
+    lines = gen_vectors.render(gen_vectors.promotion_lines()).splitlines()
+    counts = gen_vectors.render(
+        gen_vectors.promotion_overflow_lines()).splitlines()
+    assert len(counts) == len(lines)
+    assert set(counts[1:]) == {"0", "1"}
+
+
 # Second implementation with Fraction and round(), which rounds half to
 # even, to cross-check the integer rounding of the model.
 
@@ -119,6 +220,37 @@
             reference_update(*case), case
 
 
+def reference_count(local_sum, nan, scale_a, scale_b, overwrite, old):
+    if nan or scale_a == 255 or scale_b == 255:
+        return 0
+    value = fp32_of(Fraction(local_sum, 1024), 0)
+    value = fp32_of(fraction_of(value) * Fraction(2) ** (scale_a + scale_b - 254),
+                    value >> 31)
+    scaled_overflow = value & 0x7FFFFFFF == model.INFINITY
+    if overwrite:
+        return int(scaled_overflow)
+
+    old_special = old & 0x7F800000 == 0x7F800000
+    old_nan = old_special and old & 0x7FFFFF
+    if old_nan:
+        return 0
+    if scaled_overflow:
+        return int(not old_special or old == value)
+    if old_special:
+        return 0
+    total = fraction_of(value) + fraction_of(old)
+    return int(total != 0 and fp32_of(total, 0) & 0x7FFFFFFF == model.INFINITY)
+
+
+def test_promotion_counts_match_fraction_reference():
+    counted = 0
+    for case in gen_vectors.promotion_cases():
+        _, count = model.store_update_counted(*case[:4], case[5], case[4])
+        assert count == reference_count(*case), case
+        counted += count
+    assert counted > 100
+
+
 def e4m3_fraction(code):
     exponent = (code >> 3) & 0xF
     fraction = code & 0x7
@@ -338,7 +470,7 @@
     assert top.reads == 1
 
 
-@pytest.mark.parametrize("scenario", list(gen_vectors.SCENARIOS))
+@pytest.mark.parametrize("scenario", gen_vectors.scenario_names())
 def test_cycle_model_matches_serial_run(scenario):
     operations, length, overwrite = gen_vectors.build_scenario(scenario)
     top = OpuTop(fill=0)
@@ -366,9 +498,13 @@
             rows += [beat >> (32 * k) & 0xFFFFFFFF for beat in beats
                      for k in range(4)]
 
-    assert rows == model.run_operations(operations, length, overwrite)
+    store, overflows = model.run_operations_counted(operations, length,
+                                                    overwrite)
+    assert rows == store
     assert top.issued == len(operations)
     assert top.promotions == len(operations) // length
+    assert top.overflows == overflows
+    assert overflows[0] == overflows[1]
 
 
 def test_reset_cuts_drain_and_clears_state():
@@ -398,3 +534,215 @@
     while top.cycle < 120:
         top.step()
     assert top.row_values(2, 0) == [0] * 16
+
+
+# ======================================================================
+# OVERFLOWS in the cycle model
+# ======================================================================
+
+def single_column(column, code=0x30):
+    codes = [0] * 16
+    codes[column] = code
+    return model.vector_word(codes)
+
+
+def huge_row_scales(row):
+    scale_a = [127] * 16
+    scale_a[row] = 254
+    return model.scale_word(scale_a, [127] * 16)
+
+
+def accept(top, **ports):
+    while True:
+        if top.step(op_valid=True, length=1, **ports).issue_accepted:
+            return top.cycle - 1
+
+
+@pytest.mark.parametrize("row, column, idle",
+                         [(0, 0, 0), (0, 5, 1), (7, 10, 2), (9, 3, 3),
+                          (15, 15, 1), (4, 12, 2)])
+def test_overflow_counted_after_its_element_write(row, column, idle):
+    top = OpuTop(fill=0)
+    top.step(reset=True)
+    origin = top.cycle
+    for _ in range(idle + 1):
+        top.step()
+    accepted = accept(top, op_a=single_row(row, 0x48),
+                      op_b=single_column(column), op_acc=3,
+                      op_scale=huge_row_scales(row))
+
+    # the drain reads group (phase) in cycle S + 4r + k, writes 6 later
+    start = accepted + 13
+    read = [cycle for cycle in range(start + 4 * row, start + 4 * row + 4)
+            if (cycle - origin) % 4 == column // 4]
+    written = read[0] + 6
+
+    counts = {}
+    while top.cycle < accepted + 100:
+        top.step()
+        counts[top.cycle - 1] = top.overflows
+    assert all(counts[c] == (0, 0) for c in counts if c < written)
+    assert all(counts[c] == (1, 1) for c in counts if c >= written)
+    assert top.row_values(3, row)[column] == model.INFINITY
+
+
+def test_overflows_of_a_whole_drain_and_reset():
+    top = OpuTop(fill=0)
+    top.step(reset=True)
+    top.step()
+    everything = dict(op_a=model.vector_word([0x48] * 16),
+                      op_b=model.vector_word([0x30] * 16),
+                      op_scale=model.scale_word([254] * 16, [127] * 16))
+
+    accepted = accept(top, op_acc=2, **everything)
+    while top.cycle <= accepted + 18:
+        top.step()
+    assert top.overflows == (0, 0)
+    while top.cycle <= accepted + 81:
+        top.step()
+    assert top.overflows == (252, 252)
+    top.step()
+    assert top.overflows == (256, 256)
+
+    # a reset clears the count and drops the rest of a cut drain
+    accepted = accept(top, op_acc=4, **everything)
+    while top.cycle <= accepted + 50:
+        top.step()
+    assert top.overflows == (256 + 128, 256 + 128)
+    top.step(reset=True)
+    assert top.overflows == (0, 0)
+    while top.cycle < accepted + 200:
+        top.step()
+    assert top.overflows == (0, 0)
+
+
+def test_overflows_into_undefined_store():
+    top = OpuTop()
+    top.step(reset=True)
+    top.step()
+    codes = [0x48] * 16
+    codes[6] = 0x7F
+    ports = dict(op_a=model.vector_word(codes),
+                 op_b=model.vector_word([0x30] * 16),
+                 op_scale=model.scale_word([254] * 16, [127] * 16))
+
+    accepted = accept(top, op_acc=1, **ports)
+    while top.cycle <= accepted + 82:
+        top.step()
+    assert top.overflows == (0, 240)
+
+    accepted = accept(top, op_acc=1, overwrite=True, **ports)
+    while top.cycle <= accepted + 82:
+        top.step()
+    assert top.overflows == (240, 480)
+
+
+def test_overflows_wrap():
+    top = OpuTop(fill=0)
+    top.overflows = (model.COUNTER_MASK, model.COUNTER_MASK)
+    accepted = accept(top, op_a=single_row(2, 0x48), op_b=single_column(8),
+                      op_scale=huge_row_scales(2))
+    while top.cycle <= accepted + 82:
+        top.step()
+    assert top.overflows == (0, 0)
+
+
+# ======================================================================
+# Directed overflow scenarios
+# ======================================================================
+
+def write_backs(name):
+    """(column, class) of every write-back of a scenario, classed by V, W
+    and the result alone."""
+    operations, length, overwrite = gen_vectors.build_scenario(name)
+    store = [0] * model.STORE_SIZE
+    interval = None
+    classes = []
+    for operation in operations:
+        if interval is None:
+            interval = model.Interval(operation.tile, operation.scales, length,
+                                      overwrite)
+        if not interval.accumulate(operation.a, operation.b):
+            continue
+
+        base = interval.tile * model.TILE_SIZE
+        before = store[:]
+        interval.promote(store)
+        for i in range(model.ROWS):
+            for j in range(model.COLUMNS):
+                index = base + i * model.COLUMNS + j
+                cell = (interval.sums[i][j], interval.nan[i][j],
+                        interval.scale_a[i], interval.scale_b[j])
+                classes.append((j, write_back_class(cell, before[index],
+                                                    store[index], overwrite)))
+        interval = None
+    return classes
+
+
+def write_back_class(cell, stored, result, overwrite):
+    local_sum, nan, scale_a, scale_b = cell
+    value = model.scaled_value(*cell)
+    sign = "minus" if value >> 31 else "plus"
+    if nan:
+        return "nan_flag"
+    if 255 in (scale_a, scale_b):
+        return "nan_scale" if max(scale_a + scale_b - 255, 0) >= 200 else \
+            "nan_scale_small"
+    if local_sum == 0:
+        return "zero_sum"
+
+    value_infinite = value & 0x7FFFFFFF == model.INFINITY
+    stored_special = stored & 0x7F800000 == 0x7F800000
+    stored_nan = stored_special and stored & 0x7FFFFF
+    if overwrite:
+        if value & 0x7FFFFFFF == 0:
+            return "flushed"
+        return f"overflow_{sign}" if value_infinite else "finite"
+
+    if value_infinite:
+        if stored_nan:
+            return "overflow_into_nan"
+        if not stored_special:
+            return f"overflow_into_finite_{sign}"
+        return "overflow_into_same_infinity" if stored == value else \
+            "overflow_into_other_infinity"
+    if stored_special and not stored_nan:
+        return "flushed_into_infinity" if value & 0x7FFFFFFF == 0 else \
+            "finite_into_infinity"
+    if not stored_special and result & 0x7FFFFFFF == model.INFINITY:
+        return f"sum_overflows_{sign}"
+    if result & 0x7FFFFFFF == 0x7F7FFFFF and stored != result:
+        return "sum_is_largest"
+    return "other"
+
+
+SCENARIO_CLASSES = {
+    "overflow": {
+        "overflow_into_finite_plus", "overflow_into_finite_minus",
+        "overflow_into_same_infinity", "overflow_into_other_infinity",
+        "overflow_into_nan", "nan_flag", "nan_scale", "sum_overflows_plus",
+        "sum_overflows_minus", "sum_is_largest", "flushed_into_infinity",
+        "finite_into_infinity", "zero_sum"},
+    "overflow_overwrite": {
+        "overflow_plus", "overflow_minus", "nan_flag", "nan_scale", "flushed",
+        "zero_sum", "finite"},
+}
+
+
+@pytest.mark.parametrize("name", list(SCENARIO_CLASSES))
+def test_overflow_scenario_reaches_every_case_in_every_column(name):
+    seen = [set() for _ in range(model.COLUMNS)]
+    for column, kind in write_backs(name):
+        seen[column].add(kind)
+    for column in range(model.COLUMNS):
+        assert SCENARIO_CLASSES[name] <= seen[column], column
+
+
+@pytest.mark.parametrize("name", list(SCENARIO_CLASSES))
+def test_overflow_scenario_is_short_and_counts(name):
+    operations, length, overwrite = gen_vectors.build_scenario(name)
+    _, (low, high) = model.run_operations_counted(operations, length,
+                                                  overwrite)
+    assert overwrite == (name == "overflow_overwrite")
+    assert len(operations) <= 36
+    assert low == high >= 16
