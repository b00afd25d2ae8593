# Traffic across the line-buffer stack
#
# Usage: openroad -exit -no_splash -python scripts/stack_traffic.py LAYOUT.def REPORT.rst [--strict] [--all-macros]
#
# Counts the connections (one driver pin to one load pin) that cannot be
# drawn as either L-shape without crossing a line-buffer bank, by kind,
# with their count and length, and on a routed layout the nets whose wires
# run over a bank. It also counts, layer by layer, the routing tracks that
# cross the stack's box from edge to edge past the banks' obstructions and
# the power grid. With --strict it fails if any connection crosses a bank.

import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_db  # noqa: E402

BANK_MASTER = "RM_IHPSG13_2P_256x32_c2_bm_bist"
REPAIR_PREFIXES = ("load_slew", "rebuffer", "split", "wire", "max_cap", "max_length", "eco_", "long_net")
CLOCK_PINS = {"CLK", "A_CLK", "B_CLK", "GATE"}
SHRINK_UM = 0.5
OVER_BANK_MIN_UM = 10.0
KINDS = (
    "scan",
    "reset tree",
    "scan-enable tree",
    "write path",
    "read address",
    "capture to lanes",
    "configuration",
    "clock",
    "other",
)


def centre(box):
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def crosses(box, segment):
    """Whether an axis-parallel segment ((x0, y0), (x1, y1)) enters a box's interior."""
    (x0, y0), (x1, y1) = segment
    xa, xb = sorted((x0, x1))
    ya, yb = sorted((y0, y1))
    x_min, y_min, x_max, y_max = box
    return xb > x_min and xa < x_max and yb > y_min and ya < y_max


def blocked(banks, a, b):
    """Whether both L-shapes from a to b cross some bank."""
    corner_1 = (b[0], a[1])
    corner_2 = (a[0], b[1])
    first = any(crosses(box, (a, corner_1)) or crosses(box, (corner_1, b)) for box in banks)
    second = any(crosses(box, (a, corner_2)) or crosses(box, (corner_2, b)) for box in banks)
    return first and second


def tree_kind(net, depth=0):
    """Follows a tree net down to its leaf pins: RESET_B or SCE."""
    if depth > 12:
        return None
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        pin = iterm.getMTerm().getName()
        if pin == "RESET_B":
            return "reset tree"
        if pin == "SCE":
            return "scan-enable tree"
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        if re.match(r"sg13g2_(buf|inv)_", inst.getMaster().getName()):
            for out in inst.getITerms():
                if out.isOutputSignal() and out.getNet() is not None:
                    found = tree_kind(out.getNet(), depth + 1)
                    if found:
                        return found
    return None


def is_repeater(inst):
    return re.match(r"sg13g2_(buf|inv)_", inst.getMaster().getName()) is not None


def source(net, depth=0):
    """The first driver upstream through repeaters: (name, instance or None)."""
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            inst = iterm.getInst()
            if is_repeater(inst) and depth < 30:
                input_net = inst.findITerm("A").getNet()
                if input_net is not None:
                    return source(input_net, depth + 1)
            return inst.getName(), inst
    for bterm in net.getBTerms():
        return bterm.getName(), None
    return "", None


def sinks(iterm, depth=0):
    """Load pins downstream through repeaters, as (instance name, master, pin)."""
    inst = iterm.getInst()
    if not is_repeater(inst) or depth > 30:
        return [(inst.getName(), inst.getMaster().getName(), iterm.getMTerm().getName())]
    found = []
    for out in inst.getITerms():
        if out.isOutputSignal() and out.getNet() is not None:
            net = out.getNet()
            for load in net.getITerms():
                if load.isInputSignal():
                    found += sinks(load, depth + 1)
                    if len(found) >= 4:
                        return found
            for bterm in net.getBTerms():
                found.append((bterm.getName(), "port", ""))
    return found


