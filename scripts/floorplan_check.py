# Floorplan and scan check of a placed layout

import os
import re
import sys

import numpy
import odb

UTILIZATION_TOLERANCE = 1.5
REGION_LIMIT = 60.0
HALO_UM = 4.0
CHAINS = 8

# Thresholds by revision: B, B1, C and C1 keep A's
THRESHOLDS = {
    "A": {"slot": None, "utilization": 52.0, "channel": (80.0, 100.0)},
    "D": {"slot": (2018.88, 1345.68), "utilization": 70.4, "channel": (39.90, 40.14)},
    "E": {"slot": (2018.88, 1345.68), "utilization": 68.2, "channel": (39.90, 40.14)},
}
SLOT_REVISIONS = ("D", "E")
E_MACROS = {
    "RM_IHPSG13_2P_256x32_c2_bm_bist": 10,
    "RM_IHPSG13_1P_512x32_c2_bm_bist": 1,
    "RM_IHPSG13_1P_512x64_c2_bm_bist": 1,
}
STREET_MAX_UM = 100.0
CHANNEL_END_UM = 60.0
ROWS_HELD_UM2 = 37.8
SAME_AS_A = ("B", "B1", "C", "C1")
PIXEL_END_UM = 8.0
POINT_REACH_UM = 30.0
SOUTH_REACH_UM = 60.0
LOWER_PIXEL_PINS = {f"pix_data[{bit}]" for bit in range(16)}
SIDES = {
    "left": ["pix_valid", "pix_sof", "pix_eol", "pix_data*"],
    "right": ["pt_valid", "pt_ready", "pt_data*"],
    "bottom": ["clk", "rst_n", "scan_en", "test_mode", "scan_in*", "scan_out*"],
}
SCAN_TWIN = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def note(message):
    print(f"ok   {message}")


def load(def_path, revision="A"):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    db = odb.dbDatabase.create()
    odb.read_lef(db, os.path.join(platform, "lef", "sg13g2_tech.lef"))
    odb.read_lef(db, os.path.join(platform, "lef", "sg13g2_stdcell.lef"))
    for name in ("RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist",
                 "RM_IHPSG13_1P_256x64_c2_bm_bist"):
        odb.read_lef(db, os.path.join(kit, "sg13g2_sram", "lef", name + ".lef"))
    if revision == "E":
        for name in ("RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"):
            odb.read_lef(db, os.path.join(kit, "sg13g2_sram", "lef", name + ".lef"))
    odb.read_def(db.getTech(), def_path)
    return db.getChip().getBlock()


def area_um2(box, dbu):
    box = rect(box)
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / dbu / dbu


def rect(box):
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlap_um2(a, b, dbu):
    width = min(a.xMax(), b.xMax()) - max(a.xMin(), b.xMin())
    height = min(a.yMax(), b.yMax()) - max(a.yMin(), b.yMin())
    if width <= 0 or height <= 0:
        return 0.0
    return width * height / dbu / dbu


def single_output(inst):
    outputs = [iterm for iterm in inst.getITerms()
               if iterm.isOutputSignal() and iterm.getNet() is not None]
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    if len(outputs) == 1 and len(inputs) == 1:
        return outputs[0]
    return None


def follow(net, scan_flops, seen):
    """Finds the next unseen scan flop whose SCD this net reaches through
    buffers, inverters and delay cells, with the inverters passed."""
    queue = [(net, 0)]
    visited = set()
    while queue:
        current, passed = queue.pop(0)
        if current.getName() in visited:
            continue
        visited.add(current.getName())
        for iterm in current.getITerms():
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if pin == "SCD" and inst.getName() in scan_flops and inst.getName() not in seen:
                return inst, passed
            if iterm.isInputSignal():
                output = single_output(inst)
                if output is not None:
                    inverting = inst.getMaster().getName().startswith("sg13g2_inv")
                    queue.append((output.getNet(), passed + (1 if inverting else 0)))
    return None


