#!/usr/bin/env python3
# ======================================================================
# eco1_plan.py
# Changed cones of the patched synthesis against the routed top
# ======================================================================
"""Compare the patched synthesis with the routed release netlist, register
by register, and list the cells to copy into the routed database. Run as:

    eco1_plan.py --patched SYNTH.v --routed FINAL.v --cells CELLS.json --plan PLAN.json

Both netlists are simulated with the same random values on every register
output, port and macro output. A register or clock-gate enable of the
patched netlist whose input differs from the routed one's, or that the
routed netlist lacks, is an endpoint of the change, and so is an output
port whose value differs. Its cone is copied
from the patched netlist back to the first nets whose values equal a
routed net's: those nets are reused and the rest is new. The copies keep
their functions, not their names; equiv proves the result."""

import argparse
import hashlib
import json
import re
import subprocess
import sys
from collections import defaultdict

WIDTH = 4096
MASK = (1 << WIDTH) - 1
# Supports up to this size are compared over every assignment, which
# proves the match; larger ones over the random words only
EXHAUSTIVE = 16
SUPPORT_LIMIT = 256
NEW_PREFIX = "eco1"
# The chains' ends, which the flow makes and the synthesis lacks
SCAN_PORT = re.compile(r"scan_out(\[\d+\])?$")


# ----------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------

def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def split_connection(text):
    """Bits of one pin connection, most significant first."""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        inner = text[1:text.rindex("}")]
        bits = []
        for part in re.findall(r"\\\S+|[^,\s]+", inner):
            bits.append(clean(part))
        return bits
    return [clean(text)]


INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)")


