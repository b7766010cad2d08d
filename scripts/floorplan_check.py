#!/usr/bin/env python3
"""Usage: scripts/floorplan_check.py FLOORPLAN_ODB PLACED_ODB [FLOW_DIR]"""

import os
import re
import sys

try:
    import odb
except ImportError:
    # odb only exists inside OpenROAD's own Python.
    os.execvp("openroad", ["openroad", "-python", "-exit", os.path.abspath(__file__), *sys.argv[1:]])

UTILIZATION = 54.0
UTILIZATION_TOLERANCE = 1.0
ASPECT = 1.25
KEEP_OUT = 1.0          # um of free rows around every macro
PIN_CHANNEL = 8.0       # um free of other macros in front of every macro pin edge
CHAIN_COUNT = 16

# Pattern, master, orientation (MY faces the pins east), corner or edge of the core
MACROS = [
    ("u_chan_lo", "fakeram7_64x256", "MY", "north-west"),
    ("u_chan_hi", "fakeram7_64x256", "MY", "south-west"),
    ("u_llr256_lo", "fakeram7_64x256", "MY", "north"),
    ("u_llr128_lo", "fakeram7_64x256", "MY", "south"),
    ("u_llr256_hi", "fakeram7_64x256", "R0", "north"),
    ("u_llr128_hi", "fakeram7_64x256", "R0", "south"),
    ("u_table", "fakeram_256x64", "R0", "north"),
    ("u_psum", "fakeregfile_64x64", "R0", "south"),
]

PIN_SIDES = [
    (r"llr_in_", "west"),
    (r"dci_out_", "east"),
    (r"ring_", "north"),
    (r"scan_", "north"),
    (r"core_clk$", "south"),
    (r"core_rst_n$", "south"),
]

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def load(path):
    if not os.path.isfile(path):
        sys.exit(f"floorplan_check: cannot read {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def is_standard_cell(master):
    return master.getType() == "CORE"


def utilization(block):
    core = block.getCoreArea()
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
               for inst in block.getInsts()
               if inst.getMaster().isBlock() or is_standard_cell(inst.getMaster()))
    return 100.0 * used / (core.dx() * core.dy())


def find_macros(block):
    found = {}
    for pattern, master, _, _ in MACROS:
        matches = [inst for inst in block.getInsts()
                   if inst.getMaster().isBlock() and inst.getMaster().getName() == master
                   and pattern in inst.getName()]
        if check(len(matches) == 1, f"macro {pattern} ({master}): {len(matches)} instances found"):
            found[pattern] = matches[0]
    return found


def check_macros(block, macros):
    core = block.getCoreArea()
    flush = 0.1 * block.getDbUnitsPerMicron()
    channel = PIN_CHANNEL * block.getDbUnitsPerMicron()
    for pattern, _, orientation, place in MACROS:
        inst = macros.get(pattern)
        if inst is None:
            continue
        box = inst.getBBox()
        check(inst.getOrient() == orientation, f"{pattern}: orientation {inst.getOrient()}, expected {orientation}")
        check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{pattern}: not fixed ({inst.getPlacementStatus()})")
        if "north" in place:
            check(core.yMax() - box.yMax() <= flush and box.yMax() <= core.yMax(), f"{pattern}: not flush with the north edge")
        if "south" in place:
            check(box.yMin() - core.yMin() <= flush and box.yMin() >= core.yMin(), f"{pattern}: not flush with the south edge")
        if "west" in place:
            check(box.xMin() - core.xMin() <= flush and box.xMin() >= core.xMin(), f"{pattern}: not flush with the west edge")

        # Pins are on the master's left edge, so MY puts them on the east side.
        if inst.getOrient() == "MY":
            lane = (box.xMax(), box.yMin(), box.xMax() + channel, box.yMax())
        else:
            lane = (box.xMin() - channel, box.yMin(), box.xMin(), box.yMax())
        for other in macros.values():
            if other is inst:
                continue
            other_box = other.getBBox()
            overlap = (min(lane[2], other_box.xMax()) > max(lane[0], other_box.xMin())
                       and min(lane[3], other_box.yMax()) > max(lane[1], other_box.yMin()))
            check(not overlap, f"{pattern}: {other.getName()} lies in its {PIN_CHANNEL:g} um pin channel")


def check_macro_legality(block, macros):
    die = block.getDieArea()
    grid = block.getTech().getManufacturingGrid()
    placed = list(macros.values())
    for index, inst in enumerate(placed):
        box = inst.getBBox()
        check(die.xMin() <= box.xMin() and box.xMax() <= die.xMax() and die.yMin() <= box.yMin() and box.yMax() <= die.yMax(),
              f"{inst.getName()}: outside the die")
        check(box.xMin() % grid == 0 and box.yMin() % grid == 0, f"{inst.getName()}: off the manufacturing grid")
        for other in placed[index + 1:]:
            other_box = other.getBBox()
            overlap = (min(box.xMax(), other_box.xMax()) > max(box.xMin(), other_box.xMin())
                       and min(box.yMax(), other_box.yMax()) > max(box.yMin(), other_box.yMin()))
            check(not overlap, f"{inst.getName()}: overlaps {other.getName()}")


