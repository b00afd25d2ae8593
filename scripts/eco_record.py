# Revision B ECO record against revision A

import json
import sys

from layout_db import area_um2, is_fill, is_hold_buffer, load


def cells(block):
    return {inst.getName(): inst for inst in block.getInsts() if not is_fill(inst)}


def slack(report_path):
    try:
        with open(report_path) as handle:
            return json.load(handle)["figures"]["setup_slack_ns"]
    except (OSError, KeyError, ValueError):
        return None


def main():
    a_def, b_def = sys.argv[1], sys.argv[2]
    a_report = sys.argv[3] if len(sys.argv) > 3 else ""
    b_report = sys.argv[4] if len(sys.argv) > 4 else ""
    print(f"ECO record: {b_def} against {a_def}")
    a_block = load(a_def)
    b_block = load(b_def)
    dbu = b_block.getDefUnits()
    a_cells = cells(a_block)
    b_cells = cells(b_block)
    added = [name for name in b_cells if name not in a_cells]
    removed = [name for name in a_cells if name not in b_cells]
    resized = [name for name in b_cells if name in a_cells
               and b_cells[name].getMaster().getName() != a_cells[name].getMaster().getName()]
    moved = [name for name in b_cells if name in a_cells and name not in resized
             and b_cells[name].getLocation() != a_cells[name].getLocation()]
    logic = [inst for inst in b_cells.values() if not inst.getMaster().isBlock()]
    total = sum(area_um2(inst, dbu) for inst in logic)
    hold_area = sum(area_um2(inst, dbu) for inst in logic if is_hold_buffer(inst))
    added_hold = sum(1 for name in added if is_hold_buffer(b_cells[name]))
    a_slack = slack(a_report)
    b_slack = slack(b_report)
    rows = [
        ("cells added", f"{len(added)} ({added_hold} hold buffers)", "at most 1,500"),
        ("cells removed", f"{len(removed)}", ""),
        ("cells resized", f"{len(resized)}", ""),
        ("cells moved", f"{len(moved)}", ""),
        ("resized or moved", f"{len(resized) + len(moved)}", "at most 300"),
        ("hold-buffer share of cell area", f"{100.0 * hold_area / total:.2f}%", "under 10%"),
        ("worst setup slack, A (ns)", "n/a" if a_slack is None else f"{a_slack:+.3f}", ""),
        ("worst setup slack, B (ns)", "n/a" if b_slack is None else f"{b_slack:+.3f}", "at least 0"),
    ]
    for label, value, bound in rows:
        print(f"{label:32s} {value:24s} {bound}")
    failed = len(added) > 1500 or len(resized) + len(moved) > 300 or hold_area >= 0.1 * total
    if b_slack is not None and b_slack < 0:
        failed = True
    if a_slack is None or b_slack is None:
        print("ECO RECORD FAIL: a sign-off report with the setup slack is missing")
        sys.exit(1)
    print("ECO RECORD FAIL" if failed else "ECO RECORD PASS")
    sys.exit(1 if failed else 0)


main()
