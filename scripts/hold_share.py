# Hold-buffer share of the cell area

import sys

from layout_db import area_um2, is_fill, is_hold_buffer, load

LIMIT_PCT = 10.0


def main():
    def_path = sys.argv[1]
    limit = float(sys.argv[2]) if len(sys.argv) > 2 else LIMIT_PCT
    print(f"hold share of {def_path}")
    block = load(def_path)
    dbu = block.getDefUnits()
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and not is_fill(inst)]
    total = sum(area_um2(inst, dbu) for inst in cells)
    hold = [inst for inst in cells if is_hold_buffer(inst)]
    hold_area = sum(area_um2(inst, dbu) for inst in hold)
    if total <= 0:
        print("FAIL no standard cells found")
        sys.exit(1)
    share = 100.0 * hold_area / total
    print(f"hold buffers {len(hold)}, {hold_area:.0f} um2 of {total:.0f} um2 of cells: {share:.2f}% (limit {limit}%)")
    if share >= limit:
        print("HOLD SHARE FAIL")
        sys.exit(1)
    print("HOLD SHARE PASS")


main()
