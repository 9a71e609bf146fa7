.. ======================================================================
.. spec.rst
.. OPU specification: function, timing, floorplan
.. ======================================================================

=========================================
OPU FP8 Outer-Product Unit: Specification
=========================================

1. Design
=========

The OPU is the FP8 outer-product unit of one core's matrix extension. Each
cycle it accepts one decoded operation from the core, multiplies a 16-element
A vector by a 16-element B vector in E4M3 format, and adds the 256 exact
products into 256 fixed-point local accumulators. At the end of an interval of
1 to 128 operations the local sums are copied into shadow registers, and four
convert-scale-add lanes add them, scaled by one E8M0 scale per row and one per
column, into one of eight 16x16 FP32 accumulator tiles held in SRAM. The core
reads the FP32 results back, and may zero them as it reads, through a 128-bit
read-out port. A 32-bit APB slave on its own clock sets the interval length and
mode and reads the status counters.

The unit is built at two levels. The MAC tile ``opu_tile`` is hardened once and
placed sixteen times (``u_tile_0`` to ``u_tile_15``). Tile i holds row i of the
product array: sixteen MAC cells, one per column. The top partition ``opu_top``
is an L-shaped block that wraps the core's vector register file. It holds the
issue registers, the interval counter, the promotion arbiter, the drain
sequencer, the lanes, the accumulator store of eight SRAMs, the read-out logic
and the APB slave.

The number of MAC cells per tile is ``COLUMNS`` = 16. The customer accepts 12 to
20, but the store of eight 128x64 SRAMs holds exactly 8 x 16 x 16 FP32 values, a
width above 16 does not fit it, 12 leaves two of the SRAMs empty, and a width
that is not a multiple of 4 leaves partial column groups. The accepted range is
therefore narrowed to 16, with the SRAM capacity as the reason.

2. Number formats and arithmetic
================================

2.1 Operands
------------

Operands are OCP FP8 E4M3: one sign bit, a 4-bit exponent e with bias 7 and a
3-bit fraction f. The format has no infinity. Codes 0x7F and 0xFF are NaN.
The value of every other code is given by an integer significand and an
exponent, as the table below shows.

=============  ===================  ==================
Exponent e     Significand m        Value
=============  ===================  ==================
0 (subnormal)  f (0 to 7)           (-1)^s x m x 2^-9
1 to 15        8 + f (8 to 15)      (-1)^s x m x 2^(e-10)
=============  ===================  ==================

With E = max(e, 1), every finite operand equals (-1)^s x m x 2^(E-10).
Subnormal operands are exact and are not flushed.

Scales are E8M0: an 8-bit code s with value 2^(s-127). Code 0xFF is NaN.

2.2 Products and the local sum
------------------------------

A product of two finite operands is exact and equals
(-1)^(sa^sb) x ma x mb x 2^(Ea+Eb-20). It is placed on a grid of 2^-10 by
computing the integer P = ma x mb x 2^(Ea+Eb-10), where a negative shift
(Ea+Eb below 10, at most 8 places) truncates the magnitude toward zero. The
sign is then applied. The largest magnitude is 196 x 2^20 (448 x 448), which
needs 28 bits.

Each MAC cell adds P into a 36-bit two's-complement local accumulator. An
interval holds at most 128 operations, so the sum stays below 2^35 in
magnitude and never overflows.

A NaN operand sets the cell's NaN flag for the rest of the interval. Its
product adds an unspecified value to the local sum, because the result of that
cell will be NaN whatever the sum is.

2.3 Promotion
-------------

Promotion turns a local sum L (units of 2^-10) of cell (row i, column j) into
an FP32 value and adds it into stored element (i, j) of the interval's
accumulator tile. The steps are:

1. L x 2^-10 is rounded to a 24-bit significand with round-to-nearest-even, as
   if the exponent range were unbounded. L = 0 gives +0.
2. The result is multiplied exactly by 2^(SA[i]-127) x 2^(SB[j]-127), where SA
   and SB are the interval's row and column scales.
3. A result whose unbiased exponent is below -126 becomes zero of the same
   sign. A result whose unbiased exponent is above 127 becomes infinity of the
   same sign.
4. In accumulate mode the value V of step 3 is added to the stored value W.
   A subnormal W is first replaced by zero of its sign. The exact sum is rounded
   to 24 bits with round-to-nearest-even as if the exponent range were
   unbounded, then step 3 is applied to the rounded sum. An exact sum of zero
   is +0, except that (-0) + (-0) is -0. Infinity plus a finite value is that
   infinity.
5. In overwrite mode the stored value is replaced by V.

The result is the canonical quiet NaN 0x7FC00000 when the cell's NaN flag is
set, when SA[i] or SB[j] is 0xFF, when W is any NaN (accumulate mode), or when
infinities of opposite sign are added.

2.4 Worked values
-----------------

The values below are computed from the rules above and are part of the model's
unit tests.

========================================  ==========================
Case                                      Result
========================================  ==========================
0x38 x 0x38 (1.0 x 1.0)                   P = 1024
0x7E x 0x7E (448 x 448)                   P = 205,520,896 (196 x 2^20)
0x01 x 0x01 (2^-9 x 2^-9)                 P = 0 (truncated)
0x08 x 0x30 (2^-6 x 0.5)                  P = 8
0xB8 x 0x38 (-1.0 x 1.0)                  P = -1024
L = 1024, SA = SB = 127, W = +0           0x3F800000 (1.0)
L = 1024, SA = 128, SB = 127, W = 1.0     0x40400000 (3.0)
L = 1, SA = SB = 127, W = +0              0x3A800000 (2^-10)
L = 2^24 + 1, SA = SB = 127, W = +0       0x46800000 (tie, to even)
L = 2^24 + 3, SA = SB = 127, W = +0       0x46800002 (tie, to even)
L = 1024, SA = 1, SB = 1, W = +0          +0 (flushed, 2^-252)
L = 1024, SA = 254, SB = 254, W = +0      0x7F800000 (infinity)
========================================  ==========================