class Netlist:
    def __init__(self, path):
        with open(path) as stream:
            text = stream.read()
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        for statement in self.statements(body):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output", "inout", "wire"):
                self.declare(keyword, statement)
                continue
            if keyword == "assign":
                sys.exit(f"assign statements are not read: {statement[:80]}")
            match = INSTANCE.match(statement)
            if not match:
                sys.exit(f"unparsed statement: {statement[:120]}")
            master, name, pins = match.groups()
            connections = {}
            for pin, connection in PIN.findall(pins + " "):
                connections[pin] = split_connection(connection)
            self.cells[clean(name)] = (master, connections)

    @staticmethod
    def statements(body):
        """Split at semicolons outside escaped names."""
        parts = []
        current = []
        index = 0
        while index < len(body):
            char = body[index]
            if char == "\\":
                end = index
                while end < len(body) and not body[end].isspace():
                    end += 1
                current.append(body[index:end])
                index = end
                continue
            if char == ";":
                parts.append("".join(current))
                current = []
            else:
                current.append(char)
            index += 1
        parts.append("".join(current))
        return parts

    def declare(self, keyword, statement):
        match = re.match(r"\w+\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        names = [clean(name) for name in re.findall(r"\\\S+|[^,\s]+", match.group(4))]
        bits = []
        for name in names:
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                step = 1 if high >= low else -1
                bits += [f"{name}[{i}]" for i in range(low, high + step, step)]
            else:
                bits.append(name)
        if keyword == "input":
            self.inputs.update(bits)
        elif keyword == "output":
            self.outputs.update(bits)


# ----------------------------------------------------------------------
# Simulation with random words
# ----------------------------------------------------------------------

def random_word(key):
    digest = b""
    counter = 0
    while len(digest) * 8 < WIDTH:
        digest += hashlib.sha256(f"{key}/{counter}".encode()).digest()
        counter += 1
    return int.from_bytes(digest[:WIDTH // 8], "little")


class Simulation:
    """Values of every net of one netlist. Register outputs, ports, macro
    outputs and undriven nets are the leaves."""

    def __init__(self, netlist, table):
        self.netlist = netlist
        self.table = table
        self.driver = {}
        self.loads = defaultdict(list)
        self.leaf = {}
        for name, (master, pins) in netlist.cells.items():
            kind = table[master]["kind"] if master in table else "macro"
            directions = table[master]["pins"] if master in table else {}
            for pin, bits in pins.items():
                direction = directions.get(pin)
                for position, net in enumerate(bits):
                    if direction == "output" or (kind == "macro" and self.macro_output(master, pin)):
                        self.driver[net] = (name, pin)
                        if kind != "combinational":
                            self.leaf[net] = f"{name}/{pin}/{len(bits) - 1 - position}"
                    else:
                        self.loads[net].append((name, pin))
        for net in netlist.inputs:
            self.leaf[net] = f"port/{net}"
        self.values = {}
        self.supports = {}
        self.functions = {}
        for master, entry in table.items():
            self.functions[master] = {
                pin: compile(self.python(expression), master, "eval")
                for pin, expression in entry.get("functions", {}).items()}

    def support(self, net, limit=SUPPORT_LIMIT):
        """The leaves that a net depends on, or None past the limit."""
        if net in self.supports:
            return self.supports[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            if current in self.leaf or current not in self.driver:
                self.supports[current] = frozenset([self.leaf.get(current, f"undriven/{current}")])
                stack.pop()
                continue
            inputs = self.cell_inputs(current)
            missing = [n for n in inputs.values() if n not in self.supports]
            if missing:
                stack.extend(missing)
                continue
            found = set()
            for n in inputs.values():
                if self.supports[n] is None:
                    found = None
                    break
                found |= self.supports[n]
            self.supports[current] = None if found is None or len(found) > limit else frozenset(found)
            stack.pop()
        return self.supports[net]

    def cell_inputs(self, net):
        name, pin = self.driver[net]
        master, pins = self.netlist.cells[name]
        return {p: bits[0] for p, bits in pins.items()
                if self.table[master]["pins"].get(p) == "input" and bits}

    def truth_table(self, net, order):
        """The net's value over every assignment of its support, whose
        leaves are listed in order."""
        width = 1 << len(order)
        mask = (1 << width) - 1
        patterns = {}
        for index, key in enumerate(order):
            block = (1 << (1 << index)) - 1
            word = 0
            for start in range(1 << index, width, 2 << index):
                word |= block << start
            patterns[key] = word
        values = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current in self.leaf or current not in self.driver:
                key = self.leaf.get(current, f"undriven/{current}")
                values[current] = 0 if current == "scan_en" else patterns[key]
                stack.pop()
                continue
            inputs = self.cell_inputs(current)
            missing = [n for n in inputs.values() if n not in values]
            if missing:
                stack.extend(missing)
                continue
            name, pin = self.driver[current]
            master = self.netlist.cells[name][0]
            scope = {p: values[n] for p, n in inputs.items()}
            for p in self.table[master]["pins"]:
                scope.setdefault(p, 0)
            values[current] = eval(self.functions[master][pin], {}, scope) & mask
            stack.pop()
        return values[net]

    @staticmethod
    def macro_output(master, pin):
        return pin in MACRO_OUTPUTS.get(master, ())

    @staticmethod
    def python(expression):
        return expression.replace("1'b1", "(-1)").replace("1'b0", "0")

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in self.leaf or current not in self.driver:
                self.values[current] = random_word(self.leaf.get(current, f"undriven/{current}"))
                stack.pop()
                continue
            name, pin = self.driver[current]
            master = self.netlist.cells[name][0]
            inputs = self.cell_inputs(current)
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            scope = {p: self.values[n] for p, n in inputs.items()}
            for p in self.table[master]["pins"]:
                scope.setdefault(p, 0)
            self.values[current] = eval(self.functions[master][pin], {}, scope) & MASK
            stack.pop()
        return self.values[net]


# ----------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------

def smt_expression(expression, pins):
    """A Liberty function (~, &, |, parentheses, 1'b0, 1'b1) in SMT-LIB."""
    tokens = re.findall(r"1'b[01]|\w+|[~&|()]", expression)
    position = 0

    def parse_or():
        nonlocal position
        terms = [parse_and()]
        while position < len(tokens) and tokens[position] == "|":
            position += 1
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else "(or " + " ".join(terms) + ")"

    def parse_and():
        nonlocal position
        terms = [parse_not()]
        while position < len(tokens) and tokens[position] == "&":
            position += 1
            terms.append(parse_not())
        return terms[0] if len(terms) == 1 else "(and " + " ".join(terms) + ")"

    def parse_not():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "~":
            return "(not " + parse_not() + ")"
        if token == "(":
            inner = parse_or()
            position += 1
            return inner
        if token.startswith("1'b"):
            return "true" if token.endswith("1") else "false"
        return pins[token]

    return parse_or()


class Prover:
    """z3 on a pipe, one pushed scope a query. A query that z3 does not
    decide within the time-out counts as not proved."""

    def __init__(self, timeout_ms=20000):
        self.process = subprocess.Popen(["z3", "-in", "-smt2"], stdin=subprocess.PIPE,
                                        stdout=subprocess.PIPE, text=True, bufsize=1)
        self.send(f"(set-option :timeout {timeout_ms})")
        self.declared = set()
        self.answers = defaultdict(int)

    def send(self, text):
        self.process.stdin.write(text + "\n")

    @staticmethod
    def symbol(text):
        return "|" + text.replace("|", "!").replace("\\", "!") + "|"

    def cone(self, simulation, net, prefix, lines):
        order = []
        seen = set()
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in seen and not expanded:
                continue
            if current in simulation.leaf or current not in simulation.driver:
                if current not in seen:
                    seen.add(current)
                    key = simulation.leaf.get(current, f"undriven/{current}")
                    if key not in self.declared and current != "scan_en":
                        self.send(f"(declare-const {self.symbol(key)} Bool)")
                        self.declared.add(key)
                continue
            if expanded:
                order.append(current)
                continue
            seen.add(current)
            stack.append((current, True))
            for n in simulation.cell_inputs(current).values():
                if n not in seen:
                    stack.append((n, False))

        def reference(n):
            if n == "scan_en":
                return "false"
            if n in simulation.leaf or n not in simulation.driver:
                return self.symbol(simulation.leaf.get(n, f"undriven/{n}"))
            return self.symbol(prefix + n)

        for current in order:
            name, pin = simulation.driver[current]
            master = simulation.netlist.cells[name][0]
            pins = {p: reference(n) for p, n in simulation.cell_inputs(current).items()}
            for p in simulation.table[master]["pins"]:
                pins.setdefault(p, "false")
            expression = smt_expression(simulation.table[master]["functions"][pin], pins)
            lines.append(f"(define-fun {self.symbol(prefix + current)} () Bool {expression})")
        return reference(net)

    def equal(self, new_sim, new_net, old_sim, old_net, assume=(), leaf=None):
        """new_net equals old_net (or the leaf, given as (key, inverted))
        wherever the assumed leaves hold their values."""
        self.send("(push 1)")
        self.declared = set()
        lines = []
        new_ref = self.cone(new_sim, new_net, "new/", lines)
        if leaf is None:
            old_ref = self.cone(old_sim, old_net, "old/", lines)
        else:
            key, inverted = leaf
            if key not in self.declared:
                lines.insert(0, f"(declare-const {self.symbol(key)} Bool)")
                self.declared.add(key)
            old_ref = f"(not {self.symbol(key)})" if inverted else self.symbol(key)
        for line in lines:
            self.send(line)
        for key, value in assume:
            self.send(f"(assert (= {self.symbol(key)} {'true' if value else 'false'}))")
        self.send(f"(assert (not (= {new_ref} {old_ref})))")
        self.send("(check-sat)")
        self.send("(pop 1)")
        answer = self.process.stdout.readline().strip()
        self.answers[answer] += 1
        if answer not in ("sat", "unsat", "unknown"):
            sys.exit(f"z3: unexpected answer {answer!r}")
        return answer == "unsat"


# Outputs of the macros, which have no Liberty function in the table
MACRO_OUTPUTS = {
    "fakeram7_128x64": ("rd_out",),
    "opu_tile": ("chain_out", "scan_out"),
}


# ----------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------

def same_function(new_sim, new_net, old_sim, old_net, counts, prover):
    """Equal nets: unequal random words settle it; otherwise every
    assignment of a small common support, or else z3, proves it. A pair
    left undecided counts as unequal."""
    if new_sim.value(new_net) != old_sim.value(old_net):
        return False
    new_support = new_sim.support(new_net)
    old_support = old_sim.support(old_net)
    if new_support is not None and new_support == old_support and len(new_support) <= EXHAUSTIVE:
        order = sorted(new_support)
        counts["proved_by_truth_table"] += 1
        return new_sim.truth_table(new_net, order) == old_sim.truth_table(old_net, order)
    counts["proved_by_z3"] += 1
    return prover.equal(new_sim, new_net, old_sim, old_net)


def select_split(new_sim, old_sim, new_net, old_net, routed, prover):
    """A changed input that equals its old net while a new register's
    output holds one value, and a register output (or its complement)
    while it holds the other, keeps its old cone behind a 2:1 select."""
    support = new_sim.support(new_net)
    if support is None:
        return None
    new_leaves = sorted(key for key in support if key.split("/")[0] not in routed.cells
                        and not key.startswith("port/"))
    for select in new_leaves:
        for keep in (True, False):
            if not prover.equal(new_sim, new_net, old_sim, old_net, assume=[(select, keep)]):
                continue
            for other in sorted(support - {select}):
                if other.startswith(("port/", "undriven/")):
                    continue
                for inverted in (True, False):
                    if prover.equal(new_sim, new_net, None, None, assume=[(select, not keep)],
                                    leaf=(other, inverted)):
                        return {"select": select, "keep": keep, "other": other, "inverted": inverted}
    return None


SELECT_CELLS = {"nor": "NOR2x1_ASAP7_75t_R", "ao21": "AO21x1_ASAP7_75t_R",
                "ao22": "AO22x1_ASAP7_75t_R", "inv": "INVx1_ASAP7_75t_R"}


def build_select(found, old_net, new_sim, resolve, copies):
    """input = select == keep ? old : other (inverted if so); cells named
    after their register."""
    def leaf_net(key):
        for net, leaf in new_sim.leaf.items():
            if leaf == key:
                return resolve(net)
        sys.exit(f"no net for {key}")

    select = leaf_net(found["select"])
    other = leaf_net(found["other"])
    owner = found["other"].split("/")[0]
    base = f"{NEW_PREFIX}_select_{len(copies)}"
    output = {"new": base + "_out"}
    if found["keep"] and found["inverted"]:
        # select & old | ~select & ~other
        copies[base + "_nor"] = {"master": SELECT_CELLS["nor"], "source": owner,
                                 "pins": {"A": select, "B": other, "Y": {"new": base + "_other"}}}
        copies[base + "_ao"] = {"master": SELECT_CELLS["ao21"], "source": owner,
                                "pins": {"A1": select, "A2": {"net": old_net},
                                         "B": {"new": base + "_other"}, "Y": output}}
        return output
    # General case with inverters where needed
    def inverse(reference, tag):
        copies[base + "_inv_" + tag] = {"master": SELECT_CELLS["inv"], "source": owner,
                                        "pins": {"A": reference, "Y": {"new": base + "_" + tag}}}
        return {"new": base + "_" + tag}
    keep_select = select if found["keep"] else inverse(select, "select")
    other_select = inverse(select, "select") if found["keep"] else select
    other_value = inverse(other, "other") if found["inverted"] else other
    copies[base + "_ao"] = {"master": SELECT_CELLS["ao22"], "source": owner,
                            "pins": {"A1": keep_select, "A2": {"net": old_net},
                                     "B1": other_select, "B2": other_value, "Y": output}}
    return output


def endpoints(netlist, table):
    """Register data and clock-gate enable pins, by instance, and output
    ports as port/NAME."""
    found = {}
    for name, (master, pins) in netlist.cells.items():
        kind = table.get(master, {}).get("kind")
        if kind == "flop":
            found[name] = ("D", pins["D"][0], master)
        elif kind == "clock_gate":
            found[name] = ("ENA", pins["ENA"][0], master)
    for net in sorted(netlist.outputs):
        if not SCAN_PORT.match(net):
            found[f"port/{net}"] = ("port", net, None)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--plan", required=True)
    args = parser.parse_args()

    with open(args.cells) as stream:
        table = json.load(stream)
    patched = Netlist(args.patched)
    routed = Netlist(args.routed)
    for netlist, label in ((patched, "patched"), (routed, "routed")):
        unknown = {m for m, _ in netlist.cells.values() if m not in table and m not in MACRO_OUTPUTS}
        if unknown:
            sys.exit(f"{label} netlist: masters without a model: {sorted(unknown)[:10]}")
    new_sim = Simulation(patched, table)
    old_sim = Simulation(routed, table)

    # Routed nets by value; functional mode holds scan_en at 0
    old_sim.values["scan_en"] = 0
    new_sim.values["scan_en"] = 0
    by_value = defaultdict(list)
    for net in list(old_sim.driver) + sorted(routed.inputs):
        value = old_sim.value(net)
        if value not in (0, MASK):
            by_value[value].append(net)
    for value, nets in by_value.items():
        nets.sort(key=lambda net: rank(routed, old_sim, net))
    counts = defaultdict(int)
    prover = Prover()

    # Endpoints whose input changed or that are new
    new_points = endpoints(patched, table)
    old_points = endpoints(routed, table)
    changed, added = [], []
    for name, (pin, net, master) in sorted(new_points.items()):
        if name not in old_points:
            added.append(name)
        elif not same_function(new_sim, net, old_sim, old_points[name][1], counts, prover):
            changed.append(name)
    # Clock gates that the flow cloned follow their original
    removed = []
    for name in sorted(set(old_points) - set(new_points)):
        original = re.sub(r"_clone\d+$", "", name)
        if original == name or original not in new_points:
            removed.append(name)
        elif original in changed:
            changed.append(name)
            new_points[name] = new_points[original]
    if removed:
        sys.exit(f"registers or gates of the routed top missing in the patched synthesis: {removed[:10]}")

    # Copies, from each endpoint back to reused nets
    copies = {}
    mapping = {}
    reused = set()

    def resolve(net):
        if net in mapping:
            return mapping[net]
        value = new_sim.value(net)
        if net in new_sim.leaf and not new_sim.leaf[net].startswith("port/"):
            owner = new_sim.leaf[net].split("/")[0]
            if owner in routed.cells:
                target = {"net": routed_output(routed, owner, new_sim.leaf[net])}
            else:
                target = {"new": net}
        elif any(same_function(new_sim, net, old_sim, candidate, counts, prover) for candidate in by_value.get(value, [])):
            match = next(c for c in by_value[value] if same_function(new_sim, net, old_sim, c, counts, prover))
            target = {"net": match}
            reused.add(match)
        elif net in patched.inputs:
            target = {"net": net}
        else:
            target = None
        if target is None:
            name, pin = new_sim.driver[net]
            master, pins = patched.cells[name]
            copy = {"master": master, "source": name, "pins": {}}
            for p, bits in pins.items():
                if not bits:
                    continue
                if table[master]["pins"].get(p) == "output":
                    copy["pins"][p] = {"new": bits[0]}
                    mapping[bits[0]] = {"new": bits[0]}
            copies[name] = copy
            for p, bits in pins.items():
                if bits and table[master]["pins"].get(p) == "input":
                    copy["pins"][p] = resolve(bits[0])
            target = {"new": net}
        mapping[net] = target
        return target

    sys.setrecursionlimit(100000)
    plan = {"changed": [], "added": []}
    selects = {}
    for name in [name for name in changed if not name.startswith("port/")]:
        found = select_split(new_sim, old_sim, new_points[name][1], old_points[name][1], routed, prover)
        if found:
            selects[name] = found
    for name in changed + added:
        pin, net, master = new_points[name]
        if name in selects:
            entry = {"name": name, "master": master, "pin": pin,
                     "input": build_select(selects[name], old_points[name][1], new_sim, resolve, copies)}
            plan["changed"].append(entry)
            continue
        if pin == "port":
            plan["changed"].append({"name": name, "port": net, "pin": pin, "input": resolve(net)})
            continue
        entry = {"name": name, "master": master, "pin": pin, "input": resolve(net)}
        if name in added:
            pins = patched.cells[name][1]
            entry["clock"] = clock_source(patched, table, pins.get("CLK", [""])[0])
            if table[master]["kind"] == "clock_gate":
                entry["output"] = pins["GCLK"][0]
            else:
                entry["output"] = pins["QN"][0]
            plan["added"].append(entry)
        else:
            plan["changed"].append(entry)
    plan["cells"] = [dict(copy, name=name) for name, copy in sorted(copies.items())]

    # Nets: every new net, and every routed net that gains a load
    new_nets = {pin["new"] for copy in copies.values() for pin in copy["pins"].values() if "new" in pin}
    new_nets |= {entry["output"] for entry in plan["added"]}
    start_nets = {pin["net"] for copy in copies.values() for pin in copy["pins"].values() if "net" in pin}
    start_nets |= {e["input"]["net"] for e in plan["changed"] + plan["added"] if "net" in e["input"]}
    old_inputs = {e["port"] if e["pin"] == "port" else routed.cells[e["name"]][1][e["pin"]][0]
                  for e in plan["changed"]}
    plan["counts"] = {
        "compared_by_truth_table": counts["proved_by_truth_table"],
        "compared_by_z3": counts["proved_by_z3"],
        "z3_undecided": prover.answers["unknown"],
        "endpoints_changed": len(plan["changed"]),
        "endpoints_added": len(plan["added"]),
        "cells_copied": len(copies),
        "new_nets": len(new_nets),
        "start_nets_gaining_loads": len(start_nets),
        "start_nets_losing_loads": len(old_inputs),
    }
    with open(args.plan, "w") as stream:
        json.dump(plan, stream, indent=1, sort_keys=True)
        stream.write("\n")

    print("endpoints changed: " + ", ".join(plan_names(plan["changed"])))
    print("endpoints added:   " + ", ".join(plan_names(plan["added"])))
    for key, count in plan["counts"].items():
        print(f"{key:26s} {count}")


def plan_names(entries):
    groups = defaultdict(int)
    for entry in entries:
        groups[re.sub(r"\[\d+\]", "[*]", entry["name"])] += 1
    return [f"{name} ({count})" if count > 1 else name for name, count in sorted(groups.items())]


def routed_output(routed, owner, leaf):
    _, pin, bit = leaf.split("/")
    bits = routed.cells[owner][1][pin]
    return bits[len(bits) - 1 - int(bit)]


def clock_source(patched, table, net):
    """The clock gate whose output clocks a new register, or the port."""
    for name, (master, pins) in patched.cells.items():
        if table.get(master, {}).get("kind") == "clock_gate" and pins["GCLK"][0] == net:
            return {"gate": name}
    return {"net": net}


def rank(routed, simulation, net):
    """A net driven by logic comes before one behind a buffer, a buffer
    before a hold buffer, and any of them before a port."""
    if net not in simulation.driver:
        return 3
    master = routed.cells[simulation.driver[net][0]][0]
    if master.startswith("HB"):
        return 2
    return 1 if master.startswith("BUF") else 0


if __name__ == "__main__":
    main()