def pair_kind(net, load, tree, origin):
    """Kind of a connection by its first driver and its last loads past repeaters."""
    if tree:
        return tree
    if net.getSigType() == "CLOCK":
        return "clock"
    origin_name = origin[0]
    ends = [("port", "port", "")] if load is None else sinks(load)
    if load is None and ("scan_out" in net.getName() or origin_name.startswith("scan")):
        return "scan"
    for name, master, pin in ends:
        if pin in CLOCK_PINS:
            return "clock"
        if pin == "SCD" or name.startswith("scan_out"):
            return "scan"
        if pin == "RESET_B":
            return "reset tree"
        if pin == "SCE":
            return "scan-enable tree"
    for name, master, pin in ends:
        if master == BANK_MASTER and "line_buffer" in name:
            return "write path" if pin.startswith("A_") else "read address"
    if "captured" in origin_name:
        return "capture to lanes"
    if origin_name.startswith("u_config"):
        return "configuration"
    return "other"


def moved(transform, box):
    """A master's box placed by an instance's transform."""
    corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
    for point in corners:
        transform.apply(point)
    xs = [p.x() for p in corners]
    ys = [p.y() for p in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def layer_blockages(block, banks_insts, layer):
    """Obstructions, pins and power wires on one layer, in dbu boxes."""
    boxes = []
    for inst in banks_insts:
        transform = inst.getTransform()
        master = inst.getMaster()
        for obs in master.getObstructions():
            if obs.getTechLayer() is None or obs.getTechLayer().getName() != layer.getName():
                continue
            boxes.append(moved(transform, obs))
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                for geometry in mpin.getGeometry():
                    if geometry.getTechLayer() is None or geometry.getTechLayer().getName() != layer.getName():
                        continue
                    boxes.append(moved(transform, geometry))
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia():
                    continue
                if wire.getTechLayer().getName() != layer.getName():
                    continue
                boxes.append((wire.xMin(), wire.yMin(), wire.xMax(), wire.yMax()))
    return boxes


def free_tracks(block, layer, boxes, stack):
    """Tracks in the layer's direction that cross the stack's box past every blockage."""
    grid = block.findTrackGrid(layer)
    if grid is None:
        raise SystemExit(f"stack_traffic: no track grid on {layer.getName()}")
    half = layer.getWidth() // 2 + layer.getSpacing()
    x0, y0, x1, y1 = stack
    horizontal = layer.getDirection() == "HORIZONTAL"
    tracks = grid.getGridY() if horizontal else grid.getGridX()
    if horizontal:
        tracks = [t for t in tracks if y0 <= t <= y1]
        spans = sorted((b[1] - half, b[3] + half) for b in boxes if b[2] > x0 and b[0] < x1)
    else:
        tracks = [t for t in tracks if x0 <= t <= x1]
        spans = sorted((b[0] - half, b[2] + half) for b in boxes if b[3] > y0 and b[1] < y1)
    # merge the blocked spans, then count tracks outside them
    merged = []
    for low, high in spans:
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    free = 0
    index = 0
    for track in sorted(tracks):
        while index < len(merged) and merged[index][1] < track:
            index += 1
        if index < len(merged) and merged[index][0] <= track <= merged[index][1]:
            continue
        free += 1
    return ("west to east" if horizontal else "south to north"), len(tracks), free


def over_bank_length(net, banks):
    """Wire length (dbu) of a routed net that lies over bank interiors, by layer."""
    wire = net.getWire()
    lengths = {}
    if wire is None:
        return lengths
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while iterator.getNextPath(path):
        while iterator.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                continue
            for x_min, y_min, x_max, y_max in banks:
                dx = min(box.xMax(), x_max) - max(box.xMin(), x_min)
                dy = min(box.yMax(), y_max) - max(box.yMin(), y_min)
                if dx > 0 and dy > 0:
                    name = shape.layer.getName()
                    lengths[name] = lengths.get(name, 0) + max(dx, dy)
    return lengths


def main():
    args = [a for a in sys.argv[1:] if not a.startswith("--")]
    strict = "--strict" in sys.argv[1:]
    if len(args) != 2:
        raise SystemExit("usage: stack_traffic.py LAYOUT.def REPORT.rst [--strict] [--all-macros]")
    def_path, report_path = args
    block = layout_db.load(def_path)
    dbu = block.getDefUnits()
    shrink = int(SHRINK_UM * dbu)

    bank_insts = [i for i in block.getInsts()
                  if i.getMaster().getName() == BANK_MASTER and "line_buffer" in i.getName()]
    if len(bank_insts) != 8:
        raise SystemExit(f"stack_traffic: expected 8 line-buffer banks, found {len(bank_insts)}")
    banks = []
    for inst in bank_insts:
        box = inst.getBBox()
        banks.append((box.xMin() + shrink, box.yMin() + shrink, box.xMax() - shrink, box.yMax() - shrink))
    stack = (min(b[0] for b in banks) - shrink, min(b[1] for b in banks) - shrink,
             max(b[2] for b in banks) + shrink, max(b[3] for b in banks) + shrink)

    # With --all-macros a connection counts as crossing over any macro, as
    # the floorplan studies of revision E count them
    if "--all-macros" in sys.argv[1:]:
        for inst in block.getInsts():
            if inst.getMaster().isBlock() and inst not in bank_insts:
                box = inst.getBBox()
                banks.append((box.xMin() + shrink, box.yMin() + shrink, box.xMax() - shrink, box.yMax() - shrink))
        print(f"stack_traffic: connections counted across all {len(banks)} macros")

    routed = any(net.getWire() is not None for net in block.getNets() if not net.isSpecial())
    crossing = {kind: [] for kind in KINDS}      # (length um, net, driver, load)
    over = {kind: [] for kind in KINDS}          # (length um, net)
    over_layers = {}
    repair_pairs = set()
    other_modules = {}
    pairs = 0
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        driver = None
        driver_inst = None
        loads = []
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                driver = centre(iterm.getBBox())
                driver_inst = iterm.getInst()
            elif iterm.isInputSignal():
                loads.append((iterm, centre(iterm.getBBox())))
        for bterm in net.getBTerms():
            pins = bterm.getBPins()
            if len(pins) == 0:
                continue
            point = centre(pins[0].getBBox())
            if bterm.getIoType() == "INPUT":
                driver = point
            else:
                loads.append((None, point))
        if driver is None or not loads:
            continue
        tree = tree_kind(net) if net.getName().startswith("tree_") else None
        origin = source(net)
        repaired = driver_inst is not None and driver_inst.getName().startswith(REPAIR_PREFIXES)
        net_kinds = set()
        for load, point in loads:
            pairs += 1
            kind = pair_kind(net, load, tree, origin)
            net_kinds.add(kind)
            if blocked(banks, driver, point):
                if repaired or (load is not None and load.getInst().getName().startswith(REPAIR_PREFIXES)):
                    repair_pairs.add((net.getName(), id(load)))
                length = (abs(driver[0] - point[0]) + abs(driver[1] - point[1])) / dbu
                load_name = "port" if load is None else f"{load.getInst().getName()}/{load.getMTerm().getName()}"
                driver_name = "port" if driver_inst is None else driver_inst.getName()
                crossing[kind].append((length, net.getName(), driver_name, load_name))
                if kind == "other":
                    module = re.split(r"[.\\]", origin[0])[0] or "port"
                    other_modules[module] = other_modules.get(module, 0) + 1
        if routed:
            lengths = over_bank_length(net, banks)
            total = sum(lengths.values()) / dbu
            if total >= OVER_BANK_MIN_UM:
                kind = next(k for k in KINDS if k in net_kinds)
                over[kind].append((total, net.getName()))
                for name, value in lengths.items():
                    over_layers[name] = over_layers.get(name, 0) + value / dbu

    lines = []
    title = "Traffic across the line-buffer stack"
    lines += [title, "=" * len(title), "",
              f"Layout: ``{def_path}``. Stack box: ({stack[0] / dbu:.1f}, {stack[1] / dbu:.1f}) to "
              f"({stack[2] / dbu:.1f}, {stack[3] / dbu:.1f}) um, eight banks. "
              f"{pairs} driver-to-load connections read.", ""]
    lines += ["Connections that cross a bank", "-----------------------------", "",
              "A connection crosses when neither L-shape from its driver pin to its load pin "
              "clears the banks. Its kind comes from the first driver upstream and the last loads "
              "downstream past buffers and inverters.", "",
              ".. list-table::", "   :header-rows: 1", "",
              "   * - Kind", "     - Connections", "     - Nets", "     - Total length (um)",
              "     - Longest (um)"]
    longest = (0.0, "", "", "")
    for kind in KINDS:
        items = crossing[kind]
        nets = len({item[1] for item in items})
        total = sum(item[0] for item in items)
        top = max(items)[0] if items else 0.0
        if items and max(items)[0] > longest[0]:
            longest = max(items)
        lines += [f"   * - {kind}", f"     - {len(items)}", f"     - {nets}", f"     - {total:,.0f}",
                  f"     - {top:,.0f}"]
    all_items = sorted((item for kind in KINDS for item in crossing[kind]), reverse=True)
    lines += ["", "Other connections by the unit of their first driver: " +
              (", ".join(f"{name} {count}" for name, count in
                         sorted(other_modules.items(), key=lambda item: -item[1])) or "none") + "."]
    lines += ["", f"Of these, {len(repair_pairs)} connections start or end on a buffer that repair "
              "inserted (load_slew, rebuffer, split, wire and the like): a net that repair split.", ""]
    lines += [f"Longest unbuffered crossing: {longest[0]:,.0f} um, net ``{longest[1]}`` from "
              f"``{longest[2]}`` to ``{longest[3]}``." if all_items else
              "No connection crosses a bank.", ""]
    if all_items:
        lines += ["Ten longest::", ""]
        for length, net_name, driver_name, load_name in all_items[:10]:
            lines.append(f"    {length:8.1f} um  {net_name}  {driver_name} -> {load_name}")
        lines.append("")

    if routed:
        lines += ["Routed wires over the banks", "---------------------------", "",
                  f"Nets with at least {OVER_BANK_MIN_UM:.0f} um of wire over a bank, by the first kind of "
                  "their connections.", "",
                  ".. list-table::", "   :header-rows: 1", "",
                  "   * - Kind", "     - Nets", "     - Wire over banks (um)", "     - Most on one net (um)"]
        for kind in KINDS:
            items = over[kind]
            lines += [f"   * - {kind}", f"     - {len(items)}",
                      f"     - {sum(i[0] for i in items):,.0f}",
                      f"     - {max(items)[0] if items else 0:,.0f}"]
        lines += ["", "By layer: " + ", ".join(f"{name} {value:,.0f} um"
                                             for name, value in sorted(over_layers.items())), ""]
    else:
        lines += ["The layout has no routed wires; wires over the banks are not counted.", ""]

    lines += ["Tracks across the stack", "-----------------------", "",
              "Tracks on each layer's grid, in its own direction, that run from edge to edge of the "
              "stack's box clear of the banks' obstructions and pins and of the power grid, with half "
              "a wire width and the layer's spacing kept from each.", "",
              ".. list-table::", "   :header-rows: 1", "",
              "   * - Layer", "     - Direction", "     - Tracks in the box", "     - Free across it"]
    tech = block.getDataBase().getTech()
    for name in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"):
        layer = tech.findLayer(name)
        boxes = layer_blockages(block, bank_insts, layer)
        direction, count, free = free_tracks(block, layer, boxes, stack)
        lines += [f"   * - {name}", f"     - {direction}", f"     - {count}", f"     - {free}"]
    lines.append("")

    failures = []
    if strict:
        for kind in KINDS:
            if crossing[kind]:
                failures.append(f"{len(crossing[kind])} {kind} connections cross a bank")
    text = "\n".join(lines)
    with open(report_path, "w") as handle:
        handle.write(text)
    print(text)
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print("stack_traffic: done" + (", strict checks pass" if strict else ""))


main()
