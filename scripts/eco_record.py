# Revision B ECO record against revision A

import json
import re
import sys
from collections import Counter

from layout_db import area_um2, is_fill, is_hold_buffer, load

ADDED_LIMIT = 1500
CHANGED_LIMIT = 300
HOLD_SHARE_LIMIT = 10.0
SLEW_PREFIX = "load_slew"
MODES = ("func", "shift")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
SETUP_ITEMS = ("setup", "output_setup")
HOLD_ITEMS = ("hold", "output_hold")

failures = []


def progress(message):
    print(f"eco_record: {message}", file=sys.stderr)


def fail(message):
    failures.append(message)
    print(f"eco_record: FAIL {message}", file=sys.stderr)


def cells(block):
    return {inst.getName(): inst for inst in block.getInsts() if not is_fill(inst)}


def prefix(name):
    return re.sub(r"[0-9_]+$", "", name)


def hold_share(block):
    """Hold buffers' share of the standard-cell area, fill left out."""
    dbu = block.getDefUnits()
    logic = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and not is_fill(inst)]
    total = sum(area_um2(inst, dbu) for inst in logic)
    hold = sum(area_um2(inst, dbu) for inst in logic if is_hold_buffer(inst))
    return 100.0 * hold / total


def macros(block):
    dbu = block.getDefUnits()
    return {inst.getName(): (inst.getMaster().getName(), inst.getLocation()[0] / dbu, inst.getLocation()[1] / dbu,
                             inst.getOrient(), inst.getPlacementStatus())
            for inst in block.getInsts() if inst.getMaster().isBlock()}


def describe(macro):
    master, x, y, orient, status = macro
    return f"{master} at ({x:.3f}, {y:.3f}) um, {orient}, {status}"


def pins(block):
    found = {}
    for bterm in block.getBTerms():
        shapes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shapes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                               bpin.getPlacementStatus()))
        found[bterm.getName()] = sorted(shapes)
    return found


def worst_slacks(path, label):
    """{(kind, mode, corner): ns} from the sign-off report's slack items,
    the worst of the register and port checks of each kind."""
    progress(f"reading {label}'s sign-off report {path}")
    try:
        with open(path) as handle:
            items = json.load(handle)["checks"]["slack"]["items"]
    except OSError as error:
        fail(f"{label}'s sign-off report {path} can't be read: {error.strerror}")
        return {}
    except (KeyError, TypeError, ValueError):
        fail(f"{label}'s sign-off report {path} has no slack items")
        return {}
    worst = {}
    for item in items:
        fields = item.get("name", "").split("/")
        if len(fields) != 3:
            continue
        check, mode, corner = fields
        kind = "setup" if check in SETUP_ITEMS else "hold" if check in HOLD_ITEMS else None
        if kind is None:
            continue
        match = re.match(r"\s*([-+]?[0-9.]+(?:[eE][-+]?[0-9]+)?) ns", item.get("text", ""))
        if not match:
            fail(f"{label}'s sign-off item {item.get('name')} gives no slack: {item.get('text')!r}")
            continue
        key = (kind, mode, corner)
        worst[key] = min(float(match.group(1)), worst.get(key, float("inf")))
    for mode in MODES:
        for corner in CORNERS:
            for kind in ("setup", "hold"):
                if (kind, mode, corner) not in worst:
                    fail(f"{label}'s sign-off report {path} lacks {kind} slack in {mode} mode at {corner}")
    return worst


def rst_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" if cell else "     -" for cell in row[1:])
    return "\n".join(lines)


def ns(value):
    return "n/a" if value is None else f"{value:+.3f}"