2.5 Overflow count
------------------

The status counter OVERFLOWS (section 6.2) counts one for each element that a
lane writes back into the store as infinity because its promotion overflowed.
The promotion overflowed when step 3 turned the scaled value V into infinity,
or, in accumulate mode, when step 3 turned the rounded sum V + W into infinity.
A write-back of NaN does not count, and neither does an infinity that is only
carried from W.

The cases at the edges of the rule are given below.

.. list-table::
   :header-rows: 1
   :widths: 56 30 10

   * - Case
     - Value written
     - Count
   * - V overflows, overwrite mode
     - infinity of the sign of V
     - 1
   * - V overflows, accumulate mode, W finite (zero and subnormal included)
     - infinity of the sign of V
     - 1
   * - V overflows, accumulate mode, W infinity of the same sign
     - that infinity
     - 1
   * - V overflows, accumulate mode, W infinity of the other sign
     - canonical NaN
     - 0
   * - V overflows, accumulate mode, W NaN
     - canonical NaN
     - 0
   * - NaN flag of the cell set, or SA[i] or SB[j] 0xFF, whatever the
       exponent
     - canonical NaN
     - 0
   * - V finite, accumulate mode, V + W rounds above the largest finite
       value
     - infinity of the sign of the sum
     - 1
   * - accumulate mode, V + W rounds to exactly the largest finite
       value (0x7F7FFFFF or 0xFF7FFFFF)
     - that value
     - 0
   * - V finite, accumulate mode, W infinity
     - W
     - 0
   * - V flushed to zero (step 3), any W
     - as step 4 or 5 gives
     - 0
   * - L = 0
     - +0, or as step 4 gives
     - 0

The store is not cleared by a reset, so an element not written since power-up
holds an undefined W. The value written into it in accumulate mode, and so its
count, are then undefined, and a checker must accept 0 or 1 for that
write-back.

3. Interfaces
=============

The ports, registers and the outcome of every request that can meet another on
one address or resource are given in the interface document (OPU Interface,
all sections). This section gives the rules that those outcomes follow.

3.1 Operations and intervals
----------------------------

An operation is accepted in cycle n when ``op_valid`` and ``op_ready`` are both
high in that cycle. The interval counter counts accepted operations. The first
operation of an interval carries the accumulator-tile index ``op_acc`` and the
32 scales on ``op_scale``. These fields are ignored on every other operation.
The operation that brings the count to the interval length L ends the interval,
and the next accepted operation starts a new one.

The length and the mode that an interval uses are taken from the core's pending
configuration in the cycle in which its first operation is accepted. An
interval of length 1 starts and ends with the same operation.

3.2 Issue-accept rule
---------------------

``op_ready`` is a registered output. In each cycle c it is high exactly when
every condition below holds.

1. The core domain is out of reset, the reset stages of the tiles have
   released, and a configuration has been received from the APB domain since
   the core reset ended (section 6.3). The stages count as released from the
   fourth ``clk`` edge after the first edge that samples ``rst_n`` high.
2. No configuration transfer was loaded into the core's pending
   configuration at the clock edge that starts cycle c, whether or not it
   changed a value.
3. If an operation accepted in cycle c would end an interval, no
   interval-ending operation has been accepted in cycles c-71 to c-1. This is
   the shadow-space rule of section 5.1.
4. If an operation accepted in cycle c would end an interval into accumulator
   tile t, no read-out request of tile t holds the issue (section 5.3). If that
   operation would also start its interval (length 1), no read-out request of
   any tile may hold the issue.

Whether an operation accepted in cycle c would end an interval depends only on
the count after cycle c-1 and the length that applies, so ``op_ready`` never
depends on the operation presented in cycle c. With 128-step intervals and
``op_valid`` held high, condition 3 never lowers ``op_ready``, because
interval ends are 128 cycles apart.

3.3 Read-out requests
---------------------

A read-out request names an accumulator tile, a row and whether the row is to
be zeroed. It is accepted when ``rd_req_valid`` and ``rd_req_ready`` are both
high. ``rd_req_ready`` is high only while no request is held, so one request is
in service at a time. The request returns the row as four beats of 128 bits,
group 0 (columns 0 to 3) first, with ``rd_last`` on the fourth beat. Lane k of
a beat is ``rd_data[32k+31:32k]`` and holds column 4g+k of group g.

A request accepted in cycle m is ordered after every interval-ending operation
accepted in cycles up to m+1, and before every one accepted from cycle m+2 on.
It returns the row with every promotion ordered before it added in and none
ordered after it. With ``rd_req_zero`` the row is +0 after the read, so a later
promotion adds into zeros.

4. Pipeline
===========

4.1 Issue path
--------------

The table below gives the stages of the issue path for an operation accepted
in cycle n. The cycle is the one in which the stage's register holds the
operation.

