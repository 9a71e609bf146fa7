# ======================================================================
# eco1_netlist.py
# Cells, nets, clocks and scan of ECO 1 on the routed top
# ======================================================================
"""Run as: openroad -python eco1_netlist.py START.odb PLAN.json OUT.odb REPORT

Applies the plan of eco1_plan.py to the release's routed top. The fill is
taken out (the last stage places it again), every other start cell stays
where it stands, and new cells are given places beside their connections
for the legalization that follows."""

import json
import math
import sys

import odb

PREFIX = "eco1"
FANOUT_LIMIT = 8
FANOUT_BUFFER = "BUFx4_ASAP7_75t_R"
SCAN_TWIN = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}
# The new counter's gate hangs beside this one, on the same clock net
NEIGHBOUR_GATE = "u_control.u_core.g_counter[0].u_gate.u_icg"


def escaped(name):
    """The database's form of a name: brackets inside a name are escaped,
    those of a port's bit are not."""
    return name.replace("[", "\\[").replace("]", "\\]")


def find_inst(block, name):
    inst = block.findInst(name)
    return inst if inst is not None else block.findInst(escaped(name))


def find_net(block, name):
    net = block.findNet(name)
    return net if net is not None else block.findNet(escaped(name))


def master_of(db, name):
    master = db.findMaster(name)
    if master is None:
        sys.exit(f"no master {name}")
    return master


def scan_master(db, name):
    drive, flavour = name.split("_ASAP7_75t_")
    if drive not in SCAN_TWIN:
        sys.exit(f"no scan twin for {name}")
    return master_of(db, f"{SCAN_TWIN[drive]}_ASAP7_75t_{flavour}")


def driver(net):
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    return None


def loads(net):
    return [term for term in net.getITerms() if term.isInputSignal()]


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def pin_point(term):
    inst = term.getInst()
    if inst.getPlacementStatus() in ("NONE", "UNPLACED"):
        return None
    return centre(inst)


def port_point(bterm):
    for pin in bterm.getBPins():
        box = pin.getBBox()
        return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
    return None


class Editor:
    def __init__(self, block, db):
        self.block = block
        self.db = db
        self.nets = {}
        self.added = []
        self.removed = []
        self.new_nets = []
        self.changed_nets = set()
        self.opened = set()
        self.count = 0

    def net(self, reference):
        if "net" in reference:
            net = find_net(self.block, reference["net"])
            if net is None:
                sys.exit(f"the routed top has no net {reference['net']}")
            self.changed_nets.add(net.getName())
            return net
        name = reference["new"]
        if name not in self.nets:
            self.count += 1
            net = odb.dbNet_create(self.block, f"{PREFIX}_net_{self.count}")
            net.setSigType("SIGNAL")
            self.nets[name] = net
            self.new_nets.append(net)
        return self.nets[name]

    def cell(self, master, name):
        if find_inst(self.block, name) is not None:
            sys.exit(f"a cell named {name} exists already")
        inst = odb.dbInst_create(self.block, master, escaped(name))
        self.added.append(inst)
        return inst

    def connect(self, inst, pin, net):
        term = inst.findITerm(pin)
        if term is None:
            sys.exit(f"{inst.getMaster().getName()} has no pin {pin}")
        # The flow left the port buffers dont_touch too (ODB-0370)
        held = inst.isDoNotTouch()
        if held:
            self.opened.add(inst.getName())
            inst.setDoNotTouch(False)
        if term.getNet() is not None:
            self.changed_nets.add(term.getNet().getName())
            self.open(term.getNet(), term.disconnect)
        self.open(net, lambda: term.connect(net))
        self.changed_nets.add(net.getName())
        if held:
            inst.setDoNotTouch(True)

    def open(self, net, action):
        """The closing stages left port nets dont_touch; a pin of the ECO
        is joined to one with the flag lifted for the change only."""
        held = net.isDoNotTouch()
        if held:
            self.opened.add(net.getName())
            net.setDoNotTouch(False)
        action()
        if held:
            net.setDoNotTouch(True)