def check_supply_pins(block):
    unconnected = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                net = iterm.getNet()
                if net is None or net.getSigType() not in ("POWER", "GROUND"):
                    unconnected.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    check(not unconnected, f"{len(unconnected)} supply pins on no supply net, first {unconnected[:3]}")


def overlaps_keep_out(box, other, margin):
    return (other.xMax() > box.xMin() - margin and other.xMin() < box.xMax() + margin
            and other.yMax() > box.yMin() - margin and other.yMin() < box.yMax() + margin)


def check_keep_out(block, macros):
    margin = KEEP_OUT * block.getDbUnitsPerMicron()
    rows = block.getRows()
    row_bottoms = {row.getBBox().yMin() for row in rows}
    cells = [inst for inst in block.getInsts() if is_standard_cell(inst.getMaster())]
    # Cells are held to the keep-out only once they are legalized on the rows.
    legal = all(cell.getBBox().yMin() in row_bottoms for cell in cells)
    for pattern, inst in macros.items():
        box = inst.getBBox()
        near_rows = sum(1 for row in rows if overlaps_keep_out(box, row.getBBox(), margin - 1))
        check(near_rows == 0, f"{pattern}: {near_rows} rows within its {KEEP_OUT:g} um keep-out")
        if legal:
            intruders = sum(1 for cell in cells if overlaps_keep_out(box, cell.getBBox(), margin))
            check(intruders == 0, f"{pattern}: {intruders} cells within its {KEEP_OUT:g} um keep-out")


def pin_side(block, bterm):
    die = block.getDieArea()
    pins = bterm.getBPins()
    if not pins:
        return None, None
    box = pins[0].getBBox()
    distances = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    return min(distances, key=distances.get), box


def check_pins(block):
    die = block.getDieArea()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        expected = next((side for pattern, side in PIN_SIDES if re.match(pattern, name)), None)
        if not check(expected is not None, f"port {name}: no edge in the port table"):
            continue
        side, box = pin_side(block, bterm)
        if not check(side is not None, f"port {name}: not placed"):
            continue
        check(side == expected, f"port {name}: on the {side} edge, expected {expected}")
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                layer = shape.getTechLayer().getName()
                check(layer in ("M4", "M5", "M6", "M7"), f"port {name}: pin on {layer}, outside the signal layers")
        if name == "core_clk":
            middle = (die.xMin() + die.xMax()) / 2
            check(abs((box.xMin() + box.xMax()) / 2 - middle) <= 0.05 * die.dx(),
                  "port core_clk: not in the middle of the south edge")


def driven_loads(net, seen):
    """Follows a net through buffers and lockup latches to the scan inputs and ports it reaches."""
    found = []
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            found.append(("port", bterm.getName()))
    for iterm in net.getITerms():
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        pin = iterm.getMTerm().getName()
        if master.startswith("SDFH") and pin == "SI":
            found.append(("flop", inst))
        elif (master.startswith("BUF") and pin == "A") or (master.startswith("DLL") and pin == "D"):
            output = inst.findITerm("Y" if master.startswith("BUF") else "Q").getNet()
            if output is not None and output.getName() not in seen:
                seen.add(output.getName())
                found.extend(driven_loads(output, seen))
    return found