=====  ======  =====================  ============================================
Stage  Cycle   Place                  Work
=====  ======  =====================  ============================================
R0     n+1     top, inner corner      input registers, first and last flags
IR     n+2     each tile              issue register, clock-gated by the accept
M1     n+3     each MAC cell          decode, 4x4 significand product, exponents
M2     n+4     each MAC cell          shift onto the 2^-10 grid, sign
ACC    n+5     each MAC cell          local sum, shadow and NaN flag capture
=====  ======  =====================  ============================================

The accept register that clock-gates IR is loaded with ``op_valid`` and
``op_ready`` in the same edge as R0. It is kept separately from the
``op_ready`` register and replicated once per quadrant, so that a tile never
reloads a stale operation after a bubble. Both halves of the issue-accept loop
(``op_valid`` into the ``op_ready`` and accept registers, and the accept
registers to the IR clock gates of all 16 tiles) are single-cycle paths with no
exception.

The accumulator adds one M2 result a cycle in a single-cycle loop. When the
operation in M2 starts an interval the old sum is replaced by zero, and when it
ends an interval the new sum and NaN flag are also written into the shadow
register. An interval-ending operation accepted in cycle n therefore leaves its
sums in the shadow registers from cycle n+5 on, and the accumulators start the
next interval without a bubble.

4.2 Drain path
--------------

The drain of an interval whose last operation was accepted in cycle n starts in
cycle S = n + 13. Its timing is given below.

=============================  ==============================================
Event                          Cycles
=============================  ==============================================
Shadow values read from tiles  n+5 to S+63
Store reads (one a cycle)      S to S+63
Store writes (one a cycle)     S+6 to S+69
=============================  ==============================================

In cycle S+4r+k the drain reads group (phase) of row r from the store, where
phase is the free-running bank phase of section 4.3, and adds to it the four
shadow values of that group of tile r. Row r is therefore covered in the four
cycles S+4r to S+4r+3, in an order that rotates with the phase. The value read
in cycle x is written back in cycle x+6, so the read-modify-write latency is
2 mod 4.

Each tile has a drain mux that selects one column group of its shadow
registers (four 36-bit sums and four NaN flags, 148 bits). The tiles of each
quadrant form a registered drain chain, so three 148-bit buses reach the
corner. The drain sequencer selects each tile early by its distance from the
corner, so that the selected group reaches the lanes in the cycle of its store
read. The lead from a tile's shadow read to the lane is at most 8 cycles (the
drain lead), which is why S = n + 5 + 8.

4.3 Accumulator store and bank schedule
---------------------------------------

The store holds eight 128x64 single-port SRAMs (``fakeram7_128x64``, behind the
wrapper ``opu_sram``). Element (row r, column c) of accumulator tile t lies in
bank 2g + h, where g = c / 4 and h = (c mod 4) / 2, at address {t, r}. Its
word holds columns 4g+2h (bits 31:0) and 4g+2h+1 (bits 63:32). Banks 2g and
2g+1 form pair g.

A 2-bit bank phase counts every core cycle and is cleared by the core reset. In
a cycle of phase p the drain reads pair p and writes pair p+2 (mod 4), and
pairs p+1 and p+3 are free for read-out, which reads in one of them and writes
zeros in the other. No two requests meet on a bank in one cycle, for any start
time of a drain or of a row operation. Because a drain may start in any phase,
the arbiter has no phase wait.

5. Promotion arbiter and read-out
=================================

5.1 Shadow-space rule
---------------------

The arbiter does not read tile status. Every latency between issue, capture and
drain is a fixed number of cycles, so it emulates the occupancy of the shadow
registers with its own counter, as the derandomizer emulation of the AGATA
Global Trigger and Synchronization Hardware does (section 3, item 4, Trigger
controls). The counter is loaded when an interval-ending operation is accepted,
not when its sums are captured, because the captures of short intervals are
already in flight by then.

An interval ending accepted in cycle n has its last shadow read in cycle S+63 =
n+76. The next capture lands in cycle n'+5, so the next interval end may be
accepted in cycle n' only if n'+5 > n+76, that is n' >= n+72. The drains of two
such intervals never overlap, since S' >= S+72.

The worst sustained issue rate follows from this rule. With intervals of L
steps and ``op_valid`` held high the unit accepts L operations every
max(L, 72) cycles, so intervals of 72 steps or more run without a bubble and
the 97% issue-rate target of the requirements is met with margin at 128.

5.2 Row operations
------------------

A read-out request of tile t, row r accepted in cycle m is served by one row
operation. The row operation starts in the first cycle P >= m+2 in which every
interval end into tile t accepted in cycles up to m+1 has finished its store
writes (P >= n+83 for each such end in cycle n). In cycles P to P+3 it reads
the four pairs of row {t, r} in the free slots, into a 512-bit row buffer, and
with ``rd_req_zero`` it writes zeros into each pair two cycles after reading
it, in cycles P+2 to P+5. ``rd_valid`` rises in cycle P+6 with beat 0. Each
beat is held until ``rd_ready`` takes it, and the next beat follows in the
next cycle. ``rd_ready`` never stretches the store window, because the row is
already in the buffer. ``rd_req_ready`` rises in the cycle after the fourth
beat is taken.

5.3 Holding interval ends during a row operation
------------------------------------------------

From cycle m+2 to cycle P+5 of a row operation on tile t, both included, the
arbiter does not accept an operation that would end an interval into tile t,
and does not accept an operation that would both start and end an interval
(length 1), whose tile is not yet known when ``op_ready`` is decided. Interval ends into
other tiles are accepted. A request therefore never waits for a promotion
accepted after it, and waits for at most two promotions accepted before it.