def port_buffer(block, name):
    """The buffer that drives an output port and nothing else."""
    bterm = block.findBTerm(name)
    net = bterm.getNet() if bterm is not None else None
    term = driver(net) if net is not None else None
    if term is None or loads(net) or not term.getInst().getMaster().getName().startswith("BUF"):
        sys.exit(f"output port {name} is not driven by a buffer of its own")
    return term.getInst(), "A"


# ----------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------

def leaf_nets(net):
    """The nets below a clock net that reach flops, through buffers and
    inverters, with their flops."""
    leaves = []
    stack = [net]
    while stack:
        current = stack.pop()
        flops = []
        for term in loads(current):
            master = term.getInst().getMaster()
            if master.isSequential() and term.getMTerm().getName() == "CLK":
                flops.append(term.getInst())
            elif master.getName().startswith(("BUF", "INV", "CKINV")):
                output = term.getInst().findITerm("Y").getNet()
                if output is not None:
                    stack.append(output)
        if flops:
            leaves.append((current, flops))
    return leaves


def nearest_leaf(gate, point):
    """The leaf net of a gate's tree with the flop nearest the point, and
    that flop."""
    best = None
    for net, flops in leaf_nets(gate.findITerm("GCLK").getNet()):
        for flop in flops:
            x, y = centre(flop)
            distance = abs(x - point[0]) + abs(y - point[1])
            if best is None or distance < best[0]:
                best = (distance, net, flop)
    if best is None:
        sys.exit(f"clock gate {gate.getName()} clocks no flop")
    return best[0], best[1], best[2]


# A new flop further than this from its leaf's nearest flop is placed
# beside that flop instead, so that the leaf net keeps its length and
# slew (the status index's new bit was pulled 40 um towards its loads)
LEAF_REACH_UM = 10


# ----------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------

