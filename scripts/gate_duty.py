#!/usr/bin/env python3
"""Clock gate duty"""

import re
import sys

ENTRY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def fail(message):
    print(f"gate_duty: FAIL {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: gate_duty.py ACTIVITY.tcl OUT.rst")
    activity_file, out_file = sys.argv[1:]

    # Read the gate outputs and the clock
    try:
        lines = open(activity_file).read().splitlines()
    except OSError as error:
        fail(f"{activity_file}: {error.strerror}")
    clock = None
    gates = {}
    for number, line in enumerate(lines, 1):
        match = ENTRY.match(line)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        try:
            density = float(match.group(2))
        except ValueError:
            fail(f"line {number} has no density: {line}")
        if name == "clk":
            clock = density
        elif name.endswith(".u_cell.GCLK"):
            gates[name[: -len(".u_cell.GCLK")]] = density
    if not clock:
        fail(f"{activity_file} gives no activity for clk")
    if not gates:
        fail(f"{activity_file} gives no clock gate output")

    # Write the duty of each gate: its rising edges over the clock's
    print(f"gate_duty: {len(gates)} gates, clock at {clock:.4g} transitions a second")
    rows = [("Gate", "Duty (%)")]
    for name in sorted(gates):
        duty = 100.0 * gates[name] / clock
        if duty > 100.01:
            fail(f"{name} switches faster than the clock ({duty:.2f}%)")
        rows.append((f"``{name}``", f"{duty:.2f}"))
    width = [max(len(row[i]) for row in rows) for i in range(2)]
    rule = "  ".join("=" * w for w in width)
    with open(out_file, "w") as out:
        out.write(rule + "\n")
        out.write("  ".join(rows[0][i].ljust(width[i]) for i in range(2)).rstrip() + "\n")
        out.write(rule + "\n")
        for row in rows[1:]:
            out.write("  ".join(row[i].ljust(width[i]) for i in range(2)).rstrip() + "\n")
        out.write(rule + "\n")
    print(f"gate_duty: wrote {out_file}")


if __name__ == "__main__":
    main()