def main():
    if len(sys.argv) < 5:
        print("usage: eco_record.py A_DEF B_DEF A_REPORT B_REPORT [RECORD.rst]", file=sys.stderr)
        sys.exit(2)
    a_def, b_def, a_report, b_report = sys.argv[1:5]
    record_path = sys.argv[5] if len(sys.argv) > 5 else ""

    # Read both layouts
    progress(f"reading revision A {a_def}")
    a_block = load(a_def)
    progress(f"reading revision B {b_def}")
    b_block = load(b_def)
    a_cells = cells(a_block)
    b_cells = cells(b_block)

    # Compare the macros and the pins, which the ECO must leave as they are
    a_macros = macros(a_block)
    b_macros = macros(b_block)
    progress(f"comparing {len(a_macros)} macros")
    for name in sorted(a_macros.keys() | b_macros.keys()):
        if name not in b_macros:
            fail(f"macro {name} is missing from revision B")
        elif name not in a_macros:
            fail(f"macro {name} is new in revision B")
        elif a_macros[name] != b_macros[name]:
            fail(f"macro {name} is {describe(b_macros[name])} in revision B, {describe(a_macros[name])} in revision A")
    a_pins = pins(a_block)
    b_pins = pins(b_block)
    progress(f"comparing {len(a_pins)} pins")
    for name in sorted(a_pins.keys() | b_pins.keys()):
        if a_pins.get(name) != b_pins.get(name):
            fail(f"pin {name} differs: revision A {a_pins.get(name)}, revision B {b_pins.get(name)}")

    # Sort the cells that the ECO added, removed, resized and moved
    progress("comparing cells")
    added = [name for name in b_cells if name not in a_cells]
    removed = [name for name in a_cells if name not in b_cells]
    kept = [name for name in b_cells if name in a_cells and not b_cells[name].getMaster().isBlock()]
    resized = [name for name in kept
               if b_cells[name].getMaster().getName() != a_cells[name].getMaster().getName()]
    moved = [name for name in kept
             if b_cells[name].getLocation() != a_cells[name].getLocation()
             or b_cells[name].getOrient() != a_cells[name].getOrient()]
    both = set(resized) & set(moved)
    hold = [name for name in added if is_hold_buffer(b_cells[name])]
    slew = [name for name in added if name.startswith(SLEW_PREFIX)]
    other = Counter(prefix(name) for name in added if name not in hold and name not in slew)
    other_text = ", ".join(f"{count} {name}" for name, count in sorted(other.items()))
    changed = len(resized) + len(moved)
    a_share = hold_share(a_block)
    b_share = hold_share(b_block)

    # Read the slack of both revisions from their sign-off reports
    a_slack = worst_slacks(a_report, "revision A")
    b_slack = worst_slacks(b_report, "revision B")

    # Hold the figures to the ECO's bounds
    if len(added) > ADDED_LIMIT:
        fail(f"{len(added)} cells added, over {ADDED_LIMIT}")
    if changed > CHANGED_LIMIT:
        fail(f"{changed} cells resized or moved, over {CHANGED_LIMIT}")
    if b_share >= HOLD_SHARE_LIMIT:
        fail(f"hold buffers take {b_share:.2f}% of revision B's cell area, not under {HOLD_SHARE_LIMIT}%")
    for (kind, mode, corner), value in sorted(b_slack.items()):
        if value < 0:
            fail(f"revision B's worst {kind} slack in {mode} mode at {corner} is {value:+.3f} ns")

    # Write the record
    added_text = f"{len(added):,} ({len(hold)} hold buffers, {len(slew)} slew buffers"
    added_text += f", {other_text})" if other_text else ")"
    figures = rst_table(("Figure", "Revision B", "Bound"), [
        ("Cells added", added_text, f"{ADDED_LIMIT:,}"),
        ("Cells removed", f"{len(removed)}", ""),
        ("Cells resized", f"{len(resized)}", ""),
        ("Cells moved", f"{len(moved)} ({len(both)} of them also resized)", ""),
        ("Resized plus moved", f"{changed}", f"{CHANGED_LIMIT}"),
        ("Hold-buffer share of cell area", f"{b_share:.2f}% (revision A {a_share:.2f}%)",
         f"under {HOLD_SHARE_LIMIT:.0f}%"),
        ("Macros moved, turned or changed", f"{sum(1 for name in a_macros if a_macros[name] != b_macros.get(name))} "
         f"of {len(a_macros)}", "0"),
        ("Pins changed", f"{sum(1 for name in a_pins if a_pins[name] != b_pins.get(name))} of {len(a_pins)}", "0"),
    ])
    slack_rows = []
    for mode in MODES:
        for corner in CORNERS:
            slack_rows.append((mode, corner,
                               ns(a_slack.get(("setup", mode, corner))), ns(b_slack.get(("setup", mode, corner))),
                               ns(a_slack.get(("hold", mode, corner))), ns(b_slack.get(("hold", mode, corner)))))
    slack = rst_table(("Mode", "Corner", "Setup A (ns)", "Setup B (ns)", "Hold A (ns)", "Hold B (ns)"), slack_rows)
    text = (figures + "\n\nWorst slack from each revision's sign-off report, where each revision's hold slack is "
            "against its own hold margin:\n\n" + slack + "\n")
    if record_path:
        with open(record_path, "w") as handle:
            handle.write(text)
        progress(f"wrote {record_path}")
    else:
        print(text)

    if failures:
        print(f"ECO RECORD FAIL: {len(failures)} findings", file=sys.stderr)
        sys.exit(1)
    print("ECO RECORD PASS", file=sys.stderr)


main()