def ports_reached(net):
    names = []
    queue = [net]
    visited = set()
    while queue:
        current = queue.pop(0)
        if current.getName() in visited:
            continue
        visited.add(current.getName())
        names += [bterm.getName() for bterm in current.getBTerms()]
        for iterm in current.getITerms():
            if iterm.isInputSignal():
                output = single_output(iterm.getInst())
                if output is not None:
                    queue.append(output.getNet())
    return names


def arguments():
    args = sys.argv[1:]
    revision = "A"
    if "--revision" in args:
        index = args.index("--revision")
        if index + 1 >= len(args):
            raise SystemExit("floorplan_check: --revision needs a revision name")
        revision = args[index + 1]
        del args[index:index + 2]
    if revision not in THRESHOLDS and revision not in SAME_AS_A:
        raise SystemExit(f"floorplan_check: no thresholds for revision {revision}")
    if not args:
        raise SystemExit("usage: floorplan_check.py LAYOUT.def [floorplan|placed] [--revision D|E]")
    return args[0], args[1] if len(args) > 1 else "placed", revision


def edge_span(bterm, along_x):
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        return None
    if along_x:
        return min(box.xMin() for box in boxes), max(box.xMax() for box in boxes)
    return min(box.yMin() for box in boxes), max(box.yMax() for box in boxes)


def check_window(block, names, window, along_x, label, dbu):
    low, high = window
    if not names:
        fail(f"no pins for the {label} window")
        return
    inside = 0
    for name in sorted(names):
        bterm = block.findBTerm(name)
        span = edge_span(bterm, along_x) if bterm is not None else None
        if span is None:
            fail(f"pin {name} is not placed")
        elif span[0] < low or span[1] > high:
            fail(f"pin {name} at {span[0] / dbu:.2f} to {span[1] / dbu:.2f} um lies outside the {label} window "
                 f"{low / dbu:.2f} to {high / dbu:.2f} um")
        else:
            inside += 1
    if inside == len(names):
        note(f"{inside} pins inside the {label} window {low / dbu:.2f} to {high / dbu:.2f} um")


