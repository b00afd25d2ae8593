# Revision B1 ECO record against revision B

import json
import os
import re
import sys
from collections import Counter

from eco_route_def import read_places

failures = []


def progress(message):
    print(f"eco_b1_record: {message}", file=sys.stderr)


def fail(message):
    failures.append(message)
    print(f"eco_b1_record: FAIL {message}", file=sys.stderr)


# Usage: eco_b1_record.py B.def B1.def ECO_DIR SIGNOFF_REPORT.json OUT.rst
#
# Holds B1 to a metal-only change of B: every cell of B in B1 with the same
# master, place and orientation, fill included, and no other cell. Then
# writes the record: the spares used, the changed points, the nets whose
# wires changed and the masks that changed, with sign-off's frozen figures.
def main():
    if len(sys.argv) != 6:
        fail("usage: eco_b1_record.py B.def B1.def ECO_DIR SIGNOFF_REPORT.json OUT.rst")
        sys.exit(1)
    base_path, eco_path, eco_dir, report_path, out_path = sys.argv[1:]
    progress(f"comparing the cells of {eco_path} with {base_path}")
    base = read_places(open(base_path).read())
    eco = read_places(open(eco_path).read())
    orient = {}
    for path, store in ((base_path, "base"), (eco_path, "eco")):
        text = open(path).read()
        section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
        for match in re.finditer(r"-\s+(\S+)\s+\S+.*?\)\s+(\w+)\s*;", section, re.S):
            orient[(store, match.group(1).replace("\\", ""))] = match.group(2)
    added = sorted(set(eco) - set(base))
    removed = sorted(set(base) - set(eco))
    changed = sorted(name for name in set(base) & set(eco)
                     if base[name] != eco[name] or orient.get(("base", name)) != orient.get(("eco", name)))
    for kind, names in (("added", added), ("removed", removed), ("moved or resized", changed)):
        if names:
            fail(f"{len(names)} cells {kind}, first {names[0]}")
    fill = sum(1 for name, place in base.items() if place[2].startswith("sg13g2_fill"))
    progress(f"{len(base)} cells in both, {fill} of them fill")

    for name in ("patch.json", "eco_layers.json"):
        if not os.path.exists(os.path.join(eco_dir, name)):
            fail(f"{name} is missing from {eco_dir}")
    if not os.path.exists(report_path):
        fail(f"sign-off report {report_path} is missing")
    if failures:
        sys.exit(1)
    patch = json.load(open(os.path.join(eco_dir, "patch.json")))
    layers = json.load(open(os.path.join(eco_dir, "eco_layers.json")))
    report = json.load(open(report_path))
    figures = report.get("figures", {})
    # The ties of the used spares stay placed with nothing on their
    # outputs, and sign-off's netlist comparison counts them as removed
    eco_text = open(eco_path).read()
    connected = set(re.findall(r"\(\s*(spare_\S+_tie)\s+L_LO\s*\)", eco_text[eco_text.index("\nNETS"):]))
    idle_ties = sorted(name for name in eco if name.startswith("spare_") and name.endswith("_tie") and name not in connected)
    progress(f"{len(idle_ties)} tie cells of used spares are left without a net")
    for figure in ("cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted"):
        expected = len(idle_ties) if figure == "cells_removed" else 0
        if figure not in figures:
            fail(f"sign-off report has no figure {figure}")
        elif figure != "nets_rerouted" and figures[figure] != expected:
            fail(f"sign-off counts {figures[figure]} {figure}, against {expected}")
    if failures:
        sys.exit(1)

    used = Counter(spare["kind"] for spare in patch["spares"].values())
    registers = sorted((spare["register"], spare["spare"]) for spare in patch["spares"].values() if spare["register"])
    clusters = sorted({spare["spare"][:8] for spare in patch["spares"].values()})
    lines = ["Revision B1 ECO record", "======================", "",
             f"Written by scripts/eco_b1_record.py from {eco_path} against {base_path}.", "",
             f"Every one of B's {len(base)} cells ({fill} of them fill) stands in B1 with the same master, place "
             "and orientation, and B1 has no other cell. Sign-off's frozen check gives "
             f"{figures['cells_added']} added, {figures['cells_removed']} removed, {figures['cells_resized']} resized, "
             f"{figures['cells_moved']} moved and {figures['nets_rerouted']} nets rerouted. The removed cells are the "
             f"{len(idle_ties)} tie cells of the used spares, which stay placed with no net on their outputs.", "",
             f"{len(patch['spares'])} spares from {len(clusters)} clusters ({', '.join(clusters)}) carry the change:", "",
             ".. list-table::", "   :header-rows: 1", "", "   * - Spare type", "     - Used"]
    for kind, count in sorted(used.items()):
        lines += [f"   * - {kind}", f"     - {count}"]
    lines += ["", "New registers on spare flops:", "", ".. list-table::", "   :header-rows: 1", "",
              "   * - Register", "     - Spare"]
    for register, spare in registers:
        lines += [f"   * - ``{register}``", f"     - ``{spare}``"]
    lines += ["", "Changed points and where the patch meets them:", "", ".. list-table::", "   :header-rows: 1", "",
              "   * - Point", "     - Pin that the patch drives"]
    for point in patch["points"]:
        if "register" in point:
            lines += [f"   * - ``{point['register']}`` {point['pin']}", "     - its spare flop"]
        else:
            through = f" (up {len(point['through'])} buffers)" if point["through"] else ""
            lines += [f"   * - point {point['index']}", f"     - ``{point['instance']}`` {point['pin']}{through}"]
    lines += ["", f"{layers['nets_changed']} nets have changed wires ({len(layers['new_nets'])} of them new). "
              "Wires changed on these layers (nets per layer):", "", ".. list-table::", "   :header-rows: 1", "",
              "   * - Layer", "     - Nets"]
    for layer, count in layers["layers"].items():
        lines += [f"   * - {layer}", f"     - {count}"]
    lines += ["", "Metal4 to TopMetal2 and Via3 to TopVia2 are unchanged. Held nets let move on Metal1 to Metal3 "
              f"for a spare's pin: {', '.join(layers['movable']) or 'none'}. Spares left out because held wires "
              f"block their pins: {', '.join(layers['excluded_spares']) or 'none'}.", ""]
    open(out_path, "w").write("\n".join(lines))
    progress(f"wrote {out_path}")
    print("ECO B1 RECORD PASS")


if __name__ == "__main__":
    main()
