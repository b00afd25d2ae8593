# Cells added by layout

import re
import sys

from layout_db import is_fill, load

# Instance name prefixes of the layout's own cells, checked in this order.
# The trees and SRAM-input buffers are the flow's own names, the rest are
# the repairs', the clock tree's, the port buffers' and the router's.
PREFIXES = (
    ("clkbuf_", "clock tree buffers"),
    ("clkload", "clock tree buffers"),
    ("capture_group_", "clock tree buffers"),
    ("read_clock_buf", "clock tree buffers"),
    ("port_clock_buf", "clock tree buffers"),
    ("scan_enable_", "scan-enable tree"),
    ("spare_", "spare cells"),
    ("channel_", "channel-end buffers"),
    ("input", "port buffers"),
    ("output", "port buffers"),
    ("macro_pin", "SRAM input buffers"),
    ("hold", "hold buffers"),
    ("load_slew", "slew repair buffers"),
    ("max_cap", "capacitance repair buffers"),
    ("max_length", "wire length repair buffers"),
    ("wire", "wire length repair buffers"),
    ("fanout", "fanout repair buffers"),
    ("rebuffer", "setup repair buffers"),
    ("split", "setup repair buffers"),
    ("remap", "setup repair logic"),
    ("clone", "setup repair logic"),
    ("ANTENNA", "antenna diodes"),
)
MACRO_TIE = re.compile(r"_u_macro_tie_sg13g2_tie")
CELL = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\(", re.M)
ORDER = (
    "clock tree buffers",
    "reset tree",
    "scan-enable tree",
    "spare cells",
    "channel-end buffers",
    "port buffers",
    "SRAM input buffers",
    "hold buffers",
    "slew repair buffers",
    "capacitance repair buffers",
    "wire length repair buffers",
    "fanout repair buffers",
    "setup repair buffers",
    "setup repair logic",
    "macro tie cells",
    "other tie cells",
    "antenna diodes",
    "unknown",
)


def plain(name):
    return name.lstrip("\\").replace("\\", "")


def read_netlist(path):
    """Returns {instance: master} of a flat Verilog netlist."""
    with open(path) as handle:
        text = handle.read()
    return {plain(name): master for master, name in CELL.findall(text)}


def master_area(master, dbu):
    return master.getWidth() * master.getHeight() / dbu / dbu


def is_scan_twin(before, after):
    return after.startswith("sg13g2_sd") and after.replace("sg13g2_sd", "sg13g2_d", 1) == before


def tree_root_port(inst):
    """Follows a tree buffer's input up to the first cell outside the tree
    and returns the port behind that cell's inputs, if any."""
    for _ in range(64):
        net = inst.findITerm("A").getNet()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        if not drivers:
            return ""
        inst = drivers[0].getInst()
        if not plain(inst.getName()).startswith("tree_"):
            for iterm in inst.getITerms():
                if iterm.isInputSignal() and iterm.getNet() and iterm.getNet().getBTerms():
                    return iterm.getNet().getBTerms()[0].getName()
            return ""
    return ""


def classify(inst):
    name = plain(inst.getName())
    master = inst.getMaster().getName()
    if name.startswith("tree_"):
        return "scan-enable tree" if tree_root_port(inst) == "scan_en" else "reset tree"
    if master.startswith("sg13g2_tie"):
        return "macro tie cells" if MACRO_TIE.search(name) else "other tie cells"
    for prefix, category in PREFIXES:
        if name.startswith(prefix):
            return category
    return "unknown"


def main():
    if len(sys.argv) != 3:
        print("usage: cell_breakdown.py SYNTH_NETLIST FINAL_DEF")
        sys.exit(2)
    netlist_path, def_path = sys.argv[1], sys.argv[2]

    # Read both views
    print(f"cell_breakdown: reading {netlist_path}")
    synthesized = read_netlist(netlist_path)
    if not synthesized:
        print("cell_breakdown: FAIL no cells in the netlist")
        sys.exit(1)
    print(f"cell_breakdown: reading {def_path}")
    block = load(def_path)
    dbu = block.getDefUnits()
    db = block.getDataBase()
    masters = {}
    for lib in db.getLibs():
        for master in lib.getMasters():
            masters[master.getName()] = master

    # Collect the channel fences' members
    channel_members = set()
    for group in block.getGroups():
        if group.getName().startswith("line_buffer_channel_"):
            channel_members.update(plain(inst.getName()) for inst in group.getInsts())

    # Sort every layout cell into kept, swapped, resized or added, and
    # count the repeaters that stand in the channel fences
    counts = {category: [0, 0.0, 0] for category in ORDER}
    unknown = []
    kept = [0, 0.0]
    swapped = [0, 0.0]
    upsized = [0, 0.0]
    downsized = [0, 0.0]
    moved_in = 0
    final_names = set()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or is_fill(inst) or master.getName().startswith(("sg13g2_decap", "sg13g2_tap")):
            continue
        name = plain(inst.getName())
        final_names.add(name)
        area = master_area(master, dbu)
        before = synthesized.get(name)
        if before is None:
            category = classify(inst)
            counts[category][0] += 1
            counts[category][1] += area
            if name in channel_members and re.match(r"sg13g2_(buf|inv)_", master.getName()):
                counts[category][2] += 1
            if category == "unknown":
                unknown.append(f"{name} {master.getName()}")
            continue
        if name in channel_members and re.match(r"sg13g2_(buf|inv)_", master.getName()):
            moved_in += 1
        delta = area - master_area(masters[before], dbu)
        if before == master.getName():
            kept[0] += 1
            kept[1] += area
        elif is_scan_twin(before, master.getName()):
            swapped[0] += 1
            swapped[1] += delta
        elif delta >= 0:
            upsized[0] += 1
            upsized[1] += delta
        else:
            downsized[0] += 1
            downsized[1] += delta

    # Count what layout removed
    removed = [0, 0.0]
    for name, before in synthesized.items():
        if before.startswith("RM_IHPSG13") or name in final_names:
            continue
        removed[0] += 1
        removed[1] -= master_area(masters[before], dbu)

    # Report
    synth_cells = sum(1 for master in synthesized.values() if not master.startswith("RM_IHPSG13"))
    synth_area = sum(master_area(masters[m], dbu) for m in synthesized.values() if not m.startswith("RM_IHPSG13"))
    print(f"{'category':36} {'cells':>7} {'area_um2':>10} {'in_channels':>11}")
    print(f"{'synthesized cells':36} {synth_cells:7d} {synth_area:10.0f}")
    added = [0, 0.0, 0]
    for category in ORDER:
        count, area, channel = counts[category]
        if count == 0 and category != "unknown":
            continue
        print(f"{'added: ' + category:36} {count:7d} {area:10.0f} {channel:11d}")
        added = [added[0] + count, added[1] + area, added[2] + channel]
    print(f"{'added in all':36} {added[0]:7d} {added[1]:10.0f} {added[2]:11d}")
    print(f"{'removed':36} {-removed[0]:7d} {removed[1]:10.0f}")
    print(f"{'swapped for scan twins (area change)':36} {swapped[0]:7d} {swapped[1]:10.0f}")
    print(f"{'sized up (area change)':36} {upsized[0]:7d} {upsized[1]:10.1f}")
    print(f"{'sized down (area change)':36} {downsized[0]:7d} {downsized[1]:10.1f}")
    print(f"{'kept as synthesized':36} {kept[0]:7d} {kept[1]:10.0f} {moved_in:11d}")
    final_cells = kept[0] + swapped[0] + upsized[0] + downsized[0] + added[0]
    final_area = synth_area + added[1] + removed[1] + swapped[1] + upsized[1] + downsized[1]
    print(f"{'layout cells without fill':36} {final_cells:7d} {final_area:10.0f} {added[2] + moved_in:11d}")
    if final_cells != synth_cells - removed[0] + added[0]:
        print("cell_breakdown: FAIL the counts do not add up")
        sys.exit(1)
    if unknown:
        print(f"cell_breakdown: FAIL {len(unknown)} added cells of no known kind, first {unknown[:5]}")
        sys.exit(1)
    print("cell_breakdown: done")


main()
