# Changed registers and their input cones for a metal-only ECO

import json
import os
import random
import re
import sys

from eco_netlist import WIDTH, Netlist, python_function, read_liberty, register_name

MASK = (1 << WIDTH) - 1


def fail(message):
    print(f"eco_cones: FAIL {message}")
    sys.exit(1)


class Simulation:
    """Values of every net of a netlist under given boundary values."""

    def __init__(self, netlist, cells, boundary):
        self.netlist = netlist
        self.cells = cells
        self.boundary = boundary
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in netlist.instances.items():
            library = cells.get(cell)
            for pin, net in pins.items():
                if pin in library["outputs"] or pin.split("[")[0] in library["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for left, right in netlist.assigns:
            self.driver[left] = ("=", right)
            self.loads.setdefault(right, []).append(("=", left))
        self.values = {}

    def kind(self, net):
        """boundary, logic or undriven, by the net's driver."""
        if net.startswith("1'b") or net in self.netlist.inputs:
            return "boundary"
        if net not in self.driver:
            return "undriven"
        name, pin = self.driver[net]
        if name == "=":
            return "logic"
        cell = self.cells[self.netlist.instances[name][0]]
        if cell["sequential"] or cell["outputs"].get(pin) is None:
            return "boundary"
        return "logic"

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            kind = self.kind(current)
            if kind != "logic":
                self.values[current] = self.boundary(self.netlist, current, self.driver.get(current))
                stack.pop()
                continue
            name, pin = self.driver[current]
            if name == "=":
                inputs = {"A": pin}
                function = "A"
            else:
                cell_name, pins = self.netlist.instances[name]
                cell = self.cells[cell_name]
                function = cell["outputs"][pin]
                inputs = {input_pin: pins.get(input_pin, "1'b0") for input_pin in cell["inputs"]}
            missing = [input_net for input_net in inputs.values() if input_net not in self.values]
            if missing:
                stack.extend(missing)
                continue
            scope = {input_pin: self.values[input_net] for input_pin, input_net in inputs.items()}
            scope["ZERO"] = 0
            scope["ONE"] = MASK
            self.values[current] = eval(python_function(function), {}, scope) & MASK
            stack.pop()
        return self.values[net]


def boundary_value(seeds):
    """Random values keyed by what a boundary net stands for, shared by both netlists."""

    def value(netlist, net, driver):
        if net.startswith("1'b"):
            return MASK if net == "1'b1" else 0
        if driver is None:
            key = "port " + net if net in netlist.inputs else None
            if key is None:
                return 0
        else:
            name, pin = driver
            if pin in ("Q", "Q_N"):
                key = "register " + register_name(name)
                inverted = pin == "Q_N"
            else:
                key = f"output {name} {pin}"
                inverted = False
            if key not in seeds:
                seeds[key] = random.getrandbits(WIDTH)
            return (~seeds[key] & MASK) if inverted else seeds[key]
        if key not in seeds:
            seeds[key] = random.getrandbits(WIDTH)
        return seeds[key]

    return value


def trivial(value):
    ones = bin(value).count("1")
    return ones < WIDTH // 50 or ones > WIDTH - WIDTH // 50


def boundary_key(netlist, net, driver):
    """What a boundary net stands for, as boundary_value keys it."""
    if net.startswith("1'b"):
        return None
    if driver is None:
        return "port " + net if net in netlist.inputs else None
    name, pin = driver
    if pin in ("Q", "Q_N"):
        return "register " + register_name(name)
    return f"output {name} {pin}"


def support(simulation, net):
    """Boundary keys that a net's logic depends on."""
    keys = set()
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if simulation.kind(current) != "logic":
            key = boundary_key(simulation.netlist, current, simulation.driver.get(current))
            if key is not None:
                keys.add(key)
            continue
        name, pin = simulation.driver[current]
        if name == "=":
            stack.append(pin)
            continue
        cell_name, pins = simulation.netlist.instances[name]
        stack.extend(pins.get(input_pin, "1'b0") for input_pin in simulation.cells[cell_name]["inputs"])
    return keys


SUPPORT_LIMIT = 16


def same_function(target_check, target_net, base_check, base_net, inverted):
    """Whether two nets agree on every value of their joint support.

    Random signatures only suggest a match: a condition that needs many
    register bits at once may never occur in WIDTH vectors. Supports wider
    than SUPPORT_LIMIT are not enumerated and count as different."""
    keys = sorted(support(target_check, target_net) | support(base_check, base_net))
    if len(keys) > SUPPORT_LIMIT:
        return False
    total = 1 << len(keys)
    for start in range(0, total, WIDTH):
        patterns = {}
        for index, key in enumerate(keys):
            pattern = 0
            for vector in range(WIDTH):
                if ((start + vector) % total) >> index & 1:
                    pattern |= 1 << vector
            patterns[key] = pattern
        value = boundary_value(patterns)
        for check in (target_check, base_check):
            check.boundary = value
            check.values = {}
        target_value = target_check.value(target_net)
        base_value = base_check.value(base_net)
        if inverted:
            base_value = ~base_value & MASK
        if target_value != base_value:
            return False
    return True


# Usage: eco_cones.py BASE.v TARGET.v OUT_DIR LIBERTY...
#
# BASE.v is the routed netlist that the ECO starts from and TARGET.v the
# resynthesized RTL. Both are simulated on the same random values of their
# registers, macro outputs and inputs, matched by register name. A register
# or macro input pin whose value differs from the base's is a changed point.
# Its cone is traced back in the target until a net that some base net, or
# its complement, equals, so that the patch reuses all the base logic that
# it can. A match of random values is taken only when every value of the
# two nets' joint inputs confirms it. Writes cones.v (the cones as logic
# over their leaves) and cones.json (points, leaves and taps).
def main():
    if len(sys.argv) < 5:
        fail("usage: eco_cones.py BASE.v TARGET.v OUT_DIR LIBERTY...")
    base_path, target_path, out_dir = sys.argv[1:4]
    cells = read_liberty(sys.argv[4:])
    random.seed(1)
    print(f"eco_cones: reading {base_path} and {target_path}")
    base = Netlist(base_path)
    target = Netlist(target_path)
    for netlist in (base, target):
        for cell_name, _ in netlist.instances.values():
            if cell_name not in cells:
                fail(f"no Liberty for cell {cell_name}")
    seeds = {}
    value = boundary_value(seeds)
    base_sim = Simulation(base, cells, value)
    target_sim = Simulation(target, cells, value)
    base_check = Simulation(base, cells, value)
    target_check = Simulation(target, cells, value)

    # Registers and macros of each netlist by their RTL name
    def state_elements(netlist):
        found = {}
        for name, (cell_name, pins) in netlist.instances.items():
            cell = cells[cell_name]
            if cell["sequential"] and "CLK" in pins and any(pin in pins for pin in ("Q", "Q_N")):
                found[register_name(name)] = name
            elif not cell_name.startswith("sg13g2_"):
                found[name] = name
        return found

    base_state = state_elements(base)
    target_state = state_elements(target)
    new_registers = sorted(name for name in target_state if name not in base_state)
    print(f"eco_cones: {len(target_state)} registers and macros in the target, "
          f"{len(new_registers)} new: {' '.join(new_registers)}")

    # Signatures of the base's nets, with their complements
    print("eco_cones: simulating the base")
    base_nets = {}
    for net in list(base_sim.driver) + base.inputs:
        if net.startswith("1'b"):
            continue
        signature = base_sim.value(net)
        if trivial(signature):
            continue
        base_nets.setdefault(signature, []).append((net, False))
        base_nets.setdefault(~signature & MASK, []).append((net, True))

    # Changed points: register and macro inputs that differ from the base's
    print("eco_cones: comparing register and macro inputs")
    points = []
    for rtl_name, instance in sorted(target_state.items()):
        cell_name, pins = target.instances[instance]
        cell = cells[cell_name]
        base_instance = base_state.get(rtl_name)
        for pin in sorted(pins):
            if pin in cell["outputs"] or pin.split("[")[0] in cell["outputs"]:
                continue
            net = pins[pin]
            if base_instance is None:
                if pin in ("CLK", "RESET_B"):
                    continue
                points.append({"instance": instance, "register": rtl_name, "pin": pin, "net": net,
                               "base_instance": None, "base_net": None})
                continue
            base_pins = base.instances[base_instance][1]
            if pin not in base_pins:
                continue
            if target_sim.value(net) != base_sim.value(base_pins[pin]):
                points.append({"instance": instance, "register": rtl_name, "pin": pin, "net": net,
                               "base_instance": base_instance, "base_net": base_pins[pin]})
    for port in target.outputs:
        if port.startswith("scan_out"):
            continue
        driver = target_sim.driver.get(port)
        if port in base.outputs and target_sim.value(port) != base_sim.value(port):
            points.append({"instance": None, "register": None, "pin": port, "net": port,
                           "base_instance": None, "base_net": port})
    for point in points:
        print(f"eco_cones: changed {point['register'] or 'port'} {point['pin']}")
    if not points:
        fail("the target does not differ from the base")

    # Trace each cone back to leaves: the base's registers and inputs, the
    # new registers, or a net whose values the base already carries
    cone_cells = {}
    leaves = {}
    stack = [point["net"] for point in points]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        kind = target_sim.kind(net)
        signature = target_sim.value(net)
        is_point = any(point["net"] == net for point in points)
        if kind == "boundary" or kind == "undriven":
            driver = target_sim.driver.get(net)
            leaves[net] = {"kind": "constant" if net.startswith("1'b") else "boundary",
                           "driver": list(driver) if driver else None}
            continue
        if not is_point and not trivial(signature) and signature in base_nets:
            confirmed = [(base_net, inverted) for base_net, inverted in base_nets[signature]
                         if same_function(target_check, net, base_check, base_net, inverted)]
            if confirmed:
                leaves[net] = {"kind": "match", "base": confirmed}
                continue
            print(f"eco_cones: {net} only matches {base_nets[signature][0][0]} on random values, tracing on")
        name, pin = target_sim.driver[net]
        if name == "=":
            cone_cells[net] = ("=", {"A": pin}, "A")
            stack.append(pin)
            continue
        cell_name, pins = target.instances[name]
        cell = cells[cell_name]
        inputs = {input_pin: pins.get(input_pin, "1'b0") for input_pin in cell["inputs"]}
        cone_cells[net] = (cell_name, inputs, cell["outputs"][pin])
        stack.extend(inputs.values())
    print(f"eco_cones: {len(cone_cells)} cone cells over {len(leaves)} leaves")

    # Choose how each leaf is reached in the base: a register's free output
    # pin first, so that the patch starts a new net, else a base net
    def base_register_pins(rtl_name):
        instance = base_state.get(rtl_name)
        if instance is None:
            return None, {}
        return instance, base.instances[instance][1]

    taps = {}
    for net, leaf in sorted(leaves.items()):
        if leaf["kind"] == "constant":
            taps[net] = {"kind": "constant", "value": 1 if net == "1'b1" else 0}
            continue
        if leaf["kind"] == "match":
            choices = sorted(leaf["base"], key=lambda choice: (choice[1], choice[0]))
            base_net, inverted = choices[0]
            taps[net] = {"kind": "net", "net": base_net, "inverted": inverted}
            continue
        driver = leaf["driver"]
        if driver is None:
            if net in base.inputs:
                taps[net] = {"kind": "net", "net": net, "inverted": False}
                continue
            fail(f"leaf {net} has no driver")
        name, pin = driver
        cell_name = target.instances[name][0]
        rtl_name = register_name(name) if cells[cell_name]["sequential"] else name
        if rtl_name in new_registers:
            taps[net] = {"kind": "new_register", "register": rtl_name, "pin": pin, "inverted": pin == "Q"}
            continue
        base_instance, base_pins = base_register_pins(rtl_name)
        if base_instance is None:
            fail(f"leaf {net} from {name} {pin} has no counterpart in the base")
        other = {"Q": "Q_N", "Q_N": "Q"}.get(pin)
        if other and other not in base_pins:
            taps[net] = {"kind": "free_pin", "instance": base_instance, "pin": other, "inverted": True}
        elif pin not in base_pins:
            taps[net] = {"kind": "free_pin", "instance": base_instance, "pin": pin, "inverted": False}
        else:
            taps[net] = {"kind": "net", "net": base_pins[pin], "inverted": False}
    for net, tap in taps.items():
        print(f"eco_cones: leaf {net}: {json.dumps(tap)}")

    # Write the cones as logic over their leaves, for mapping onto spares.
    # Leaves that one base pin or net provides share one input, which
    # carries that pin's or net's value.
    def wire_name(net):
        return "n_" + "".join(character if character.isalnum() else "_" for character in net)

    def source_key(tap):
        if tap["kind"] == "net":
            return ("net", tap["net"])
        if tap["kind"] == "free_pin":
            return ("pin", tap["instance"], tap["pin"])
        return ("register", tap["register"])

    sources = {}
    for net, tap in sorted(taps.items()):
        if tap["kind"] == "constant":
            continue
        key = source_key(tap)
        if key not in sources:
            sources[key] = f"source_{len(sources)}"
        tap["source"] = sources[key]

    os.makedirs(out_dir, exist_ok=True)
    lines = ["// Generated by scripts/eco_cones.py: the changed points' cones over their leaves", "",
             "module eco_cones ("]
    ports = [f"    input  logic {name}" for name in sources.values()]
    ports += [f"    output logic point_{index}" for index in range(len(points))]
    lines.append(",\n".join(ports))
    lines.append(");")
    lines.append("")
    for net, tap in sorted(taps.items()):
        if tap["kind"] == "constant":
            lines.append(f"    wire {wire_name(net)} = 1'b{tap['value']};")
        else:
            lines.append(f"    wire {wire_name(net)} = {'~' if tap['inverted'] else ''}{tap['source']};")
    for net, (cell_name, inputs, function) in sorted(cone_cells.items()):
        expression = python_function(function)
        for pin in sorted(inputs, key=len, reverse=True):
            expression = re.sub(rf"\b{pin}\b", wire_name(inputs[pin]), expression)
        expression = expression.replace("ZERO", "1'b0").replace("ONE", "1'b1")
        lines.append(f"    wire {wire_name(net)} = {expression};")
    for index, point in enumerate(points):
        lines.append(f"    assign point_{index} = {wire_name(point['net'])};")
    lines.append("")
    lines.append("endmodule")
    open(os.path.join(out_dir, "cones.v"), "w").write("\n".join(lines) + "\n")
    print(f"eco_cones: {len(sources)} sources in the base feed the cones")

    record = {"points": points, "new_registers": new_registers, "taps": taps,
              "sources": {name: list(key) for key, name in sources.items()},
              "cone_cells": len(cone_cells)}
    json.dump(record, open(os.path.join(out_dir, "cones.json"), "w"), indent=1)
    print(f"eco_cones: wrote {out_dir}/cones.v and cones.json")


if __name__ == "__main__":
    main()
