# Pin activity from a gate-level simulation

import argparse
import math
import os
import re
import sys

TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\"])+')
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]")
TIME_UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


def fail(message):
    print(f"activity: FAIL {message}")
    sys.exit(1)


def need_file(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    return path


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# Read the SAIF file into nested lists
def read_saif(path):
    with open(need_file(path)) as stream:
        text = stream.read()
    stack = [[]]
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) == 1:
                fail(f"{path}: a closing parenthesis at character {match.start()} has no opening one")
            item = stack.pop()
            stack[-1].append(item)
        else:
            stack[-1].append(token)
    if len(stack) != 1:
        fail(f"{path} ends inside {len(stack) - 1} open groups, so it is cut short")
    if len(stack[0]) != 1 or not isinstance(stack[0][0], list) or stack[0][0][:1] != ["SAIFILE"]:
        fail(f"{path} is not one SAIFILE group")
    return stack[0][0]


def field(group, key):
    for item in group:
        if isinstance(item, list) and item[:1] == [key]:
            return item
    return None


def timescale_seconds(group, path):
    entry = field(group, "TIMESCALE")
    if entry is None:
        fail(f"{path} has no TIMESCALE")
    match = re.fullmatch(r"(\d+)\s*([a-z]+)", " ".join(entry[1:]))
    if not match or match.group(2) not in TIME_UNITS:
        fail(f"{path}: TIMESCALE {' '.join(entry[1:])} is not understood")
    return int(match.group(1)) * TIME_UNITS[match.group(2)]


# Find the instance of the scope, given as names split by dots or slashes
def find_scope(group, scope, path):
    wanted = [part for part in re.split(r"[./]", scope) if part]
    here = group
    for depth, part in enumerate(wanted):
        found = None
        for item in here:
            if isinstance(item, list) and item[:1] == ["INSTANCE"] and len(item) > 1 and unescape(item[1]) == part:
                found = item
                break
        if found is None:
            fail(f"{path} has no instance {'.'.join(wanted[:depth + 1])}")
        here = found
    return here


def read_nets(instance, duration, path):
    nets = {}
    for item in instance:
        if not (isinstance(item, list) and item[:1] == ["NET"]):
            continue
        for net in item[1:]:
            if not isinstance(net, list) or len(net) < 2:
                fail(f"{path}: a NET entry is malformed: {net}")
            values = {}
            for entry in net[1:]:
                if isinstance(entry, list) and len(entry) == 2:
                    try:
                        values[entry[0]] = int(entry[1])
                    except ValueError:
                        fail(f"{path}: {entry[0]} of {net[0]} is not a count ({entry[1]})")
            for key in ("T0", "T1", "TC"):
                if key not in values:
                    fail(f"{path}: net {unescape(net[0])} has no {key}")
            undefined = values.get("TX", 0) + values.get("TZ", 0) + values.get("TB", 0)
            total = values["T0"] + values["T1"] + undefined
            if total != duration:
                fail(f"{path}: the times of net {unescape(net[0])} add up to {total}, not the duration {duration}")
            nets[unescape(net[0])] = (values["TC"], values["T1"], undefined)
    if not nets:
        fail(f"{path}: the scope holds no nets")
    return nets


# Read the flat netlist: ports, bus ranges, instances and their connections
def read_netlist(path):
    with open(need_file(path)) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = VERILOG_TOKEN.findall(text)
    modules = [i for i, token in enumerate(tokens) if token == "module"]
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, not one flat module")

    position = modules[0] + 1
    top = tokens[position]
    while tokens[position] != ";":
        position += 1
    position += 1

    ranges = {}
    ports = []
    instances = []
    assigns = []
    while position < len(tokens) and tokens[position] != "endmodule":
        statement = []
        while tokens[position] != ";":
            statement.append(tokens[position])
            position += 1
            if position >= len(tokens):
                fail(f"{path} ends inside a statement")
        position += 1
        head = statement[0]
        if head in ("input", "output", "inout", "wire"):
            rest = statement[1:]
            bits = None
            if rest[:1] == ["["]:
                bits = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for name in rest:
                if name == ",":
                    continue
                name = plain(name)
                if bits:
                    ranges[name] = bits
                if head != "wire":
                    ports.append((name, head))
        elif head == "assign":
            assigns.append(statement)
        else:
            instances.append((head, plain(statement[1]), statement[2:]))
    if position >= len(tokens):
        fail(f"{path} has no endmodule")
    return top, ports, ranges, instances, assigns


def plain(name):
    if name.startswith("\\"):
        return name[1:]
    return name