def place_new_cells(editor):
    """Each new cell at the mean of its placed connections; cells joined
    only to new cells take their neighbours' places, in a few passes."""
    placed = {}
    for inst in editor.added:
        points = []
        for term in inst.getITerms():
            net = term.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            for other in net.getITerms():
                if other.getInst() is inst or other.getInst() in editor.added:
                    continue
                point = pin_point(other)
                if point:
                    points.append(point)
            for bterm in net.getBTerms():
                point = port_point(bterm)
                if point:
                    points.append(point)
        if points:
            placed[inst.getName()] = (sum(p[0] for p in points) // len(points),
                                      sum(p[1] for p in points) // len(points))
    for _ in range(20):
        for inst in editor.added:
            if inst.getName() in placed:
                continue
            points = []
            for term in inst.getITerms():
                net = term.getNet()
                if net is None or net.getSigType() in ("POWER", "GROUND"):
                    continue
                for other in net.getITerms():
                    if other.getInst().getName() in placed:
                        points.append(placed[other.getInst().getName()])
            if points:
                placed[inst.getName()] = (sum(p[0] for p in points) // len(points),
                                          sum(p[1] for p in points) // len(points))
    # Then every new cell moves to the mean of all its connections, new
    # ones included, until the places settle
    for _ in range(30):
        for inst in editor.added:
            points = []
            for term in inst.getITerms():
                net = term.getNet()
                if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
                    continue
                for other in net.getITerms():
                    if other.getInst() is inst:
                        continue
                    if other.getInst().getName() in placed:
                        points.append(placed[other.getInst().getName()])
                    elif other.getInst() not in editor.added:
                        point = pin_point(other)
                        if point:
                            points.append(point)
            if points:
                placed[inst.getName()] = (sum(p[0] for p in points) // len(points),
                                          sum(p[1] for p in points) // len(points))
    for inst in editor.added:
        if inst.getName() not in placed:
            sys.exit(f"no place for {inst.getName()}: it joins no placed cell")
        inst.setLocation(*placed[inst.getName()])
        inst.setPlacementStatus("PLACED")
    return placed


# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

def clock_root(inst):
    """The clock port that reaches a flop's clock pin."""
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        term = driver(net)
        if term is None:
            sys.exit(f"the clock of {inst.getName()} has no driver")
        source = term.getInst()
        pin = "CLK" if source.getMaster().getName().startswith("ICG") else "A"
        net = source.findITerm(pin).getNet()
    sys.exit(f"the clock of {inst.getName()} is not traced to a port")


def scan_next(flop):
    """The scan input that follows a chain flop."""
    net = flop.findITerm("QN").getNet()
    found = [term for term in loads(net) if term.getMTerm().getName() == "SI"]
    return found[0] if len(found) == 1 else None


def stitch(editor, flops):
    """Each new flop joins the chain of its clock after the nearest chain
    flop that is followed by another chain flop."""
    chain_flops = {}
    for inst in editor.block.getInsts():
        if inst in flops or not inst.getMaster().getName().startswith("SDFH"):
            continue
        if scan_next(inst) is None:
            continue
        chain_flops.setdefault(clock_root(inst), []).append(inst)

    groups = {}
    for flop in flops:
        root = clock_root(flop)
        x, y = centre(flop)
        anchor = min(chain_flops[root], key=lambda other: abs(centre(other)[0] - x) + abs(centre(other)[1] - y))
        groups.setdefault(anchor.getName(), (anchor, []))[1].append(flop)

    lines = []
    for name, (anchor, members) in sorted(groups.items()):
        following = scan_next(anchor)
        # Nearest first from the anchor
        order = []
        point = centre(anchor)
        left = list(members)
        while left:
            nearest = min(left, key=lambda f: abs(centre(f)[0] - point[0]) + abs(centre(f)[1] - point[1]))
            order.append(nearest)
            left.remove(nearest)
            point = centre(nearest)
        previous = anchor.findITerm("QN").getNet()
        editor.changed_nets.add(previous.getName())
        for flop in order:
            editor.connect(flop, "SI", previous)
            previous = flop.findITerm("QN").getNet()
        following_inst = following.getInst()
        following.disconnect()
        following.connect(previous)
        lines.append(f"scan: {len(order)} flops after {name} ({clock_root(anchor)}), "
                     f"before {following_inst.getName()}")
    return lines


# ----------------------------------------------------------------------
# Dead gates
# ----------------------------------------------------------------------

def sweep(editor, nets):
    """Removes gates whose outputs no longer have a load, back from the
    nets that lost one, and the nets left without pins."""
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net.getBTerms() or loads(net):
            continue
        term = driver(net)
        if term is None:
            continue
        inst = term.getInst()
        master = inst.getMaster()
        if master.isSequential() or master.isBlock() or master.getName().startswith("ICG"):
            continue
        outputs = [t.getNet() for t in inst.getITerms() if t.isOutputSignal() and t.getNet() is not None]
        if any(o.getBTerms() or loads(o) for o in outputs):
            continue
        inputs = [t.getNet() for t in inst.getITerms() if t.isInputSignal() and t.getNet() is not None]
        editor.removed.append(f"{inst.getName()} ({master.getName()})")
        inst.setDoNotTouch(False)
        odb.dbInst_destroy(inst)
        for o in outputs:
            if not o.getITerms() and not o.getBTerms():
                odb.dbNet_destroy(o)
        inputs = [n for n in inputs if n.getSigType() not in ("POWER", "GROUND")]
        editor.changed_nets.update(n.getName() for n in inputs)
        stack.extend(inputs)


def main():
    start, plan_path, output, report_path = sys.argv[1:5]
    db = odb.dbDatabase.create()
    odb.read_db(db, start)
    block = db.getChip().getBlock()
    with open(plan_path) as stream:
        plan = json.load(stream)
    editor = Editor(block, db)
    report = []

    # Fill out, to be placed again at the end
    fill = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("FILLER")]
    for inst in fill:
        odb.dbInst_destroy(inst)
    report.append(f"fill removed: {len(fill)} cells")

    # Copied cells
    for index, entry in enumerate(plan["cells"]):
        inst = editor.cell(master_of(db, entry["master"]), f"{PREFIX}_{index}")
        for pin, reference in sorted(entry["pins"].items()):
            editor.connect(inst, pin, editor.net(reference))

    # New registers and the new clock gate
    new_flops = []
    gates = {}
    for entry in plan["added"]:
        master = master_of(db, entry["master"])
        if not master.getName().startswith("ICG"):
            inst = editor.cell(scan_master(db, entry["master"]), entry["name"])
            editor.connect(inst, "D", editor.net(entry["input"]))
            editor.connect(inst, "QN", editor.net({"new": entry["output"]}))
            new_flops.append((inst, entry))
        else:
            inst = editor.cell(master, entry["name"])
            editor.connect(inst, "ENA", editor.net(entry["input"]))
            gates[entry["name"]] = inst

    # Changed registers and gates take their new inputs, and changed
    # output ports take theirs at the input of their port buffers
    lost = []
    for entry in plan["changed"]:
        if entry["pin"] == "port":
            inst, pin = port_buffer(block, entry["port"])
        else:
            inst, pin = find_inst(block, entry["name"]), entry["pin"]
        if inst is None:
            sys.exit(f"the routed top has no cell {entry['name']}")
        old = inst.findITerm(pin).getNet()
        editor.connect(inst, pin, editor.net(entry["input"]))
        lost.append(old)
    sweep(editor, lost)

    # A start net that takes many new loads drives them through a buffer
    # of their own. Otherwise a slew repair buffers the whole net and
    # stops at its start loads, which are dont_touch (RSZ-3006 on the
    # core reset's net, which gained the 33 loads of the new counter).
    added_names = {inst.getName() for inst in editor.added}
    for name in sorted(editor.changed_nets):
        net = find_net(block, name)
        if net is None or net in editor.new_nets or net.getSigType() != "SIGNAL":
            continue
        new_loads = [term for term in loads(net) if term.getInst().getName() in added_names]
        if len(new_loads) < FANOUT_LIMIT:
            continue
        buffer = editor.cell(master_of(db, FANOUT_BUFFER), f"{PREFIX}_fanout_{len(editor.added)}")
        fanout = odb.dbNet_create(block, f"{PREFIX}_fanout_{len(editor.added)}_net")
        fanout.setSigType("SIGNAL")
        editor.new_nets.append(fanout)
        for term in new_loads:
            editor.connect(term.getInst(), term.getMTerm().getName(), fanout)
        editor.connect(buffer, "A", net)
        editor.connect(buffer, "Y", fanout)
        report.append(f"fanout: {len(new_loads)} new loads of {name} behind {buffer.getName()}")

    # Places before clocks and scan, which go by distance
    place_new_cells(editor)

    # Scan enable from the branch of the nearest start cell that has one
    enabled = [inst for inst in block.getInsts() if inst not in editor.added and inst.findITerm("SE") is not None
               and inst.findITerm("SE").getNet() is not None]
    for inst in [inst for inst, _ in new_flops] + list(gates.values()):
        x, y = centre(inst)
        nearest = min(enabled, key=lambda other: abs(centre(other)[0] - x) + abs(centre(other)[1] - y))
        editor.connect(inst, "SE", nearest.findITerm("SE").getNet())

    # The new gate hangs on the clock net of an existing counter's gate,
    # with the same buffers below it: a root buffer and its leaf buffers,
    # each leaf over an equal share of the registers, split west to east
    neighbour = find_inst(block, NEIGHBOUR_GATE)
    clocked = {}
    for name, gate in gates.items():
        editor.connect(gate, "CLK", neighbour.findITerm("CLK").getNet())
        gated = odb.dbNet_create(block, f"{PREFIX}_gated_clock")
        gated.setSigType("CLOCK")
        editor.new_nets.append(gated)
        editor.connect(gate, "GCLK", gated)
        roots = [term.getInst() for term in loads(neighbour.findITerm("GCLK").getNet())]
        if len(roots) != 1 or not roots[0].getMaster().getName().startswith("BUF"):
            sys.exit(f"{NEIGHBOUR_GATE} does not drive one buffer")
        leaves = [term.getInst() for term in loads(roots[0].findITerm("Y").getNet())]
        if not leaves or not all(leaf.getMaster().getName().startswith("BUF") for leaf in leaves):
            sys.exit(f"{NEIGHBOUR_GATE}: its root buffer does not drive leaf buffers alone")
        root = editor.cell(roots[0].getMaster(), f"{PREFIX}_clock_root")
        editor.connect(root, "A", gated)
        root_net = odb.dbNet_create(block, f"{PREFIX}_clock_root_net")
        root_net.setSigType("CLOCK")
        editor.new_nets.append(root_net)
        editor.connect(root, "Y", root_net)
        # Beside the neighbour's gate and root buffer, on the same clock net
        gate.setLocation(*neighbour.getLocation())
        root.setLocation(*roots[0].getLocation())
        root.setPlacementStatus("PLACED")

        flops = sorted((inst for inst, entry in new_flops if entry["clock"].get("gate") == name),
                       key=lambda inst: centre(inst))
        for index, leaf in enumerate(leaves):
            share = flops[index * len(flops) // len(leaves):(index + 1) * len(flops) // len(leaves)]
            buffer = editor.cell(leaf.getMaster(), f"{PREFIX}_clock_leaf_{index}")
            editor.connect(buffer, "A", root_net)
            leaf_net = odb.dbNet_create(block, f"{PREFIX}_clock_leaf_{index}_net")
            leaf_net.setSigType("CLOCK")
            editor.new_nets.append(leaf_net)
            editor.connect(buffer, "Y", leaf_net)
            points = [centre(inst) for inst in share] or [centre(gate)]
            buffer.setLocation(sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
            buffer.setPlacementStatus("PLACED")
            for inst in share:
                clocked[inst.getName()] = leaf_net
        report.append(f"clock: {name} on {neighbour.findITerm('CLK').getNet().getName()}, "
                      f"one {roots[0].getMaster().getName()} and {len(leaves)} leaf buffers below it, "
                      f"as below {NEIGHBOUR_GATE}")

    for inst, entry in new_flops:
        source = entry["clock"]
        if inst.getName() in clocked:
            net = clocked[inst.getName()]
        elif "gate" in source and find_inst(block, source["gate"]) is not None:
            distance, net, sibling = nearest_leaf(find_inst(block, source["gate"]), centre(inst))
            if distance > LEAF_REACH_UM * block.getDbUnitsPerMicron():
                inst.setLocation(*sibling.getLocation())
                report.append(f"clock: {entry['name']} moved beside {sibling.getName()}, "
                              f"{distance / block.getDbUnitsPerMicron():.0f} um from its connections' mean")
        else:
            sys.exit(f"{entry['name']}: clock {source} is not a gate's")
        editor.connect(inst, "CLK", net)

    report += stitch(editor, [inst for inst, _ in new_flops])

    odb.write_db(db, output)
    changed = editor.changed_nets - {net.getName() for net in editor.new_nets}
    report.append(f"cells added: {len(editor.added)}")
    report.append(f"cells removed: {len(editor.removed)}")
    report += [f"  removed {line}" for line in sorted(editor.removed)]
    report.append(f"new nets: {len(editor.new_nets)}")
    report.append(f"start nets whose pins changed: {len(changed)}")
    report.append(f"dont_touch start nets and cells joined: {len(editor.opened)} ({', '.join(sorted(editor.opened)[:8])})")
    with open(report_path, "w") as stream:
        stream.write("\n".join(report) + "\n")

    # The cells and nets of the change, for the stages that follow
    base = output.rsplit(".", 1)[0]
    with open(base + "_cells.txt", "w") as stream:
        stream.write("".join(inst.getName() + "\n" for inst in editor.added))
    with open(base + "_start_cells.txt", "w") as stream:
        stream.write("".join(inst.getName() + "\n" for inst in block.getInsts() if inst not in editor.added))
    with open(base + "_nets.txt", "w") as stream:
        names = sorted({net.getName() for net in editor.new_nets} | editor.changed_nets)
        stream.write("".join(name + "\n" for name in names if find_net(block, name) is not None))
    print("\n".join(report))


main()
