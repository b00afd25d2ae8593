# Power, registers and macro use by unit

import argparse
import csv
import json
import math
import os
import re
import sys
from collections import defaultdict

UNITS = [
    ("line buffer", "u_fetch.u_line_buffer."),
    ("stream receiver", "u_stream_rx."),
    ("configuration", "u_config."),
    ("row setup and reciprocal", "u_row_setup."),
    ("fetch engine", "u_fetch.u_engine."),
    ("fetch engine", "u_fetch."),
    ("lane 0", "u_fetch.g_lane[0].u_lane."),
    ("lane 1", "u_fetch.g_lane[1].u_lane."),
    ("lane 2", "u_fetch.g_lane[2].u_lane."),
    ("lane 3", "u_fetch.g_lane[3].u_lane."),
    ("ridge filter", "u_ridge."),
    ("threshold", "u_threshold."),
    ("extraction", "u_extract."),
    ("output FIFO", "u_out_fifo."),
    ("reset synchronizers", "u_reset_sync_"),
]
UNIT_ORDER = list(dict.fromkeys(name for name, _ in UNITS))
EXTRA_UNITS = ["reset and scan-enable trees", "spare cells", "clock tree", "physical cells"]

MACRO_CELLS = re.compile(r"^RM_IHPSG13_")
FLOP_CELLS = re.compile(r"^sg13g2_s?dfrbp_")
PHYSICAL_CELLS = re.compile(r"^sg13g2_(fill|decap|antenna)")
ENTRY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def fail(message):
    print(f"power_units: FAIL {message}")
    sys.exit(1)