6. Control, crossings and resets
================================

6.1 Configuration
-----------------

The APB registers LENGTH and MODE live in the ``apb_clk`` domain. A valid write
is sent to the core domain by a toggle handshake with held data and is stored
there in the pending configuration, which later writes may replace. The write
completes (``apb_pready`` high) once the core domain has stored it. The
pending values are applied to the next interval whose first operation is
accepted, so a write never changes an open interval and never waits for one to
close. A write that the core domain cannot take because it is in reset
completes with ``apb_pslverr`` and leaves the register unchanged.

The APB side sends the whole configuration again after each reset of either
domain, so the core copy always equals the APB registers once those transfers
are done. Every transfer carries both LENGTH and MODE, so a write that is sent
before the resend after a reset serves as the resend, with one load and one
``op_ready`` drop.

6.2 Status counters
-------------------

Five 32-bit counters in the core domain count accepted operations, cycles in
which ``op_valid`` is high and ``op_ready`` low, accepted interval ends,
accepted read-out requests, and write-backs that overflowed to infinity. The
last, OVERFLOWS, is added by ECO 1 and counts by the rule of section 2.5. The
counters wrap, and are cleared by the core reset. A read of a counter sends a
request to the core domain by a toggle handshake, which returns the counter's
value in the cycle that it arrives. ``apb_pready`` stays low until the value is
back. A counter read while the core domain is in reset completes with
``apb_pslverr``.

6.3 Resets
----------

Both resets are active low. Each is taken into its domain by a two-stage
synchronizer, for assertion as well as release, so every internal reset and
every ready output changes only at a clock edge of its own domain and never
falls asynchronously into a neighbour that is still running. An internal reset
is asserted from the second edge of its clock that samples its port low, and
released from the second edge that samples it high. Each ready output is low
in every cycle in which its domain's internal reset is asserted. Flip-flops use a
synchronous reset, because the ASAP7 scan flip-flops have no asynchronous one.
The core reset reaches the tiles through two registered stages. Every clock
gate of a register group that has a reset is forced open while its domain's
reset is asserted, so registers behind gates take their reset too. Groups of
held data for a crossing have no reset, and their gates are not forced open,
so a reset never changes a value that the other domain may be sampling. In test mode (``test_mode`` high) the internal
resets follow the reset ports directly, so that the tester controls them.

The table below gives what each reset does alone and its minimum length. Both
clocks must run during either reset.

.. list-table::
   :header-rows: 1
   :widths: 12 60 20

   * - Reset
     - Effect
     - Minimum low time
   * - ``rst_n``
     - clears the issue path, the interval counter, the arbiter, the drain,
       the lanes, the read-out, the counters and the core's configuration.
       ``op_ready``, ``rd_req_ready`` and ``rd_valid`` are low while the
       internal core reset is asserted.
     - 16 ``clk`` cycles
   * - ``apb_rst_n``
     - returns LENGTH and MODE to their defaults and ends any access.
       ``apb_pready`` and ``apb_pslverr`` are low while the internal APB
       reset is asserted.
     - 8 ``apb_clk`` cycles

After ``rst_n`` rises, ``op_ready`` stays low until the tile reset stages have
released and the configuration sent again by the APB side has been loaded.
That takes at most 64 ``clk`` cycles when the APB domain is running and out of
reset, and otherwise waits for the APB reset to end. The store contents are not
cleared by a reset, and are undefined at power-up. The store write in the
cycle that starts at the second ``clk`` edge sampling ``rst_n`` low is the
last one made. A drain or a zeroing that has written at least once by then
leaves the rows of its tile undefined. A drain that has not yet written is
dropped, and the other tiles keep their contents.

An APB reset alone does not lower ``op_ready``, apart from the one cycle in
which the resent configuration is loaded, at most 16 ``apb_clk`` cycles after
``apb_rst_n`` rises. After a reset of either domain or of both, the
configuration may be loaded once or twice, and each load lowers ``op_ready``
for one cycle (section 3.2, rule 2). The read-out port does not depend on
the configuration.

A reset of one domain alone leaves no phantom event in a crossing. While the
receiving domain of a toggle handshake is in reset, its receiver loads its own
state from the synchronized request instead of from a constant, and
acknowledges without acting. While the sending domain is in reset, the
receiver follows the request toggle without raising events. A request toggle
that an APB reset changes does so at least one ``apb_clk`` cycle after the
APB internal reset has changed, so the receiver sees the reset first. A
transfer started in the cycle before the reset may still reach the core and
be stored, and the configuration sent after the reset then replaces it. After
a reset, a sender waits until the acknowledge matches its request before it
starts a new transfer.

At power-up both resets must be low from the start until each has met its
minimum length, so the APB reset reaches the core domain before the core
reset ends.

7. Modes and clocks
===================

The clocks and modes are given below. The uncertainty is 35 ps for setup and
8 ps for hold in both modes, and on-chip variation is 5%, early and late.
Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF.

=========  ===========  ============  =========================================
Mode       ``clk``      ``apb_clk``   Settings
=========  ===========  ============  =========================================
func       1.111 ns     4.0 ns        ``scan_en`` = 0, ``test_mode`` = 0
shift      10.0 ns      10.0 ns       ``scan_en`` = 1, ``test_mode`` = 1
=========  ===========  ============  =========================================

``clk`` enters at the inner corner of the L and ``apb_clk`` on the south edge.
The two clocks are asynchronous, and every path between them passes through a
synchronizer (``opu_sync``) or is held data qualified by one. Every register
group with an enable is gated by ``opu_clock_gate``, whose test enable is
``scan_en``.

