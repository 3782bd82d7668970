"""Hold the placed design and the flow settings to the floorplan and scan targets.

Run as: openroad -python -exit scripts/check_floorplan.py --odb placed.odb --synth 1_synth.odb --config flow/config.mk [VARIANT.mk]
"""
import argparse
import re
import sys

import odb

ASPECT = 1.5
MIN_GAP = 18.0
FLUSH = 0.05
CHAINS = 16
CHAIN_CLOCKS = ["clk"] * 15 + ["reg_clk"]

EDGES = [
    (("req_", "st_", "clk", "rst_n", "reg_clk", "reg_rst_n"), "west", {"M4", "M6"}),
    (("ld_",), "east", {"M4", "M6"}),
    (("fill_", "evict_"), "south", {"M5", "M7"}),
    (("axi_", "scan_"), "north", {"M5", "M7"}),
]
CHANNEL_SLICES = [(0, 1, 4, 5), (2, 3, 6, 7)]


class Check:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition


def microns(value, dbu):
    return value / dbu


def box_um(box, dbu):
    return [microns(v, dbu) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


def index_of(name):
    match = re.search(r"\[(\d+)\]", name.replace("\\", ""))
    return int(match.group(1)) if match else None


def scan_twin_area(db, master, dbu):
    match = re.fullmatch(r"DFFHQNx(\d)_ASAP7_75t_(\w+)", master.getName())
    if match:
        master = db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
    return master.getWidth() * master.getHeight() / dbu / dbu


def settings(paths):
    found = {}
    for path in paths:
        for line in open(path):
            match = re.match(r"\s*(?:override\s+)?export\s+(\w+)\s*\??=\s*(.*)", line)
            if match:
                found[match.group(1)] = match.group(2).strip()
    return found


def read(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def check_outline(check, block, dbu):
    die = box_um(block.getDieArea(), dbu)
    core = box_um(block.getCoreArea(), dbu)
    ratio = (die[2] - die[0]) / (die[3] - die[1])
    check.expect(abs(ratio - ASPECT) < 0.001, f"outline is {ratio:.4f}:1, not {ASPECT}:1")
    return die, core


def check_utilization(check, synth_path, block, core, dbu, target, tolerance):
    db, synth = read(synth_path)
    cell_area = 0.0
    for inst in synth.getInsts():
        if not inst.getMaster().isBlock():
            cell_area += scan_twin_area(db, inst.getMaster(), dbu)
    macro_area = sum(
        inst.getMaster().getWidth() * inst.getMaster().getHeight() / dbu / dbu
        for inst in block.getInsts() if inst.getMaster().isBlock())
    free_area = (core[2] - core[0]) * (core[3] - core[1]) - macro_area
    utilization = 100 * cell_area / free_area
    print(f"utilization of the scan netlist outside the macros: {utilization:.2f}%")
    check.expect(abs(utilization - target) <= tolerance,
                 f"utilization {utilization:.2f}% is not {target}% within {tolerance}")


def pin_side(inst, dbu):
    """Which side of the macro its clk pin is on, and whether it sits in the upper half."""
    box = box_um(inst.getBBox(), dbu)
    pin = box_um(inst.findITerm("clk").getBBox(), dbu)
    x = (pin[0] + pin[2]) / 2
    y = (pin[1] + pin[3]) / 2
    side = "west" if abs(x - box[0]) < abs(x - box[2]) else "east"
    return side, y > (box[1] + box[3]) / 2


def gap_ok(gap):
    return gap <= FLUSH or gap >= MIN_GAP


def check_macros(check, block, core, dbu, halo):
    data = {}
    tags = {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master == "fakeram7_64x256":
            data[index_of(inst.getName())] = inst
        elif master == "fakeram7_64x28":
            tags[index_of(inst.getName())] = inst
    if not check.expect(sorted(data) == list(range(8)), f"data macros of slices {sorted(data)}, expected 0 to 7"):
        return
    check.expect(sorted(tags) in (list(range(3)), list(range(4))), f"tag macros of ways {sorted(tags)}")

    boxes = {inst.getName(): box_um(inst.getBBox(), dbu) for inst in block.getInsts()
             if inst.getMaster().isBlock()}
    for slice_, inst in data.items():
        box = boxes[inst.getName()]
        south = slice_ < 4
        check.expect(inst.getPlacementStatus() in ("FIRM", "LOCKED", "FIXED"), f"slice {slice_} macro is not fixed")
        if south:
            check.expect(abs(box[1] - core[1]) <= FLUSH, f"slice {slice_} macro is not flush with the south edge")
            check.expect(inst.getOrient() in ("R0", "MY"), f"slice {slice_} macro is {inst.getOrient()}")
        else:
            check.expect(abs(box[3] - core[3]) <= FLUSH, f"slice {slice_} macro is not flush with the north edge")
            check.expect(inst.getOrient() in ("MX", "R180"), f"slice {slice_} macro is {inst.getOrient()}")
        side, upper = pin_side(inst, dbu)
        check.expect(upper == south, f"slice {slice_} macro's address and clock pins face away from the band")
        position = slice_ % 4
        check.expect(side == ("east" if position in (0, 2) else "west"),
                     f"slice {slice_} macro's pins face {side}, away from its pair")

    for row in ((0, 1, 2, 3), (4, 5, 6, 7)):
        xs = [boxes[data[s].getName()][0] for s in row]
        check.expect(xs == sorted(xs), f"slices {row} are not in order from west to east")
    for slice_ in range(4):
        below = boxes[data[slice_].getName()]
        above = boxes[data[slice_ + 4].getName()]
        check.expect(abs(below[0] - above[0]) <= FLUSH, f"slice {slice_ + 4} does not stand above slice {slice_}")

    band = (boxes[data[0].getName()][3], boxes[data[4].getName()][1])
    tag_boxes = [boxes[tags[w].getName()] for w in sorted(tags)]
    for way, inst in tags.items():
        box = boxes[inst.getName()]
        check.expect(band[0] < box[1] and box[3] < band[1], f"tag macro of way {way} is not in the center band")
        side, _ = pin_side(inst, dbu)
        check.expect(side == "west", f"tag macro of way {way} has its pins to the {side}")
    for lower, upper in zip(tag_boxes, tag_boxes[1:]):
        check.expect(abs(lower[0] - upper[0]) <= FLUSH and abs(lower[3] - upper[1]) <= FLUSH,
                     "tag macros are not stacked")

    # gaps between macros, and from macros to the core edge, are zero or wide enough for taps
    names = sorted(boxes)
    for i, first in enumerate(names):
        a = boxes[first]
        for gap, edge in ((a[0] - core[0], "west"), (core[2] - a[2], "east"),
                          (a[1] - core[1], "south"), (core[3] - a[3], "north")):
            check.expect(gap_ok(gap), f"{first} stands {gap:.2f} um from the {edge} core edge")
        for second in names[i + 1:]:
            b = boxes[second]
            x_overlap = min(a[2], b[2]) - max(a[0], b[0])
            y_overlap = min(a[3], b[3]) - max(a[1], b[1])
            if y_overlap > 0:
                gap_box = (min(a[2], b[2]), max(a[1], b[1]), max(a[0], b[0]), min(a[3], b[3]))
                gap = gap_box[2] - gap_box[0]
            elif x_overlap > 0:
                gap_box = (max(a[0], b[0]), min(a[3], b[3]), min(a[2], b[2]), max(a[1], b[1]))
                gap = gap_box[3] - gap_box[1]
            else:
                continue
            between = any(c[0] < gap_box[2] and gap_box[0] < c[2] and c[1] < gap_box[3] and gap_box[1] < c[3]
                          for name, c in boxes.items() if name not in (first, second))
            if not between:
                check.expect(gap >= -FLUSH and gap_ok(gap), f"{first} and {second} stand {gap:.2f} um apart")

    # keep-outs: no cell within the halo of a macro
    crowded = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        c = box_um(inst.getBBox(), dbu)
        for name, m in boxes.items():
            if (c[0] < m[2] + halo[0] and m[0] - halo[0] < c[2]
                    and c[1] < m[3] + halo[1] and m[1] - halo[1] < c[3]):
                crowded += 1
                break
    check.expect(crowded == 0, f"{crowded} cells lie inside a macro's keep-out")


def check_pins(check, block, die, dbu, top_layer):
    positions = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                layer = shape.getTechLayer().getName()
                box = box_um(shape, dbu)
                if bterm.getSigType() in ("POWER", "GROUND"):
                    check.expect(layer == top_layer, f"supply pin {name} on {layer}, not {top_layer}")
                    continue
                distances = {"west": box[0] - die[0], "east": die[2] - box[2],
                             "south": box[1] - die[1], "north": die[3] - box[3]}
                edge = min(distances, key=distances.get)
                positions[name] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
                rule = next(((e, layers) for prefixes, e, layers in EDGES
                             if any(name == p or (p.endswith("_") and name.startswith(p)) for p in prefixes)), None)
                if check.expect(rule is not None, f"pin {name} has no edge"):
                    check.expect(edge == rule[0] and layer in rule[1],
                                 f"pin {name} is on the {edge} edge on {layer}, expected {rule[0]} on {rule[1]}")
    check.expect(all(bterm.getBPins() for bterm in block.getBTerms()), "some ports have no pin")

    def mean(names, axis):
        values = [positions[n][axis] for n in names if n in positions]
        return sum(values) / len(values) if values else None

    # slice order: store data and load data south to north, fill and eviction data by channel
    for bus in ("req_wdata", "ld_data"):
        centers = [mean([f"{bus}[{16 * s + b}]" for b in range(16)], 1) for s in range(8)]
        check.expect(centers == sorted(centers), f"{bus} pins are not in slice order")
    channel_x = []
    for group in CHANNEL_SLICES:
        centers = []
        for s in group:
            names = [f"{bus}[{base + 16 * s + b}]" for bus in ("fill_data", "evict_data")
                     for base in (0, 128) for b in range(16)]
            centers.append(mean(names, 0))
        check.expect(centers == sorted(centers), f"fill and eviction pins of slices {group} are not in order")
        channel_x.append(centers)
    check.expect(max(channel_x[0]) < min(channel_x[1]), "fill and eviction pins of the two channels interleave")


def trace_forward(net, kind):
    """Input pins of a given master prefix reached from a net through repeaters."""
    found = []
    stack = [net]
    while stack:
        current = stack.pop()
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if master.startswith(("BUF", "HB")):
                out = next(t for t in inst.getITerms() if t.isOutputSignal())
                if out.getNet():
                    stack.append(out.getNet())
            elif master.startswith(kind):
                found.append(iterm)
        for bterm in current.getBTerms():
            if kind == "port" and bterm.getIoType() == "OUTPUT":
                found.append(bterm)
    return found


def driver(net):
    return next((t for t in net.getITerms() if t.isOutputSignal()), None)


def clock_of(inst):
    net = inst.findITerm("CLK").getNet()
    while net is not None:
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        source = driver(net)
        if source is None:
            return None
        owner = source.getInst()
        master = owner.getMaster().getName()
        if master.startswith("ICG"):
            net = owner.findITerm("CLK").getNet()
        elif master.startswith(("BUF", "INV", "HB")):
            net = next(t for t in owner.getITerms() if t.isInputSignal()).getNet()
        else:
            return None
    return None


def is_first_stage(inst, clock):
    net = inst.findITerm("D").getNet()
    while net is not None:
        source = driver(net)
        if source is None:
            return False
        owner = source.getInst()
        master = owner.getMaster().getName()
        if master.startswith("SDFH"):
            return clock_of(owner) != clock
        if not master.startswith(("BUF", "HB")):
            return False
        net = next(t for t in owner.getITerms() if t.isInputSignal()).getNet()
    return False


def check_chains(check, block):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFF")]
    check.expect(not plain, f"{len(plain)} flops are not scan flops, such as {plain[:3]}")
    scan_enable = block.findBTerm("scan_en").getNet()
    enabled = {t.getInst().getName() for t in trace_forward(scan_enable, "SDFH") if t.getMTerm().getName() == "SE"}
    check.expect(len(enabled) == len(flops), f"{len(flops) - len(enabled)} scan flops have SE off scan_en")

    seen = set()
    for index in range(CHAINS):
        scan_in = block.findBTerm(f"scan_in[{index}]")
        if not check.expect(scan_in is not None and scan_in.getNet() is not None, f"scan_in[{index}] is missing"):
            continue
        members = []
        net = scan_in.getNet()
        end = None
        while True:
            loads = [t for t in trace_forward(net, "SDFH") if t.getMTerm().getName() == "SI"]
            ports = trace_forward(net, "port")
            if len(loads) != 1:
                end = ports
                break
            inst = loads[0].getInst()
            if inst.getName() in seen:
                check.expect(False, f"chain {index} loops back at {inst.getName()}")
                break
            seen.add(inst.getName())
            members.append(inst)
            net = inst.findITerm("QN").getNet()
        ports = [p.getName() for p in (end or [])]
        check.expect(f"scan_out[{index}]" in ports, f"chain {index} does not end at scan_out[{index}]")
        clocks = {clock_of(inst) for inst in members}
        check.expect(clocks == {CHAIN_CLOCKS[index]}, f"chain {index} holds flops of clocks {clocks}")
        if members:
            check.expect(not is_first_stage(members[-1], CHAIN_CLOCKS[index]),
                         f"chain {index} ends on a synchronizer's first stage")
        print(f"chain {index}: {len(members)} flops on {sorted(c for c in clocks if c)}")
    check.expect(len(seen) == len(flops), f"{len(flops) - len(seen)} scan flops are in no chain")


def check_settings(check, config, block):
    check.expect(config.get("MIN_ROUTING_LAYER") == "M2", "signals do not start on M2")
    check.expect(config.get("MAX_ROUTING_LAYER") == "M7", "signals do not stop at M7")
    tech = block.getTech()
    top = tech.findLayer("M7").getRoutingLevel()
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                layer = shape.getTechLayer()
                if not shape.isVia() and layer.getType() == "ROUTING":
                    check.expect(layer.getRoutingLevel() <= top, f"supply {net.getName()} has wires on {layer.getName()}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--synth", required=True)
    # a variant's own settings file comes after config.mk, and its settings win
    parser.add_argument("--config", required=True, nargs="+")
    # the base revision is sized to 44%, and the final drop must land near 48% in its core
    parser.add_argument("--utilization", type=float, default=44.0)
    parser.add_argument("--tolerance", type=float, default=1.0)
    arguments = parser.parse_args()

    check = Check()
    config = settings(arguments.config)
    db, block = read(arguments.odb)
    dbu = block.getDbUnitsPerMicron()
    halo = (float(config.get("MACRO_ROWS_HALO_X", 0)), float(config.get("MACRO_ROWS_HALO_Y", 0)))

    die, core = check_outline(check, block, dbu)
    check_utilization(check, arguments.synth, block, core, dbu, arguments.utilization, arguments.tolerance)
    check_macros(check, block, core, dbu, halo)
    check_pins(check, block, die, dbu, "M7")
    check_chains(check, block)
    check_settings(check, config, block)

    for failure in check.failures:
        print(f"FAIL: {failure}")
    print(f"{len(check.failures)} failures" if check.failures else "floorplan and scan checks passed")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