def need_file(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    return path


def tcl_unquote(text):
    return re.sub(r"\\(.)", r"\1", text)


# Read the activity file as the timing script does
def read_activity(path):
    activity = {}
    tail = None
    with open(need_file(path)) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if tail is not None:
                tail.append(line)
                continue
            if not line.strip():
                continue
            match = ENTRY.match(line)
            if match:
                try:
                    density, duty = float(match.group(2)), float(match.group(3))
                except ValueError:
                    fail(f"activity line {number} has no valid density and duty: {line}")
                activity[tcl_unquote(match.group(1))] = (density, duty)
            elif line.startswith("foreach "):
                tail = [line]
            else:
                fail(f"activity line {number} is not an entry: {line[:120]}")
    if tail is not None and sum(line.count("{") - line.count("}") for line in tail) != 0:
        fail("the closing block of the activity file is not balanced")
    if "clk" not in activity:
        fail(f"{path} gives no activity for clk")
    return activity


def read_power(path):
    power = {}
    with open(need_file(path)) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            values = []
            for key in ("internal_w", "switching_w", "leakage_w", "total_w"):
                try:
                    value = float(row[key])
                except (TypeError, ValueError):
                    fail(f"{path}: {key} of {row['instance']} is not a number ({row[key]})")
                if not math.isfinite(value):
                    fail(f"{path}: {key} of {row['instance']} is not a number ({row[key]})")
                values.append(value)
            power[row["instance"]] = (row["cell"], *values)
    if not power:
        fail(f"{path} holds no instances")
    return power


def read_rows(path):
    with open(need_file(path)) as stream:
        return list(csv.DictReader(stream, delimiter="\t"))


def hierarchy_unit(name):
    best = None
    for unit, prefix in UNITS:
        if name.startswith(prefix) and (best is None or len(prefix) > len(best[1])):
            best = (unit, prefix)
    return best[0] if best else None


# Give each instance a unit: the hierarchy where it has one, the clock
# tree, the buffer trees, spares and physical cells by name, and any other
# cell the unit that most of its loads belong to, else its driver's, else
# that of the buffer tree or the spare flop (on a scan chain) beside it
def assign_units(power, clock, nets):
    unit = {}
    for name, (cell, *_) in power.items():
        if PHYSICAL_CELLS.match(cell):
            unit[name] = "physical cells"
        elif name in clock and clock[name]["role"] != "sink":
            unit[name] = "clock tree"
        elif re.match(r"^tree_\d+_", name):
            unit[name] = "reset and scan-enable trees"
        elif name.startswith("spare_"):
            unit[name] = "spare cells"
        else:
            found = hierarchy_unit(name)
            if found:
                unit[name] = found

    loads_of = defaultdict(list)
    drivers_of = defaultdict(list)
    for net in nets:
        driver = net["driver"]
        loads = net["loads"].split() if net["loads"] else []
        if driver:
            loads_of[driver].extend(loads)
            for load in loads:
                drivers_of[load].append(driver)

    pending = [name for name in power if name not in unit]
    while pending:
        left = []
        for name in pending:
            votes = defaultdict(int)
            for load in loads_of.get(name, []):
                if load in unit and unit[load] not in EXTRA_UNITS:
                    votes[unit[load]] += 1
            if not votes:
                for driver in drivers_of.get(name, []):
                    if driver in unit and unit[driver] not in EXTRA_UNITS:
                        votes[unit[driver]] += 1
            if not votes:
                for neighbour in loads_of.get(name, []) + drivers_of.get(name, []):
                    if unit.get(neighbour) in ("reset and scan-enable trees", "spare cells"):
                        votes[unit[neighbour]] += 1
            if votes:
                unit[name] = max(sorted(votes), key=lambda key: votes[key])
            else:
                left.append(name)
        if len(left) == len(pending):
            shown = ", ".join(left[:5])
            fail(f"{len(left)} instances are left without a unit, such as {shown}")
        pending = left
    return unit


def mw(value):
    return f"{value * 1e3:.2f}"


def table(title, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(str(header[i]).ljust(widths[i]) for i in range(len(header))).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(row[i]).ljust(widths[i]) for i in range(len(header))).rstrip())
    lines += [rule, ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="power, registers and macro use by unit")
    parser.add_argument("flow", help="folder that the timing script wrote")
    parser.add_argument("activity", help="activity file")
    parser.add_argument("signoff", nargs="?", help="sign-off run's folder, whose figures are set beside the script's")
    args = parser.parse_args()

    print(f"power_units: reading {args.activity}")
    activity = read_activity(args.activity)
    clock_rate = activity["clk"][0] / 2.0
    print(f"power_units: {len(activity)} entries, clock {clock_rate / 1e6:.1f} MHz")

    flow = read_power(os.path.join(args.flow, "instances.tsv"))
    signoff = None
    if args.signoff:
        signoff = read_power(os.path.join(args.signoff, "power", "instances.tsv"))
        if set(flow) != set(signoff):
            fail(f"the flow's and sign-off's instance lists differ by {len(set(flow) ^ set(signoff))}")
        report = json.load(open(need_file(os.path.join(args.signoff, "report.json"))))
        figures = report["checks"]["power"]["figures"]
    print(f"power_units: {len(flow)} instances")

    # Without a sign-off run, registers are weighed by the script's own figures
    weight = signoff if signoff else flow

    clock = {row["instance"]: row for row in read_rows(os.path.join(args.flow, "clock.tsv"))}
    nets = read_rows(os.path.join(args.flow, "nets.tsv"))
    unit = assign_units(flow, clock, nets)
    print("power_units: every instance has a unit")

    # Group as sign-off does: macros, registers, cells that drive a clock, the rest
    def group(name, cell):
        if MACRO_CELLS.match(cell):
            return "macro"
        if FLOP_CELLS.match(cell):
            return "sequential"
        if name in clock and clock[name]["role"] in ("tree", "read_clock", "gate"):
            return "clock"
        return "combinational"

    groups = defaultdict(lambda: [0.0, 0.0])
    for name, (cell, *values) in flow.items():
        groups[group(name, cell)][0] += values[3]
        groups[group(name, cell)][1] += weight[name][4]
    rows = []
    for key in ("clock", "sequential", "macro", "combinational"):
        rows.append([key, mw(groups[key][0])]
                    + ([mw(groups[key][1]), f"{figures[key + '_power_mw']['value']:.2f}"] if signoff else []))
    flow_total = sum(value[4] for value in flow.values())
    rows.append(["total", mw(flow_total)]
                + ([mw(sum(value[4] for value in signoff.values())), f"{figures['power_mw']['value']:.2f}"] if signoff else []))
    text = [table("Power by group (mW)", ["group", "flow"] + (["sign-off instances", "sign-off report"] if signoff else []),
                  rows)]

    # Power by unit, cells and macros apart
    by_unit = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell, *values) in flow.items():
        entry = by_unit[unit[name]]
        entry[0] += 1
        column = 3 if MACRO_CELLS.match(cell) else 1
        entry[column] += values[3]
        entry[column + 1] += weight[name][4]
    rows = []
    for key in UNIT_ORDER + EXTRA_UNITS:
        count, cells_flow, cells_signoff, macros_flow, macros_signoff = by_unit[key]
        if signoff:
            rows.append([key, count, mw(cells_flow), mw(cells_signoff), mw(macros_flow), mw(macros_signoff),
                         mw(cells_flow + macros_flow), mw(cells_signoff + macros_signoff)])
        else:
            rows.append([key, count, mw(cells_flow), mw(macros_flow), mw(cells_flow + macros_flow)])
    if signoff:
        header = ["unit", "instances", "cells flow", "cells sign-off", "macros flow", "macros sign-off", "total flow",
                  "total sign-off"]
    else:
        header = ["unit", "instances", "cells flow", "macros flow", "total flow"]
    text.append(table("Power by unit (mW)", header, rows))

    # Clock tree by branch
    branches = defaultdict(lambda: [0, 0.0, 0.0])
    for name, row in clock.items():
        if row["role"] == "sink":
            continue
        key = "SRAM read-clock buffers" if row["role"] == "read_clock" else row["branch"]
        branches[key][0] += 1
        branches[key][1] += flow[name][4]
        branches[key][2] += weight[name][4]
    rows = [[key, *branches[key][:1], mw(branches[key][1])] + ([mw(branches[key][2])] if signoff else [])
            for key in ["root", "SRAM read-clock buffers"] + sorted(k for k in branches if k not in ("root", "SRAM read-clock buffers"))]
    text.append(table("Clock tree by branch (mW)", ["branch", "cells", "flow"] + (["sign-off"] if signoff else []), rows))

    # Leaf buffers: tree cells that drive a register or macro clock pin
    sinks_of = defaultdict(int)
    for net in nets:
        driver = net["driver"]
        if driver in clock and clock[driver]["role"] == "tree":
            sinks_of[driver] += sum(1 for load in (net["loads"].split() if net["loads"] else [])
                                    if clock.get(load, {}).get("role") == "sink")
    leaves = {name: count for name, count in sinks_of.items() if count}
    if leaves:
        text.append(table("Leaf buffers", ["leaves", "sinks", "sinks a leaf", "leaves of one sink"],
                          [[len(leaves), sum(leaves.values()), f"{sum(leaves.values()) / len(leaves):.2f}",
                            sum(1 for count in leaves.values() if count == 1)]]))

    # Registers: count, gate, and the share of cycles in which Q changes
    registers = defaultdict(lambda: {"count": 0, "gated": 0, "changes": 0.0, "gated_changes": 0.0,
                                     "free_power": 0.0, "gated_power": 0.0, "idle": 0})
    register_rows = []
    for name, (cell, *values) in flow.items():
        if not FLOP_CELLS.match(cell):
            continue
        branch = clock.get(name, {}).get("branch", "none")
        if name not in clock:
            fail(f"register {name} has no clock from the clk port")
        q = activity.get(name + ".Q")
        if q is None:
            fail(f"register {name} has no activity on Q")
        share = q[0] / clock_rate
        entry = registers[unit[name]]
        entry["count"] += 1
        entry["changes"] += share
        if share < 0.01:
            entry["idle"] += 1
        if branch != "root":
            entry["gated"] += 1
            entry["gated_changes"] += share
            entry["gated_power"] += weight[name][4]
        else:
            entry["free_power"] += weight[name][4]
        register_rows.append([name, unit[name], branch, f"{share:.4f}", f"{weight[name][4] * 1e6:.3f}"])
    rows = []
    for key in UNIT_ORDER + ["spare cells"]:
        entry = registers[key]
        if entry["count"] == 0:
            continue
        free = entry["count"] - entry["gated"]
        free_changes = entry["changes"] - entry["gated_changes"]
        rows.append([key, entry["count"], entry["gated"],
                     f"{100 * free_changes / free:.1f}" if free else "",
                     f"{100 * entry['gated_changes'] / entry['gated']:.1f}" if entry["gated"] else "",
                     entry["idle"], mw(entry["free_power"]), mw(entry["gated_power"])])
    text.append(table(f"Registers by unit (change share in % of cycles; {'sign-off' if signoff else 'flow'} power in mW)",
                      ["unit", "registers", "gated", "change ungated", "change gated", "under 1%",
                       "ungated power", "gated power"], rows))

    # Macros: enable duty gives the accesses per cycle, density the bursts
    rows = []
    for name, (cell, *values) in sorted(flow.items()):
        if not MACRO_CELLS.match(cell):
            continue
        two_port = "_2P_" in cell
        read_pin = "B_REN" if two_port else "A_REN"
        read = activity.get(f"{name}.{read_pin}", (0.0, 0.0))
        write = activity.get(f"{name}.A_WEN", (0.0, 0.0))
        bursts = read[0] / 2.0 / clock_rate
        rows.append([name.replace(".u_macro", ""), read_pin, f"{read[1]:.4f}", f"{bursts:.5f}", f"{write[1]:.4f}",
                     mw(weight[name][4])])
    text.append(table("Macros (reads and writes per cycle)",
                      ["macro", "read pin", "reads", "read bursts", "writes", f"{'sign-off' if signoff else 'flow'} mW"], rows))

    # Clock arrival at the registers by branch, from sign-off's timing
    if signoff:
        branch_of = {row[0]: row[2] for row in register_rows}
        rows = []
        arrivals = {}
        for corner in ("slow_1p08V_125C", "typ_1p20V_25C"):
            path = need_file(os.path.join(args.signoff, "timing", "func", corner, "sta.tsv"))
            by_branch = defaultdict(list)
            with open(path) as stream:
                for line in stream:
                    fields = line.rstrip("\n").split("\t")
                    if fields[0] != "sink":
                        continue
                    if len(fields) != 4 or not fields[2].endswith("/CLK"):
                        fail(f"{path}: sink row not understood: {line.strip()[:120]}")
                    register = fields[2][:-len("/CLK")]
                    if register not in branch_of:
                        fail(f"{path}: sink {register} is not a register of the layout")
                    by_branch[branch_of[register]].append(float(fields[3]))
            if sum(len(values) for values in by_branch.values()) != len(branch_of):
                fail(f"{path} gives {sum(len(values) for values in by_branch.values())} register arrivals "
                     f"for {len(branch_of)} registers")
            arrivals[corner] = by_branch
        for key in ["root"] + sorted(k for k in arrivals["slow_1p08V_125C"] if k != "root"):
            row = [key, len(arrivals["slow_1p08V_125C"][key])]
            for corner in ("slow_1p08V_125C", "typ_1p20V_25C"):
                values = arrivals[corner][key]
                row += [f"{min(values):.3f}", f"{sum(values) / len(values):.3f}", f"{max(values):.3f}"]
            rows.append(row)
        text.append(table("Clock arrival at the registers by branch (ns, sign-off, func)",
                          ["branch", "registers", "slow min", "slow mean", "slow max", "typ min", "typ mean",
                           "typ max"], rows))

    out = os.path.join(args.flow, "power_units.rst")
    with open(out, "w") as stream:
        stream.write("\n".join(text))
    with open(os.path.join(args.flow, "registers.tsv"), "w") as stream:
        stream.write(f"register\tunit\tbranch\tchange_share\t{'signoff' if signoff else 'flow'}_uw\n")
        for row in register_rows:
            stream.write("\t".join(row) + "\n")
    with open(os.path.join(args.flow, "units.tsv"), "w") as stream:
        stream.write("instance\tcell\tunit\tgroup\tflow_w" + ("\tsignoff_w\n" if signoff else "\n"))
        for name, (cell, *values) in flow.items():
            stream.write(f"{name}\t{cell}\t{unit[name]}\t{group(name, cell)}\t{values[3]}"
                         + (f"\t{signoff[name][4]}\n" if signoff else "\n"))
    print("\n".join(text))
    print(f"power_units: tables written to {out}")


main()
