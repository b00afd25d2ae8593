# Scan-enable leaf check

import os
import sys

import odb

LEAF_SPAN_UM = 150.0
CHANNEL_REACH_UM = 6.0
SRAMS = (
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
)
REPEATER_PREFIXES = ("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate")


def load(def_path):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    db = odb.dbDatabase.create()
    odb.read_lef(db, os.path.join(platform, "lef", "sg13g2_tech.lef"))
    odb.read_lef(db, os.path.join(platform, "lef", "sg13g2_stdcell.lef"))
    for name in SRAMS:
        odb.read_lef(db, os.path.join(kit, "sg13g2_sram", "lef", name + ".lef"))
    odb.read_def(db.getTech(), def_path)
    return db.getChip().getBlock()


def arguments():
    if len(sys.argv) != 2:
        raise SystemExit("usage: scan_enable_leaves.py LAYOUT.def")
    return sys.argv[1]


def is_repeater(inst):
    return inst.getMaster().getName().startswith(REPEATER_PREFIXES)


def pin_point(iterm):
    box = iterm.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def net_outputs(inst):
    if inst is None:
        return []
    return [iterm for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]


def channel_boxes(block):
    boxes = []
    for region in sorted(block.getRegions(), key=lambda region: region.getName()):
        if not region.getName().startswith("line_buffer_channel_"):
            continue
        for box in region.getBoundaries():
            boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return boxes


def zone_of(boxes, point, reach):
    x, y = point
    for index, (x0, y0, x1, y1) in enumerate(boxes):
        if x0 <= x <= x1 and y0 - reach <= y <= y1 + reach:
            return f"channel {index}"
    return "open area"


def main():
    def_path = arguments()
    print(f"scan_enable_leaves: reading {def_path}")
    block = load(def_path)
    dbu = block.getDefUnits()
    port = block.findBTerm("scan_en")
    if port is None or port.getNet() is None:
        print("FAIL no scan_en port or net")
        sys.exit(1)
    boxes = channel_boxes(block)
    if not boxes:
        print("FAIL no line-buffer channel fences in the layout")
        sys.exit(1)
    reach = int(round(CHANNEL_REACH_UM * dbu))

    # Walk the tree from the port through its repeaters
    leaves = []
    repeaters = 0
    queue = [port.getNet()]
    seen = set()
    while queue:
        net = queue.pop(0)
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        sinks = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        others = [iterm for iterm in sinks if not is_repeater(iterm.getInst())]
        for iterm in sinks:
            inst = iterm.getInst()
            if is_repeater(inst):
                repeaters += 1
                outputs = [out for out in inst.getITerms() if out.isOutputSignal() and out.getNet() is not None]
                queue += [out.getNet() for out in outputs]
        if others:
            driver = next((iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()), None)
            leaves.append((driver, sinks))
    print(f"scan_enable_leaves: {repeaters} repeaters, {len(leaves)} nets with loads")
    if not leaves:
        print("FAIL scan_en reaches no load")
        sys.exit(1)

    # Span of each leaf with its loads, and their zones. The leaf itself
    # counts, so that a lone load far from its buffer is a long branch too.
    limit_dbu = LEAF_SPAN_UM * dbu
    over = []
    mixed = []
    spans = []
    for driver, sinks in leaves:
        points = [pin_point(iterm) for iterm in sinks]
        ends = points + [pin_point(iterm) for iterm in net_outputs(driver)]
        xs = [x for x, _ in ends]
        ys = [y for _, y in ends]
        span = max(max(xs) - min(xs), max(ys) - min(ys))
        spans.append(span / dbu)
        zones = sorted({zone_of(boxes, point, reach) for point in points})
        name = driver.getName() if driver is not None else "the port"
        if span > limit_dbu:
            over.append((span / dbu, name, len(sinks)))
        if len(zones) > 1:
            mixed.append((name, len(sinks), ", ".join(zones)))

    for span, name, count in sorted(over, reverse=True)[:10]:
        print(f"  over  {name}: {count} loads span {span:.1f} um")
    for name, count, zones in mixed[:10]:
        print(f"  mixed {name}: {count} loads in {zones}")
    bad = {name for _, name, _ in over} | {name for name, _, _ in mixed}
    spans.sort()
    print(f"scan_enable_leaves: {len(leaves)} leaves, spans {spans[0]:.1f} to {spans[-1]:.1f} um, "
          f"median {spans[len(spans) // 2]:.1f} um")
    print(f"scan_enable_leaves: {len(over)} leaves over {LEAF_SPAN_UM:g} um, {len(mixed)} mixing a channel "
          f"with other loads, {len(bad)} against the rule")
    if bad:
        print(f"FAIL {len(bad)} scan-enable leaves against the leaf rule")
        sys.exit(1)
    print("scan_enable_leaves: pass")


main()