The ``clk`` port drives one root buffer at the inner corner. The root feeds a
trunk to the two channels between the tile rows, which starts each of its
three arms (west and east along the lower channel, west along the upper one)
with a repeater of its own and repeats every 100 um along the channel's centre
line; each tile pin joins the stretch of the trunk that passes it. The root
also feeds one register root for the top's registers and clock gates within
200 um of the port, below which the tree builder only clusters, and the few
registers further out join the trunk beside their tiles under leaf buffers.
Each SRAM clock pin has a buffer of its own on the register tree, two levels
above its nearest ungated register leaf, so that it is clocked about 20 ps
ahead of the registers, since its inputs need 50 ps of hold. After the tree is
built, delay buffers ahead of tiles, gates, leaves and SRAMs, never ahead of a
single register, bring every sink to one arrival at SS. A tile pin counts with
the tile's own insertion delay (the midpoint of its Liberty clock-tree paths),
so the tiles' pins are clocked early by that delay. Delay that a whole branch
needs sits once at the branch's root, where CRPR removes its variation. The
cells of both levels' tree stages are SLVT. The delay buffers that the
closing stages add on the top's clock paths (the skew step's and the clock
gates') are RVT BUFx4.

The tile's pin drives one root buffer, which feeds eight taps on the tile's
long axis, one an eighth of its length apart. Each clock gate stands at the
centroid of its registers and drives them itself (ICGx5 above 20 registers,
ICGx2 below); the issue register's gate, whose 138 registers run along the
south edge, is cloned into four gates of at most 40 registers. Each gate hangs
on its nearest tap, and each tap's free registers on leaf buffers of at most
24, so that every register is three cells below the root. Delay buffers ahead
of gates and leaves then balance the registers (run r19).

Two closing stages on the routed top finish the distribution (run r14).
A leaf whose registers see more than 60 ps of slew at SS has its driver
moved to their centroid, so that its long wire is on the driver's input,
which has one load. A register of ``clk`` whose arrival lies more than
90 ps before the latest tile register's, at SS or at FF, gets one delay
buffer ahead of it, shared by the registers of its leaf, so that the
skew across the hierarchy stays within 100 ps after routing; in r14 that
delayed 545 registers: 149 of the drain sequencer, 146 of the issue
logic and 248 of the lanes, most of them lane 0's. After that step, the
closing stage gives a register whose clock pin sees more than 58 ps of
slew at SS, and stands more than 30 um from its leaf's driver, a buffer at
its place on the driver's input net, shared with such registers of its
leaf within 20 um, so that the last stage times the buffer on routed
wires (runs r20 and r21; in release 1.2 the last stage placed these
buffers itself, as in run r19). The last stage repairs hold to +8 ps where
no setup slack falls below 30 ps (runs r20 and r21; in release 1.2, only
once hold missed, to +5 ps). The same stages repair slew, setup and hold on the extracted
wires, with the reset's hold check of shift mode added to the
functional constraints that the flow repairs. A clock gate whose enable
check misses its margin gets one delay buffer ahead of its clock pin if
its registers stay ahead of the top's latest register (run r15);
otherwise, if the check still misses, the gates of its enable logic that
lie on nets with less than 100 ps of slack are copied to the clock gate's
place, with a repeater every 60 um on the inputs that keep their far nets
(run r16).

Each level's Liberty views limit the slew at every input pin to 160 ps,
so that the top repairs the wires into the tiles and sign-off checks
them (runs r16 and r17). The views' setup and hold values are scalars.
Each carries the level's 5% derates, which a check in a view does not
get at the level above, and each setup value is written at the 160 ps
limit, each hold value at a sharp edge, so that within the limit the
view errs on the safe side at the pin (run r17). The clock pin is timed
at 20 ps of slew. The project's flat check times the paths through the
tile pins as built. Every constant input of the top has a tie cell of
its own beside it.

The scan ports stand in the RTL of both levels. The top's chain i (i < 16)
enters at ``scan_in[i]`` and runs through the four chains of tile i, which the
top's RTL wires, then through the top's own scan flip-flops, which are
stitched after synthesis, to ``scan_out[i]``. Chain 16 serves the ``apb_clk``
domain. A tile has four chains, stitched after synthesis.

8. Floorplan
============

8.1 Tile
--------

The tile is a 3:1 rectangle at 60% utilization. From the planned 2,500 um2 of
cells it is about 112 x 37 um. Its sixteen MAC cells lie in a row along the
long side, the B pins along one long edge, and the drain chain enters and
leaves at the short ends. It routes on M1 to M5 and has its supply pins on M5.

8.2 Top
-------

The top outline is an L in a bounding box of about 744 x 198 um. The notch is
the north-east quarter (372 x 99 um), and the inner corner is its south-west
corner. Each of the three quadrants holds a 3 x 2 grid of tile slots. With
tiles of 112 x 37 um, a quadrant is 3 x 112 + 36 = 372 um wide and
2 x 37 + 12 + 2 x 6 = 98 um high. The 36 um across a quadrant are shared as
9 um at its outer edge, where the drain chain turns from row to row, 7.5 um
between columns, and about 12 um at its inner edge, where the west notch
pins and the north-west drain bus run to the corner. Rows are 12 um apart
with 6 um margins.
Tiles are mirrored, never rotated: the south row of each quadrant about the x
axis, so that its drain chain runs west to east, and the north row about the y
axis, so that its chain runs east to west, both rows keeping their issue pins
toward the quadrant's middle channel. Each quadrant's drain chain then runs
as a serpentine, along one row and back along the other, with every hop
across one channel and the last tile's output toward the inner corner:

=============  ============================  ============================
Quadrant       South row, west to east       North row, west to east
=============  ============================  ============================
North-west     tiles 3, 4, 5                 tiles 2, 1, 0
South-west     tiles 8, 9 (then the region)  tiles 7, 6
South-east     tiles 10, 11, 12              tiles 15, 14, 13
=============  ============================  ============================

With every tile drawn west to east and the chain running back toward the
corner, each hop crossed a tile's length, and global routing of the top did
not converge (run r11, record r12). With 12 um channels and 6 um margins
everywhere, the serpentine still left global-route overflow in the outer
margins and in the margin beside the west notch edge, which the uneven
split above removes (run r13). Global placement keeps out of the 6 um
margin above the south-east tiles next to the inner corner, which the south
notch wires cross on their way to R0 (a soft blockage, run r13).

The quadrants are used as the table below shows.

=============  ================================================================
Quadrant       Contents
=============  ================================================================
North-west     tiles 0 to 5
South-west     tiles 6 to 9 in the two western columns, and the top logic
               region in the eastern column
South-east     tiles 10 to 15, along the notch's south edge
=============  ================================================================

The top logic region is about 112 x 86 um, next to the inner corner at its
north-east and above the south edge. It holds R0, the arbiter, the scales, the
eight SRAMs with their pins facing the lanes, the lanes, the read-out and the
APB logic. The issue inputs, about 517 of them, are split between the two
notch edges within about 60 um of the inner corner (M4 and M6 on the west
notch edge, M5 and M7 on the south one), because one 6 um margin holds only
about 386 tracks. The read-out and APB pins are on the south edge below the top
region. The farthest tile is about 450 um (Manhattan) from the inner corner.
The top routes signals on M2 to M7 and carries power on M8 and M9, with M6
straps across the tiles' M5 pins.

8.3 Power
---------

The static IR-drop limit of 3% per rail is shared as 1% for the tile and 2% for
the top, because the drops add. The top is fed at M9 points that model the
chip's bump array, each bump as several points across its pad on the straps
below it. Each SRAM counts 2 mW, so the eight SRAMs alone put about 1.7 W/mm2
into the top region, and the M6, M8 and M9 straps are denser there than over
the tiles.

9. Sizes and budgets
====================

The main estimates are given below. They are replaced by measured figures as
runs complete, each naming its run in the run table.

======================================  ====================================
Item                                    Estimate
======================================  ====================================
Tile                                    20,000 cells, about 2,300 flip-flops
Top (own logic)                         18,000 cells and 8 SRAMs of
                                        16.72 x 21.60 um
Whole unit                              338,000 placed cells
Issue input path (``op_*`` to R0)       1,111 - 440 - 35 = 636 ps, about
                                        560 ps after clock and setup
``op_valid`` to the accept registers    about 450 ps
Accept register to farthest IR gate     about 450 um of wire in one cycle
Issue rate, 128-step intervals          100% after the first interval
======================================  ====================================

The first synthesis and placement replace some of these estimates, as the
table below shows. The tile came out 3% above its estimate and the top's own
logic 15% above, so the planned sizes are corrected to the measured ones.
Routed and closed, the top holds 27,425 placed cells (run r14) against
22,048 synthesized: its clock trees, the delay buffers that balance them,
hold and slew repair and the placement buffers add 5,377. The top's own
logic is therefore taken as about 27,000 placed cells, and the whole unit
as 16 x 21,581 + 27,425 = 372,721 placed cells (r11, r14), 9.6% above the
requirement's figure of about 340,000. Since the tile views carry their
derates and a 160 ps slew limit (run r17), the top's repairs add more
buffers at the tile inputs: r18, built from an empty folder, holds
29,617 placed cells, 7,569 above synthesis, and the whole unit
16 x 21,581 + 29,617 = 374,913, 10.3% above. With the clock trees of
section 7 (run r19) the tile holds 20,378 and the top 29,348, and the
unit 355,396, 4.5% above. The outline is derived from the real tile: snapped to the site and row grid, a
quadrant is 3 x 117.18 + 36.0 = 387.5 um wide and 2 x 40.50 + 11.88 +
2 x 5.94 = 104.8 um high.

======================================  ====================================
Item                                    Measured (run)
======================================  ====================================
Tile                                    20,577 cells synthesized, 2,288
                                        flip-flops, 19,915 placed (r05)
Tile die                                117.18 x 40.50 um, core
                                        115.02 x 38.34 um at 59.6% (r05)
Top (own)                               20,719 cells synthesized, 22,019
                                        placed (r06)
Top bounding box                        775.0 x 209.5 um, inner corner at
                                        (387.5, 104.8) um (r06)
Whole unit                              340,659 placed cells (r05, r06)
======================================  ====================================

9.1 Tile port budgets
---------------------

Every tile input comes from a register of the top or of the neighbouring tile,
and every budget counts from the mean clock arrival at the tile's registers.
The budgets are given below.

=============================  ==========  ====================================
Ports                          Budget      Basis
=============================  ==========  ====================================
``issue_*``, ``drain_*``,      input       launched at the inner corner up to
``rst_n``                      600 ps      450 um away (400 to 567 ps measured
                                           at the pins in r06), leaving
                                           1,111 - 600 - 35 = 476 ps inside