class RowMap:
    """Sites of the placement rows less hard blockages, the open rows apart
    from the line-buffer fences."""

    def __init__(self, block):
        core = block.getCoreArea()
        rows = list(block.getRows())
        site = rows[0].getSite()
        self.width = site.getWidth()
        self.height = site.getHeight()
        self.x0 = core.xMin()
        self.y0 = core.yMin()
        lines = (core.yMax() - self.y0) // self.height + 1
        columns = (core.xMax() - self.x0) // self.width + 1
        sites = numpy.zeros((lines, columns), dtype=bool)
        for row in rows:
            box = row.getBBox()
            line = int(round((box.yMin() - self.y0) / self.height))
            first = int(round((box.xMin() - self.x0) / self.width))
            last = int(round((box.xMax() - self.x0) / self.width))
            sites[line, first:last] = True
        for blockage in block.getBlockages():
            # A soft or partial blockage limits placement, and its rows stay
            if blockage.isSoft() or 0.0 < blockage.getMaxDensity() < 100.0:
                continue
            box = blockage.getBBox()
            sites[self.touched(box)] = False
        fenced = numpy.zeros_like(sites)
        for region in block.getRegions():
            if region.getName().startswith("line_buffer_channel_"):
                for box in region.getBoundaries():
                    fenced[self.touched(box)] = True
        self.open = sites & ~fenced
        self.fenced = sites & fenced

    def touched(self, box):
        lines = slice(max(0, (box.yMin() - self.y0) // self.height),
                      max(0, -(-(box.yMax() - self.y0) // self.height)))
        columns = slice(max(0, (box.xMin() - self.x0) // self.width),
                        max(0, -(-(box.xMax() - self.x0) // self.width)))
        return lines, columns

    def area_um2(self, mask, x0, y0, x1, y1, dbu):
        """Area of the sites of mask whose centres lie in the rectangle."""
        first_line = max(0, int(numpy.ceil((y0 - self.y0) / self.height - 0.5)))
        last_line = int(numpy.floor((y1 - self.y0) / self.height - 0.5))
        first_column = max(0, int(numpy.ceil((x0 - self.x0) / self.width - 0.5)))
        last_column = int(numpy.floor((x1 - self.x0) / self.width - 0.5))
        if last_line < first_line or last_column < first_column:
            return 0.0
        count = int(mask[first_line:last_line + 1, first_column:last_column + 1].sum())
        return count * self.width * self.height / dbu / dbu


def facing_pair(lower, upper):
    """Whether two macros stand as a facing pair around a channel."""
    low = lower.getBBox()
    high = upper.getBBox()
    return (lower.getOrient() == "MX" and upper.getOrient() == "R0"
            and lower.getMaster().getName() == upper.getMaster().getName()
            and abs(low.xMin() - high.xMin()) <= 1000 and low.yMax() < high.yMin())


def streets(macros, core, dbu):
    """Gaps up to STREET_MAX_UM wide between two macros, or between a macro
    and the core edge, other than a facing pair's channel, with nothing
    between. Each is (label, axis, clear width, rectangle) with the
    rectangle the part that can hold rows, between the halos."""
    halo = int(HALO_UM * dbu)
    widest = int(STREET_MAX_UM * dbu)
    boxes = {inst.getName(): inst.getBBox() for inst in macros}
    names = {inst.getName(): inst for inst in macros}

    def clear(rect, skip):
        x0, y0, x1, y1 = rect
        for name, box in boxes.items():
            if name in skip:
                continue
            if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                return False
        return True

    found = []
    seen = set()
    for name, a in boxes.items():
        sides = []
        for other, b in boxes.items():
            if other == name:
                continue
            low, high = max(a.yMin(), b.yMin()), min(a.yMax(), b.yMax())
            if high > low and b.xMin() >= a.xMax():
                sides.append((other, "y", b.xMin() - a.xMax(), (a.xMax(), low, b.xMin(), high)))
            low, high = max(a.xMin(), b.xMin()), min(a.xMax(), b.xMax())
            if high > low and b.yMin() >= a.yMax():
                if facing_pair(names[name], names[other]):
                    continue
                sides.append((other, "x", b.yMin() - a.yMax(), (low, a.yMax(), high, b.yMin())))
        sides.append(("the west core edge", "y", a.xMin() - core.xMin(), (core.xMin(), a.yMin(), a.xMin(), a.yMax())))
        sides.append(("the east core edge", "y", core.xMax() - a.xMax(), (a.xMax(), a.yMin(), core.xMax(), a.yMax())))
        sides.append(("the south core edge", "x", a.yMin() - core.yMin(), (a.xMin(), core.yMin(), a.xMax(), a.yMin())))
        sides.append(("the north core edge", "x", core.yMax() - a.yMax(), (a.xMin(), a.yMax(), a.xMax(), core.yMax())))
        for other, axis, width, rect in sides:
            edge = other.startswith("the ")
            if width > widest or width <= (halo if edge else 2 * halo):
                continue
            if not clear(rect, {name, other}):
                continue
            key = (name, other) if edge else tuple(sorted((name, other)))
            if key in seen:
                continue
            seen.add(key)
            x0, y0, x1, y1 = rect
            if axis == "y":
                rows_rect = (x0 + halo if x0 != core.xMin() else x0, y0, x1 - halo if x1 != core.xMax() else x1, y1)
            else:
                rows_rect = (x0, y0 + halo if y0 != core.yMin() else y0, x1, y1 - halo if y1 != core.yMax() else y1)
            found.append((f"{name} and {other}", axis, width, rows_rect))
    return found


def check_rows(block, macros, cells, channels, lb_east, stage, dbu):
    """Revision E: streets open on one side only, the channels' east ends,
    and the regions and pockets over their own rows."""
    core = block.getCoreArea()
    rows = RowMap(block)
    held = ROWS_HELD_UM2

    placed = [inst for inst in cells if inst.isPlaced()]
    x0s = numpy.array([inst.getBBox().xMin() for inst in placed], dtype=float)
    y0s = numpy.array([inst.getBBox().yMin() for inst in placed], dtype=float)
    x1s = numpy.array([inst.getBBox().xMax() for inst in placed], dtype=float)
    y1s = numpy.array([inst.getBBox().yMax() for inst in placed], dtype=float)

    def used_um2(x0, y0, x1, y1):
        if not placed:
            return 0.0
        width = numpy.clip(numpy.minimum(x1s, x1) - numpy.maximum(x0s, x0), 0, None)
        height = numpy.clip(numpy.minimum(y1s, y1) - numpy.maximum(y0s, y0), 0, None)
        return float((width * height).sum()) / dbu / dbu

    def um(value):
        return value / dbu

    # Streets: rows in a gap must open to the core at both ends
    pockets = []
    for label, axis, width, (x0, y0, x1, y1) in streets(macros, core, dbu):
        area = rows.area_um2(rows.open, x0, y0, x1, y1, dbu)
        where = f"{um(x0):.2f} to {um(x1):.2f} x {um(y0):.2f} to {um(y1):.2f} um"
        if area < held:
            note(f"street between {label}, {um(width):.2f} um, holds no rows")
            continue
        depth = width
        if axis == "y":
            probes = [(x0, y0 - depth, x1, y0), (x0, y1, x1, y1 + depth)]
        else:
            probes = [(x0 - depth, y0, x0, y1), (x1, y0, x1 + depth, y1)]
        opened = 0
        for px0, py0, px1, py1 in probes:
            probe_area = um(px1 - px0) * um(py1 - py0)
            if rows.area_um2(rows.open, px0, py0, px1, py1, dbu) >= 0.5 * probe_area:
                opened += 1
        pockets.append((f"street between {label}", rows.open, (x0, y0, x1, y1)))
        if opened < 2:
            fail(f"street between {label}, {um(width):.2f} um wide at {where}, opens on "
                 f"{'one side' if opened else 'no side'} only and holds {area:.0f} um2 of rows")
        else:
            note(f"street between {label}, {um(width):.2f} um, opens at both ends")

    # Channel ends: each line-buffer channel opens east into rows
    reach = int(CHANNEL_END_UM * dbu)
    for index, (bottom, top) in enumerate(sorted(channels)):
        box = (lb_east, bottom, lb_east + reach, top)
        area = rows.area_um2(rows.open, *box, dbu)
        if area < 0.5 * um(reach) * um(top - bottom):
            fail(f"line-buffer channel {index} at {um(bottom):.2f} to {um(top):.2f} um has {area:.0f} um2 of rows "
                 f"in the {CHANNEL_END_UM:g} um past its east end, less than half")
        else:
            note(f"line-buffer channel {index} opens east ({area:.0f} um2 of rows past its end)")
        pockets.append((f"east end of line-buffer channel {index}", rows.open, box))
        pockets.append((f"line-buffer channel {index}", rows.fenced,
                        (core.xMin(), bottom, lb_east, top)))

    # Channels of the other facing pairs
    for lower in macros:
        for upper in macros:
            if facing_pair(lower, upper) and "line_buffer" not in lower.getName():
                low = lower.getBBox()
                high = upper.getBBox()
                if high.yMin() - low.yMax() <= STREET_MAX_UM * dbu:
                    pockets.append((f"channel of {lower.getName()} and {upper.getName()}", rows.open,
                                    (low.xMin(), low.yMax(), low.xMax(), high.yMin())))

    # Regions: the open area east of the column, split at the lower edge
    # of the macro on the north edge
    others = [inst for inst in macros if "line_buffer" not in inst.getName()]
    north = [inst for inst in others if core.yMax() - inst.getBBox().yMax() <= STREET_MAX_UM * dbu]
    split = min(inst.getBBox().yMin() for inst in north) if north else core.yMax()
    regions = [
        ("region east of the column, below the north edge's macro", rows.open, (lb_east, core.yMin(), core.xMax(), split)),
        ("region north band, east of the column", rows.open, (lb_east, split, core.xMax(), core.yMax())),
    ]

    for label, mask, (x0, y0, x1, y1) in regions + pockets:
        area = rows.area_um2(mask, x0, y0, x1, y1, dbu)
        if area < held:
            continue
        share = 100.0 * used_um2(x0, y0, x1, y1) / area
        if stage != "floorplan" and share > REGION_LIMIT:
            fail(f"{label}: {share:.1f}% of its {area:.0f} um2 of rows, limit {REGION_LIMIT}%")
        else:
            note(f"{label}: {share:.1f}% of its {area:.0f} um2 of rows")


def main():
    def_path, stage, revision = arguments()
    limits = THRESHOLDS["A" if revision in SAME_AS_A else revision]
    if revision in SLOT_REVISIONS:
        print(f"floorplan check of {def_path} ({stage}, revision {revision})")
    else:
        print(f"floorplan check of {def_path} ({stage})")
    block = load(def_path, revision)
    dbu = block.getDefUnits()
    die = block.getDieArea()
    core = block.getCoreArea()
    insts = list(block.getInsts())
    macros = [inst for inst in insts if inst.getMaster().isBlock()]
    cells = [inst for inst in insts
             if not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith("sg13g2_fill")]

    # Outline: 3:2 die
    die_w = (die.xMax() - die.xMin()) / dbu
    die_h = (die.yMax() - die.yMin()) / dbu
    ratio = die_w / die_h
    if abs(ratio - 1.5) > 0.005:
        fail(f"die {die_w:.2f} x {die_h:.2f} um is {ratio:.3f}:1, not 3:2")
    else:
        note(f"die {die_w:.2f} x {die_h:.2f} um, 3:2")
    if limits["slot"] is not None:
        slot_w, slot_h = limits["slot"]
        if round(die_w * dbu) != round(slot_w * dbu) or round(die_h * dbu) != round(slot_h * dbu):
            fail(f"die {die_w:.2f} x {die_h:.2f} um is not the slot of {slot_w:.2f} x {slot_h:.2f} um")
        else:
            note(f"die is the slot of {slot_w:.2f} x {slot_h:.2f} um")

    # Utilization: at the floorplan exactly the target, later at or above it
    cell_area = sum(area_um2(inst.getBBox(), dbu) for inst in cells)
    macro_area = sum(area_um2(inst.getBBox(), dbu) for inst in macros)
    utilization = 100.0 * (cell_area + macro_area) / area_um2(core, dbu)
    target = limits["utilization"]
    if stage == "floorplan" and abs(utilization - target) > UTILIZATION_TOLERANCE:
        fail(f"utilization {utilization:.1f}% at the floorplan, target {target}%")
    else:
        note(f"utilization {utilization:.1f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2)")

    # Macros: count, orientation, inside the core, pins facing a channel
    if revision == "E":
        kinds = {}
        for inst in macros:
            kinds[inst.getMaster().getName()] = kinds.get(inst.getMaster().getName(), 0) + 1
        if kinds != E_MACROS:
            fail(f"macros {kinds}, expected {E_MACROS}")
    elif len(macros) != 14:
        fail(f"{len(macros)} macros, expected 14")
    for inst in macros:
        orient = inst.getOrient()
        name = inst.getName()
        box = inst.getBBox()
        if orient not in ("R0", "MX"):
            fail(f"{name} is {orient}, only R0 and MX are allowed")
        if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
            fail(f"{name} lies outside the core")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            fail(f"{name} is {inst.getPlacementStatus()}, not fixed")
    note(f"{len(macros)} macros in R0 or MX inside the core")

    # Line buffer: each bank's pins face the other bank of its pair
    banks = sorted((inst for inst in macros if "line_buffer" in inst.getName()),
                   key=lambda inst: (inst.getBBox().xMin(), inst.getBBox().yMin()))
    channel_low, channel_high = limits["channel"]
    digits = 2 if revision in SLOT_REVISIONS else 1
    band = f"{channel_low:g} to {channel_high:g}"
    channels = []
    for lower, upper in zip(banks[0::2], banks[1::2]):
        if lower.getOrient() != "MX" or upper.getOrient() != "R0":
            fail(f"line-buffer pair {lower.getName()} / {upper.getName()} does not face its channel")
        channel = (upper.getBBox().yMin() - lower.getBBox().yMax()) / dbu
        channels.append((lower.getBBox().yMax(), upper.getBBox().yMin()))
        if not channel_low <= channel <= channel_high:
            fail(f"line-buffer channel of {channel:.{digits}f} um above {lower.getName()}, expected {band}")
    note(f"{len(banks)} line-buffer banks in facing pairs")
    widths = [(top - bottom) / dbu for bottom, top in sorted(channels)]
    if revision in SLOT_REVISIONS and all(channel_low <= width <= channel_high for width in widths):
        note("line-buffer channels of " + ", ".join(f"{width:.2f}" for width in widths) + f" um, within {band}")

    # Keep-outs: no cell within the halo of a macro
    halo = int(HALO_UM * dbu)
    intruders = 0
    for macro in macros:
        box = macro.getBBox()
        keep_out = odb.Rect(box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)
        for inst in cells:
            if inst.isPlaced() and overlap_um2(inst.getBBox(), keep_out, dbu) > 0.0:
                intruders += 1
    if intruders:
        fail(f"{intruders} cells inside the {HALO_UM} um keep-out of macros")
    else:
        note(f"no cell inside the {HALO_UM} um keep-out of macros")

    # Regions: line-buffer side, east side, north band
    lb_east = max(inst.getBBox().xMax() for inst in banks) if banks else core.xMin()
    lb_north = max(inst.getBBox().yMax() for inst in banks) if banks else core.yMin()
    regions = {
        "west, beside the line buffer": odb.Rect(core.xMin(), core.yMin(), lb_east, lb_north),
        "east, lanes and filter": odb.Rect(lb_east, core.yMin(), core.xMax(), lb_north),
        "north band": odb.Rect(core.xMin(), lb_north, core.xMax(), core.yMax()),
    }
    if revision == "D":
        # The column fills the core's height, so the north band is the row
        # table's band east of it
        tables = [inst for inst in macros if inst.getMaster().getName() == "RM_IHPSG13_1P_256x32_c2_bm_bist"]
        table_south = min(inst.getBBox().yMin() for inst in tables) if tables else core.yMax()
        regions = {
            "west, beside the line buffer": odb.Rect(core.xMin(), core.yMin(), lb_east, core.yMax()),
            "east, lanes and filter": odb.Rect(lb_east, core.yMin(), core.xMax(), table_south),
            "north band, row table and row setup": odb.Rect(lb_east, table_south, core.xMax(), core.yMax()),
        }
    if revision == "E":
        regions = {}
    for label, region in regions.items():
        free = area_um2(region, dbu) - sum(overlap_um2(macro.getBBox(), region, dbu) for macro in macros)
        used = sum(overlap_um2(inst.getBBox(), region, dbu) for inst in cells if inst.isPlaced())
        share = 100.0 * used / free if free > 0 else 0.0
        if stage != "floorplan" and share > REGION_LIMIT:
            fail(f"region {label}: {share:.1f}% of its free area, limit {REGION_LIMIT}%")
        else:
            note(f"region {label}: {share:.1f}% of its free area")

    if revision == "E":
        check_rows(block, macros, cells, channels, lb_east, stage, dbu)

    # Pin sides
    for side, patterns in SIDES.items():
        for bterm in block.getBTerms():
            name = bterm.getName()
            if not any(re.fullmatch(pattern.replace("[", r"\[").replace("]", r"\]").replace("*", ".*"), name)
                       for pattern in patterns):
                continue
            boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
            if not boxes:
                fail(f"pin {name} is not placed")
                continue
            box = boxes[0]
            where = {"left": box.xMin() == die.xMin(), "right": box.xMax() == die.xMax(),
                     "bottom": box.yMin() == die.yMin()}[side]
            if not where:
                fail(f"pin {name} is not on the {side} edge")
    note("pins checked against their edges")

    # Pin windows of revisions D and E
    if revision in SLOT_REVISIONS:
        end = int(round(PIXEL_END_UM * dbu))
        pixel = [bterm.getName() for bterm in block.getBTerms() if bterm.getName().startswith("pix_")]
        lower_names = [name for name in pixel if name in LOWER_PIXEL_PINS]
        upper_names = [name for name in pixel if name not in LOWER_PIXEL_PINS]
        if len(channels) == 4:
            ordered = sorted(channels)
            check_window(block, lower_names, (ordered[1][0] + end, ordered[1][1] - end), False,
                         "second channel's pixel", dbu)
            check_window(block, upper_names, (ordered[2][0] + end, ordered[2][1] - end), False,
                         "third channel's pixel", dbu)
        else:
            fail(f"{len(channels)} line-buffer channels, no pixel windows")

        fifo = sorted((inst for inst in macros if "out_fifo" in inst.getName()),
                      key=lambda inst: inst.getBBox().yMin())
        point = [bterm.getName() for bterm in block.getBTerms() if bterm.getName().startswith("pt_")]
        south = [bterm.getName() for bterm in block.getBTerms()
                 if re.fullmatch(r"clk|rst_n|scan_en|test_mode|scan_(in|out)\[\d+\]", bterm.getName())]
        if len(fifo) == 2:
            reach = int(round(POINT_REACH_UM * dbu))
            check_window(block, point, (fifo[0].getBBox().yMax() - reach, fifo[1].getBBox().yMin() + reach),
                         False, "FIFO channel's point-port", dbu)
            middle = (lb_east + min(inst.getBBox().xMin() for inst in fifo)) // 2
            reach = int(round(SOUTH_REACH_UM * dbu))
            check_window(block, south, (middle - reach, middle + reach), True, "south", dbu)
        else:
            fail(f"{len(fifo)} output FIFO macros, no point-port or south window")

    # Scan: no plain flop, eight chains from scan_in to scan_out
    plain = [inst.getName() for inst in cells if inst.getMaster().getName() in SCAN_TWIN]
    if plain:
        fail(f"{len(plain)} flops are not scan flops, first {plain[0]}")
    scan_flops = {inst.getName(): inst for inst in cells if inst.getMaster().getName().startswith("sg13g2_sdfrbp")}
    seen = set()
    lengths = []
    if stage != "floorplan":
        for chain in range(CHAINS):
            net = block.findBTerm(f"scan_in[{chain}]").getNet()
            length = 0
            inversions = 0
            while net is not None:
                found = follow(net, scan_flops, seen)
                if found is None:
                    break
                flop, passed = found
                inversions += passed
                seen.add(flop.getName())
                length += 1
                net = flop.findITerm("Q").getNet()
            ends = ports_reached(net) if net is not None else []
            if f"scan_out[{chain}]" not in ends:
                fail(f"chain {chain} does not end on scan_out[{chain}]")
            if inversions % 2:
                fail(f"chain {chain} inverts between its flops")
            lengths.append(length)
        missing = len(scan_flops) - len(seen)
        if missing:
            fail(f"{missing} scan flops are on no chain")
        if lengths and max(lengths) - min(lengths) > 4:
            fail(f"chain lengths {lengths} differ by more than 4")
        note(f"chains {lengths}, {len(seen)} of {len(scan_flops)} flops")

    # Routing layers: nothing on TopMetal2
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.getTechLayer() is not None and shape.getTechLayer().getName() == "TopMetal2":
                    fail(f"supply net {net.getName()} has wire on TopMetal2")
                    break
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getName() == "TopMetal2":
                    fail(f"pin {bterm.getName()} lies on TopMetal2")
    note("no supply wire or pin on TopMetal2")

    print(f"floorplan check: {len(failures)} failures")
    sys.exit(1 if failures else 0)


main()