def bus_bits(name, ranges):
    msb, lsb = ranges[name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


# Bits of a connection, most significant first
def expression_bits(tokens, ranges, where):
    if not tokens:
        return []
    if tokens[0] == "{":
        if tokens[-1] != "}":
            fail(f"{where}: the concatenation is not closed")
        bits = []
        part = []
        for token in tokens[1:-1] + [","]:
            if token == ",":
                bits += expression_bits(part, ranges, where)
                part = []
            else:
                part.append(token)
        return bits
    first = tokens[0]
    constant = re.fullmatch(r"(\d+)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_]+)", first)
    if constant:
        width = int(constant.group(1))
        value = int(constant.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[constant.group(2).lower()])
        return [("constant", (value >> bit) & 1) for bit in range(width - 1, -1, -1)]
    name = plain(first)
    if len(tokens) == 1:
        if name in ranges:
            return [("net", bit) for bit in bus_bits(name, ranges)]
        return [("net", name)]
    if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
        return [("net", f"{name}[{int(tokens[2])}]")]
    if len(tokens) == 6 and tokens[1] == "[" and tokens[3] == ":" and tokens[5] == "]":
        msb, lsb = int(tokens[2]), int(tokens[4])
        step = -1 if msb >= lsb else 1
        return [("net", f"{name}[{index}]") for index in range(msb, lsb + step, step)]
    fail(f"{where}: the connection {' '.join(tokens)} is not understood")


# Every connected cell pin, by the name that the layout database gives it
def cell_pins(instances, ranges):
    pins = []
    for cell, name, body in instances:
        if body[:1] != ["("] or body[-1:] != [")"]:
            fail(f"instance {name} of {cell} has no connection list")
        inner = body[1:-1]
        index = 0
        while index < len(inner):
            if inner[index] == ",":
                index += 1
                continue
            if inner[index] != "." or inner[index + 2] != "(":
                fail(f"instance {name} of {cell} is not connected by pin names")
            pin = inner[index + 1]
            depth = 0
            end = index + 2
            while True:
                if inner[end] == "(":
                    depth += 1
                elif inner[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            bits = expression_bits(inner[index + 3:end], ranges, f"{name}.{pin}")
            if len(bits) == 1:
                pins.append((f"{name}.{pin}", bits[0]))
            else:
                for offset, bit in enumerate(bits):
                    pins.append((f"{name}.{pin}[{len(bits) - 1 - offset}]", bit))
            index = end + 1
    return pins


def tcl_quote(name):
    return re.sub(r'([\\\[\]$"])', r"\\\1", name)


def main():
    parser = argparse.ArgumentParser(description="pin activity from a gate-level simulation")
    parser.add_argument("netlist", help="flat netlist that was simulated")
    parser.add_argument("saif", help="SAIF file of the simulation")
    parser.add_argument("out", help="activity file to write")
    parser.add_argument("--scope", required=True, help="instance of the netlist in the SAIF file, such as lmd_tb.dut")
    parser.add_argument("--clock", default="clk", help="clock port")
    parser.add_argument("--period-ns", type=float, required=True, help="clock period that the run must have had")
    args = parser.parse_args()

    print(f"activity: reading {args.netlist}")
    top, ports, ranges, instances, assigns = read_netlist(args.netlist)
    pins = cell_pins(instances, ranges)
    print(f"activity: {top} has {len(instances)} instances, {len(pins)} connected pins and {len(assigns)} assignments")

    print(f"activity: reading {args.saif}")
    saif = read_saif(args.saif)
    duration_entry = field(saif, "DURATION")
    if duration_entry is None:
        fail(f"{args.saif} has no DURATION")
    duration = int(duration_entry[1])
    seconds = duration * timescale_seconds(saif, args.saif)
    if seconds <= 0:
        fail(f"{args.saif} covers no time")
    nets = read_nets(find_scope(saif, args.scope, args.saif), duration, args.saif)
    print(f"activity: {len(nets)} nets over {seconds * 1e9:.3f} ns")

    # Check the clock rate
    if args.clock not in nets:
        fail(f"{args.saif} has no net {args.clock}")
    cycles = nets[args.clock][0] / 2.0
    period = seconds / cycles * 1e9 if cycles else math.inf
    if abs(period - args.period_ns) > 0.01 * args.period_ns:
        fail(f"{args.clock} ran at {period:.4f} ns a cycle, not {args.period_ns} ns")
    print(f"activity: {cycles:.0f} cycles of {period:.4f} ns")

    # Ports and cell pins
    entries = []
    missing = []
    unknown = 0
    port_names = []
    for name, _ in ports:
        port_names += bus_bits(name, ranges) if name in ranges else [name]
    for name in port_names:
        if name not in nets:
            missing.append(f"port {name}")
            continue
        entries.append((name, nets[name]))
    for pin, (kind, value) in pins:
        if kind == "constant":
            entries.append((pin, (0, duration if value else 0, 0)))
        elif value in nets:
            entries.append((pin, nets[value]))
        else:
            missing.append(f"{pin} on net {value}")
    if missing:
        shown = ", ".join(missing[:5])
        fail(f"{len(missing)} pins and ports have no activity in {args.saif}, such as {shown}")

    # A net that is unknown for part of the run keeps the duty of its known
    # part, and one unknown throughout is given 0.5, as a two-state run
    # would start it at a random value.
    always_unknown = 0
    with open(args.out, "w") as stream:
        for name, (toggles, high, undefined) in entries:
            known = duration - undefined
            if undefined:
                unknown += 1
            if known > 0:
                duty = high / known
            else:
                duty = 0.5
                always_unknown += 1
            stream.write(f'set "::so::activity({tcl_quote(name)})" {{{toggles / seconds:.6g} {duty:.6g}}}\n')
    print(f"activity: {len(entries)} pins and ports written to {args.out}")
    print(f"activity: {unknown} pins and ports unknown for part of the run, {always_unknown} of them throughout")


main()