``chain_in``                   input       upstream chain register (about
                               400 ps      175 ps to its pin) and a hop of at
                                           most about 300 um
``chain_out``, ``scan_out``    output      226 ps to the pin, leaving about
                               850 ps      174 ps for the hop into the next
                                           tile's 400 ps budget
``scan_en``, ``test_mode``     input       static in use
                               200 ps
all ports, mode shift          4.0 ns      40% of the 10 ns period
=============================  ==========  ====================================

The minimum input delay is 20 ps and the minimum output delay -20 ps, so hold
is checked for data that changes 20 ps after the clock.

9.2 Routed results
------------------

The routed levels are summarized below, from their sign-off runs. Timing
is at SS with extracted parasitics; the top's figures rest on the tile's
Liberty views and on a typical-only SRAM view, so they are estimates.

======================================  ====================================
Item                                    Measured (run)
======================================  ====================================
Tile                                    21,235 cells, 63.2% of the rows,
                                        setup +23.9 ps, hold +11.2 ps,
                                        5.57 mW on the workload (r09)
Top (own)                               25,799 cells, setup -2.5 ps, hold
                                        -274.9 ps, 134.5 mW with the tiles
                                        and SRAMs (r10); setup met and hold
                                        -25.4 ps on 38 endpoints (r13);
                                        27,425 cells, setup +9.6 ps, hold
                                        +3.1 ps, 139.1 mW, signed off (r14);
                                        28,231 cells, setup +27.5 ps, hold
                                        +6.7 ps, 139.2 mW, open on one
                                        routing marker (r16); 29,011
                                        cells, setup +29.0 ps, hold
                                        +2.2 ps, 139.6 mW, signed off (r17);
                                        29,617 cells, setup +38.2 ps, hold
                                        +5.1 ps, 139.6 mW, built from an
                                        empty folder, signed off (r18);
                                        29,348 cells with the trees of
                                        section 7, flat setup +53.2 ps and
                                        hold +3.3 ps at FF (r19)
Whole unit                              365,559 cells, 15.4% SLVT (r09, r10)
Skew across the hierarchy, SS           334.8 ps (r10), 116.7 ps (r13),
                                        87.2 ps (r14; 87.1 ps at FF), 87.6 ps
                                        (r16; 85.4 ps at FF), 97.4 ps (r17;
                                        81.1 ps at FF), 79.7 ps (r18;
                                        81.7 ps at FF), 93.0 ps (r19;
                                        70.8 ps at FF)
======================================  ====================================

10. RTL freeze
==============

The RTL is frozen at commit d99065f. The first full pass of both levels
through routing, GDS and sign-off called for changes to the flow, the
constraints' use and the interface description of ``scan_out``. From that
commit on, an RTL change needs a reason from a report, a review or a failing
test, and the record of the run that gives it.

The sign-off of the first routed top (run r10) called for two RTL changes,
made after the freeze and listed below.

====================  ===================================  ==========================================
File                  Change                               Reason in run r10
====================  ===================================  ==========================================
``opu_top.sv``        tile scan chains wired in the RTL    ``equiv`` and ``rtl`` failed on the 64
                                                           tile ``scan_in`` pins, which the RTL tied
                                                           and the flow chained
``opu_readout.sv``    row state machine keeps its          ``rtl`` could not match
                      encoding (``fsm_encoding`` none)     ``u_readout.ready_q`` once synthesis had
                                                           re-encoded the state machine into
                                                           unnamed registers
====================  ===================================  ==========================================

Neither changes the behaviour at the ports in functional mode. The bench,
mutants and coverage were run again on the changed RTL.

11. ECO 1: overflow counter and APB response in reset
=====================================================

Release 1.3 is frozen: its RTL, bench, vectors, model, constraints and flow
scripts stay as they are, so that make rebuilds its routed top. ECO 1 adds
OVERFLOWS (section 2.5, register 0x020), and holds ``apb_pready`` and
``apb_pslverr`` low while the APB domain's internal reset is asserted
(section 6.3), as functional changes of that routed top. The RTL, model, bench and vector changes are patches in ``eco/``, which
make applies to a copy of the frozen files under ``build/eco1/src``. The
patched RTL is synthesized with the release's script and settings, and that
netlist is the reference against which ``equiv`` proves the changed layout.
The tiles are not changed.

11.1 RTL change
---------------

The patch changes five files of the top, listed below.

=====================  =====================================================
File                   Change
=====================  =====================================================
``opu_lane.sv``        the stage-4 overflow of the scaled value, masked by
                       the NaN and infinity-clash conditions, is carried two
                       stages and joined with the far-path overflow, masked
                       by the special and near-path conditions, into
                       ``out_overflow``, registered with ``out_value``
``opu_top.sv``         ``count_overflow`` is the four lanes' flags while
                       ``lane_done[0]`` marks a write-back
``opu_control.sv``     passes ``count_overflow`` and the 3-bit status index;
                       ANDs the APB response registers with the APB
                       domain's internal reset into ``apb_pready`` and
                       ``apb_pslverr``, while the slave starts accesses from
                       the registers themselves
``opu_core_ctrl.sv``   32-bit ``overflow_count`` behind its own clock gate
                       ``u_overflow_gate``, raised by the number of flags set;
                       ``status_value`` takes it when the index's bit 2 is set
                       and the release's 4:1 counter select otherwise
``opu_apb.sv``         0x020 is a counter read; the status index is
                       {``apb_paddr[5]``, ``apb_paddr[3:2]``}