def check_scan(block):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    plain = [inst.getName() for inst in block.getInsts()
             if re.match(r"DFFH?[QL]", inst.getMaster().getName())]
    # The reset synchronizers stay out of the chains, and nothing else may.
    synchronizers = [name for name in plain if re.match(r"u_(core|ring)_reset[./]stage[12]_n", name)]
    others = [name for name in plain if name not in synchronizers]
    check(flops, "no scan flops")
    check(len(synchronizers) == 4, f"{len(synchronizers)} reset synchronizer flops outside the chains, 4 expected")
    check(not others, f"{len(others)} flops without scan, such as {others[:3]}")

    scan_enable = block.findBTerm("scan_en")
    if check(scan_enable is not None, "port scan_en missing"):
        enabled = set()
        pending = [scan_enable.getNet()]
        visited = set()
        while pending:
            net = pending.pop()
            if net is None or net.getName() in visited:
                continue
            visited.add(net.getName())
            for iterm in net.getITerms():
                inst = iterm.getInst()
                master = inst.getMaster().getName()
                if master.startswith("SDFH") and iterm.getMTerm().getName() == "SE":
                    enabled.add(inst.getName())
                elif master.startswith(("BUF", "HB")) and iterm.getMTerm().getName() == "A":
                    pending.append(inst.findITerm("Y").getNet())
        missing = len(flops) - len(enabled)
        check(missing == 0, f"{missing} scan flops with SE not on scan_en")

    lengths = []
    chained = set()
    for chain in range(CHAIN_COUNT):
        port_in = block.findBTerm(f"scan_in[{chain}]")
        port_out = block.findBTerm(f"scan_out[{chain}]")
        if not check(port_in is not None and port_out is not None, f"chain {chain}: scan ports missing"):
            continue
        net = port_in.getNet()
        length = 0
        ended = False
        seen = set()
        while net is not None and length <= len(flops):
            loads = driven_loads(net, seen)
            following = [load for kind, load in loads if kind == "flop" and load.getName() not in chained]
            if following:
                flop = following[0]
                chained.add(flop.getName())
                length += 1
                net = flop.findITerm("QN").getNet()
                continue
            ended = ("port", f"scan_out[{chain}]") in loads
            break
        check(ended, f"chain {chain}: does not reach scan_out[{chain}] after {length} flops")
        if ended and length:
            check("stage1" not in flop.getName(), f"chain {chain}: ends on synchronizer stage {flop.getName()}")
        lengths.append(length)
    if lengths:
        check(max(lengths) - min(lengths) <= 1, f"chains unbalanced: {min(lengths)} to {max(lengths)} flops")
    check(len(chained) == len(flops), f"{len(flops) - len(chained)} scan flops in no chain")
    return lengths


def flow_setting(text, name):
    match = re.search(rf"^export\s+{name}\s*\??=\s*(.*)$", text, re.MULTILINE)
    return match.group(1).strip() if match else None


def check_settings(flow_dir):
    config_path = os.path.join(flow_dir, "config.mk")
    grid_path = os.path.join(flow_dir, "scripts", "pdn.tcl")
    for path in (config_path, grid_path):
        if not os.path.isfile(path):
            sys.exit(f"floorplan_check: cannot read {path}")
    config = open(config_path).read()
    grid = open(grid_path).read()
    check(flow_setting(config, "MIN_ROUTING_LAYER") == "M2", "MIN_ROUTING_LAYER is not M2")
    check(flow_setting(config, "MAX_ROUTING_LAYER") == "M7", "MAX_ROUTING_LAYER is not M7")
    check(re.search(r"define_pdn_grid .*-pins M9", grid), "power grid pins are not on M9")
    for layer in ("M8", "M9"):
        check(re.search(rf"add_pdn_stripe .*-layer {layer}\b", grid), f"no power straps on {layer}")

    outline_path = os.path.join(flow_dir, "outline.mk")
    if check(os.path.isfile(outline_path), "flow/outline.mk missing: the outline is not fixed"):
        core = flow_setting(open(outline_path).read(), "CORE_AREA")
        left, bottom, right, top = (float(value) for value in core.split())
        aspect = (right - left) / (top - bottom)
        check(abs(aspect - ASPECT) <= 0.01, f"outline {right - left:.2f} x {top - bottom:.2f} um is {aspect:.3f}:1")


def check_supply_layers(block):
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        layers = {box.getTechLayer().getName()
                  for wire in net.getSWires() for box in wire.getWires() if box.getTechLayer() is not None}
        check({"M8", "M9"} <= layers, f"supply {net.getName()}: no straps on M8 and M9")
        pin_layers = {shape.getTechLayer().getName()
                      for bterm in net.getBTerms() for pin in bterm.getBPins() for shape in pin.getBoxes()}
        check(pin_layers == {"M9"}, f"supply {net.getName()}: pins on {sorted(pin_layers)}, expected M9")


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    flow_dir = sys.argv[3] if len(sys.argv) == 4 else os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow")

    floorplan = load(sys.argv[1])
    floorplan_utilization = utilization(floorplan)
    check(abs(floorplan_utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"floorplan utilization {floorplan_utilization:.2f} %, target {UTILIZATION:g} +-{UTILIZATION_TOLERANCE:g} %")

    placed = load(sys.argv[2])
    macros = find_macros(placed)
    check_macros(placed, macros)
    check_macro_legality(placed, macros)
    check_supply_pins(placed)
    check_keep_out(placed, macros)
    check_pins(placed)
    lengths = check_scan(placed)
    check_supply_layers(placed)
    check_settings(flow_dir)

    core = placed.getCoreArea()
    print(f"core {microns(placed, core.dx()):.2f} x {microns(placed, core.dy()):.2f} um, "
          f"utilization {floorplan_utilization:.2f} % at the floorplan, {utilization(placed):.2f} % placed")
    if lengths:
        print(f"{len(lengths)} scan chains of {min(lengths)} to {max(lengths)} flops")
    for failure in failures:
        print(f"FAIL {failure}")
    print("floorplan check: " + ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


main()