=====================  =====================================================

11.2 Changed cones
------------------

``eco/eco1_plan.py`` compares the patched synthesis with the release's routed
netlist register by register and port by port. Both are simulated on 4,096
random words that are equal on every register output, port and macro output
of the same name. A register input, clock-gate enable or output port whose
word differs has changed; the scan outputs, which the synthesis lacks, are
not compared. One whose
words agree is proved equal, by every assignment of its support where the two
supports are the same and hold at most 16 leaves, and by z3 otherwise. A pair
that z3 leaves undecided counts as changed. The words alone would miss the APB
changes, which show only when the 10-bit word address equals 0x008.

Each changed or new endpoint's cone is copied from the patched netlist back to
the first nets that equal a routed net by the same test; those nets are
reused, and a net driven by logic is preferred to one behind a buffer or a
port. A changed input that equals its old net while a new register holds one
value, and another register's output while it holds the other, keeps its old
cone behind a 2:1 select. The release's 4:1 counter select of each
``status_value`` bit stays so, behind one NOR2 and one AO21 that the status
index's bit 2 drives. Without that step the copy rebuilds the 5:1 select in
268 cells.

The counts on the patched synthesis, before any layout work, are given below
(``reports/plan.rpt`` of run r23).

=======================================  ======================================
Item                                     Count
=======================================  ======================================
changed endpoints                        40: ``status_value`` (32), the APB's
                                         ``apb_pready``, ``apb_pslverr``,
                                         ``read_waiting``, ``status_busy``,
                                         ``status_request`` and the enable of
                                         ``u_status_hold_gate``, and the
                                         ports ``apb_pready`` and
                                         ``apb_pslverr``
new endpoints                            46: 45 registers and
                                         ``u_overflow_gate``
cells copied                             236, 64 of them the status selects
new nets                                 282
start nets that gain a load              129
start nets that lose a load              40
=======================================  ======================================

11.3 Layout change
------------------

The change is made in the release's routed database in these steps, each
saving a database of its own.

1. ``eco/eco1_netlist.py`` takes out the fill, creates the copied cells, the
   new registers as scan flops of the same drive, and the new gate, joins the
   changed endpoints to their new inputs (a changed output port at the input
   of its port buffer, which stays beside the pin), and removes the gates
   that are left without a load. A start net that takes eight new loads or more drives
   them through a BUFx4 of their own (the core reset's net, with the
   counter's 33), so that a slew repair need not buffer its start loads,
   which are dont_touch. Each new cell is placed at the mean of its
   connections, settled over a few passes among the new cells.
2. The new gate hangs on the clock net of ``g_counter[0].u_gate``, after that
   net's buffers, with a root buffer and four leaf buffers below it as that
   gate has, each leaf driving eight of the 32 registers. A new register on an
   existing gate takes the leaf net of the gate's tree that is nearest to it,
   and a register more than 10 um from that leaf's nearest flop is placed
   beside that flop, so that the leaf keeps its length and slew.
3. Each new register joins the chain of its clock after the nearest chain
   flop that is followed by another chain flop, so every chain still shifts
   from end to end.
4. ``eco/eco1_place.tcl`` legalizes the new cells with every start cell
   LOCKED, and ``eco/eco1_clocks.tcl`` reports the new registers' clock
   arrival at SS and FF and their clock-pin slew at TT before anything is
   routed, one corner a session, with every wire estimated from placement.
5. ``eco/eco1_route.tcl`` repairs slew, setup and hold with every start cell
   dont_touch, so that buffers may go on start nets but no start cell is
   resized or moved. Hold repair only inserts buffers, and stops when one
   would stand ahead of a dont_touch load, so the start cells are free for it
   alone, and the stage stops if any start cell has then changed. The new
   and changed nets are made again under their own names after the
   incremental global route has started, so that it routes them, and they
   are routed again while every other wire stays. It runs
   twice: on the placed change with the release's parasitics, where the new
   nets have no wires, and again on the routed and extracted change. A route
   that stops at a pin (DRT-1231, DRT-0206) goes on in a new session, as the
   release's last stage does.
6. The release's last stage script then places the fill and writes the
   database, netlist, parasitics and constraints; the GDS and the views are
   written by the release's scripts.

11.4 Frozen layout and targets
------------------------------

The ECO's sign-off configuration holds the release's routed top as the start
of its ``frozen`` check, with the ports, placement, pin shapes, pin order and
outline kept. The gates that the changed cones left without a load are listed
under ``except`` with one reason. Fill has no signal pins and is not listed.

The targets of the ECO and their derivation are given below.

======================  ============  =============================================
Item                    Target        Derivation
======================  ============  =============================================
``cells_moved``         0             every start cell is locked or dont_touch
``cells_removed``       dead gates    only gates of the changed cones
``cells_added``         600 or fewer  288 cells of the change (236 copied, 45
                                      registers, the gate, five clock buffers
                                      and one fanout buffer), with room for
                                      repair buffers
``nets_rerouted``       900 or fewer  about 290 new nets and 200 start nets whose
                                      pins change, with room for repairs and the
                                      nets of cells beside a stopped route
setup                   +30 ps        the release's closing margin, at SS, at
                                      sign-off and in the flat check
hold                    +5 ps         the release's target, at SS and FF
skew                    +3 ps         over release 1.3's 85.5 ps at SS and
                                      73.0 ps at FF
workload power          +1%           over release 1.3's 121.76 mW at TT
======================  ============  =============================================
