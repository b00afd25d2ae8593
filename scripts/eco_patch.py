# Spares for a metal-only ECO

import json
import math
import os
import re
import sys

from eco_netlist import Netlist, read_liberty, register_name
from eco_route_def import ECO_LAYERS, layers, net_name, read_places, split_nets, wiring

# Wire (um) that each spare drives within the slew limit: 960 um for
# sg13g2_buf_4, 680 um for sg13g2_buf_2 and 400 um for sg13g2_buf_1 (the
# plan, section Repair targets), less for the spares, whose wires keep to
# Metal1 to Metal3 and go round the held ones
REACH = {"buf": 800, "nand2": 500, "nor2": 500, "inv": 500, "aoi21": 500, "mux2": 500,
         "oai21": 250, "xor2": 250, "flop": 300, "delay": 150}

SPARE_TYPES = {
    "flop": "sg13g2_sdfrbp_1",
    "nand2": "sg13g2_nand2_2",
    "nor2": "sg13g2_nor2_2",
    "aoi21": "sg13g2_a21oi_2",
    "oai21": "sg13g2_o21ai_1",
    "xor2": "sg13g2_xor2_1",
    "mux2": "sg13g2_mux2_2",
    "inv": "sg13g2_inv_2",
    "buf": "sg13g2_buf_4",
    "delay": "sg13g2_dlygate4sd3_1",
}


def fail(message):
    print(f"eco_patch: FAIL {message}")
    sys.exit(1)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# Usage: eco_patch.py BASE.v BASE.def CONES_DIR OUT.tcl LIBERTY... -- MAPPED.v...
#
# Takes the cones that eco_cones.py found, mapped onto the spare cell types
# in one or more ways, and gives each mapped cell and each new register a
# spare of its type in the base layout, near the logic that it joins. The
# mapping with the least estimated wire is kept. Each changed point that the
# base reaches through a chain of buffers of one load each (hold and repair
# buffers) is taken to the chain's first input, so that the chain stays.
# Writes OUT.tcl, the edits for the layout stage, and a record beside it.
def main():
    if "--" not in sys.argv or len(sys.argv) < 7:
        fail("usage: eco_patch.py BASE.v BASE.def CONES_DIR OUT.tcl LIBERTY... -- MAPPED.v...")
    split = sys.argv.index("--")
    base_path, def_path, cones_dir, out_path = sys.argv[1:5]
    cells = read_liberty(sys.argv[5:split])
    mapped_paths = sys.argv[split + 1:]
    cones = json.load(open(os.path.join(cones_dir, "cones.json")))
    base = Netlist(base_path)
    places = read_places(open(def_path).read())
    print(f"eco_patch: {len(places)} placed cells in {def_path}")

    # Drivers and loads of the base's nets
    driver = {}
    loads = {}
    for name, (cell_name, pins) in base.instances.items():
        outputs = cells[cell_name]["outputs"]
        for pin, net in pins.items():
            if pin in outputs or pin.split("[")[0] in outputs:
                driver[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    for left, right in base.assigns:
        loads.setdefault(right, []).append(("=", left))

    # Free spares by type
    free = {kind: [] for kind in SPARE_TYPES}
    master_kind = {master: kind for kind, master in SPARE_TYPES.items()}
    for name, (x, y, master) in places.items():
        if name.startswith("spare_") and not name.endswith("_tie") and master in master_kind:
            free[master_kind[master]].append(name)
    excluded_path = os.path.join(os.path.dirname(out_path), "excluded.txt")
    excluded = set(open(excluded_path).read().split()) if os.path.exists(excluded_path) else set()
    for kind in free:
        free[kind] = sorted(name for name in free[kind] if name not in excluded)
    if excluded:
        print(f"eco_patch: {len(excluded)} spares left out as blocked: {' '.join(sorted(excluded))}")
    print("eco_patch: free spares " + ", ".join(f"{len(names)} {kind}" for kind, names in free.items()))

    # Base instances that the new registers' spares must match: a new
    # register's clock and reset come from the spare's own pins
    state = {register_name(name): name for name, (cell_name, pins) in base.instances.items()
             if cells[cell_name]["sequential"] and "CLK" in pins}

    # Layers of the base's wires, net by net
    _, entries, _ = split_nets(open(def_path).read())
    net_layers = {}
    for entry in entries:
        if entry.strip().startswith("-"):
            paths = wiring(entry)
            net_layers[net_name(entry)] = set().union(*[layers(path) for path in paths]) if paths else set()

    # Take each changed point up its chain of one-load buffers, as far as
    # the net that the point leaves lies on the ECO's layers alone: that
    # net loses its only load and its wires go
    def chain_start(instance, pin):
        steps = []
        best = (instance, pin, [])
        while True:
            net = base.instances[instance][1].get(pin)
            if net is None or net not in driver:
                break
            if net_layers.get(net.replace("\\", ""), {"none"}) <= ECO_LAYERS:
                best = (instance, pin, list(steps))
            source, source_pin = driver[net]
            cell = cells[base.instances[source][0]]
            if cell["outputs"].get(source_pin) != "A" or len(loads.get(net, [])) != 1:
                break
            if source.startswith("spare_"):
                break
            steps.append(source)
            instance, pin = source, "A"
        return best

    points = []
    for index, point in enumerate(cones["points"]):
        if point["base_instance"] is None and point["register"] in cones["new_registers"]:
            points.append({"index": index, "register": point["register"], "pin": point["pin"]})
            continue
        if point["base_instance"] is None:
            fail(f"changed output port {point['pin']}: ports are not patched")
        instance, pin, steps = chain_start(point["base_instance"], point["pin"])
        points.append({"index": index, "instance": instance, "pin": pin, "net": base.instances[instance][1][pin],
                       "through": steps})
        if steps:
            print(f"eco_patch: point {point['base_instance']} {point['pin']} taken up {len(steps)} buffers "
                  f"to {instance} {pin}")

    # Positions of what the patch connects to in the base
    def source_place(source):
        kind = source[0]
        if kind == "net":
            name = driver.get(source[1], (None,))[0]
            if name is None or name not in places:
                fail(f"net {source[1]} has no placed driver")
            return places[name][:2]
        if kind == "pin":
            return places[source[1]][:2]
        return None

    # A base net that gains loads keeps its own loads and wire too
    def base_spots(end):
        source = cones["sources"].get(end[1]) if end[0] == "source" else None
        if not source or source[0] != "net":
            return []
        return [places[name][:2] for name, _ in loads.get(source[1], []) if name in places]

    best = None
    for mapped_path in mapped_paths:
        mapped = Netlist(mapped_path)
        nodes = {}
        for name, (cell_name, pins) in mapped.instances.items():
            if cell_name not in master_kind:
                fail(f"{mapped_path} uses {cell_name}, which is no spare type")
            nodes[name] = {"kind": master_kind[cell_name], "pins": pins, "cell": cell_name}
        for register in cones["new_registers"]:
            nodes["register " + register] = {"kind": "flop", "pins": {}, "cell": SPARE_TYPES["flop"],
                                             "register": register}

        # Nets of the patch: mapped nets, with the sources, points and
        # new registers' pins as their ends
        nets = {}
        for name, node in nodes.items():
            for pin, net in node["pins"].items():
                role = "driver" if pin in cells[node["cell"]]["outputs"] else "load"
                nets.setdefault(net, []).append(("node", name, pin, role))
        for source_name, source in cones["sources"].items():
            if source[0] == "register":
                nets.setdefault(source_name, []).append(("node", "register " + source[1], "Q_N", "driver"))
            else:
                nets.setdefault(source_name, []).append(("source", source_name, None, "driver"))
        for point in points:
            port = f"point_{point['index']}"
            if "register" in point:
                nets.setdefault(port, []).append(("node", "register " + point["register"], point["pin"], "load"))
            else:
                nets.setdefault(port, []).append(("point", point["index"], None, "load"))
        for left, right in mapped.assigns:
            fail(f"{mapped_path} joins {left} to {right} directly; not handled")
        nets = {net: ends for net, ends in nets.items() if any(end[3] == "load" for end in ends)}

        # Drive each changed macro pin from a spare buffer beside it, where
        # the base had its own driver, since the SRAMs' inputs take 0.6 ns
        # of slew at most, behind a spare delay cell where that driver was
        # one. Feed the new loads of a base net through a spare
        # buffer where they would take it past the kit's fanout of 8.
        anchored = {}

        def buffer_net(net, name, kind="buf"):
            nodes[name] = {"kind": kind, "pins": {}, "cell": SPARE_TYPES[kind]}
            ends = nets[net]
            nets[net] = [end for end in ends if end[3] == "driver"] + [("node", name, "A", "load")]
            nets[net + f" {kind}"] = [("node", name, "X", "driver")] + [end for end in ends if end[3] == "load"]

        for point in points:
            if "instance" not in point or base.instances[point["instance"]][0] in master_kind \
                    or base.instances[point["instance"]][0].startswith("sg13g2_"):
                continue
            port = f"point_{point['index']}"
            old_driver = driver.get(point["net"], (None,))[0]

            # Keep a hold delay that the patch takes out of the path
            if old_driver and base.instances[old_driver][0].startswith("sg13g2_dlygate"):
                buffer_net(port, f"delay {port}", "delay")
                port = port + " delay"
            buffer_net(port, f"buffer {point['index']}")
            anchored[f"buffer {point['index']}"] = places[old_driver][:2] if old_driver in places else \
                places[point["instance"]][:2]
        for source_name, source in cones["sources"].items():
            if source[0] != "net" or source_name not in nets:
                continue
            new_loads = sum(1 for end in nets[source_name] if end[3] == "load")
            if len(loads.get(source[1], [])) + new_loads > 8:
                buffer_net(source_name, f"buffer {source_name}")

        # Fixed ends and a relaxed place for each node
        fixed = {}
        for source_name, source in cones["sources"].items():
            place = source_place(source)
            if place:
                fixed[("source", source_name)] = place
        for point in points:
            if "instance" in point:
                fixed[("point", point["index"])] = places[point["instance"]][:2]
        middle = (sum(place[0] for place in fixed.values()) / len(fixed),
                  sum(place[1] for place in fixed.values()) / len(fixed))
        position = {name: anchored.get(name, middle) for name in nodes}
        for _ in range(60):
            for name in sorted(nodes):
                if name in anchored:
                    continue
                neighbours = []
                for net, ends in nets.items():
                    if not any(end[0] == "node" and end[1] == name for end in ends):
                        continue
                    for end in ends:
                        if end[0] == "node" and end[1] != name:
                            neighbours.append(position[end[1]])
                        elif end[0] in ("source", "point"):
                            neighbours.append(fixed[(end[0], end[1])])
                if neighbours:
                    position[name] = (sum(place[0] for place in neighbours) / len(neighbours),
                                      sum(place[1] for place in neighbours) / len(neighbours))

        # Give each node the nearest free spare of its kind, scarcest kinds
        # first, then swap pairs while the estimated wire shrinks
        available = {kind: list(names) for kind, names in free.items()}
        demand = {}
        for node in nodes.values():
            demand[node["kind"]] = demand.get(node["kind"], 0) + 1
        short = {kind: count - len(available[kind]) for kind, count in demand.items()
                 if count > len(available[kind])}
        if short:
            print(f"eco_patch: {mapped_path} needs more spares than the base has: {short}")
            continue
        assignment = {}
        order = sorted(nodes, key=lambda name: (len(available[nodes[name]["kind"]]) - demand[nodes[name]["kind"]], name))
        for name in order:
            kind = nodes[name]["kind"]
            choice = min(available[kind], key=lambda spare: (distance(places[spare][:2], position[name]), spare))
            available[kind].remove(choice)
            assignment[name] = choice

        def place_of(end):
            if end[0] == "node":
                return places[assignment[end[1]]][:2]
            return fixed[(end[0], end[1])]

        def wire(net_ends):
            spots = [place_of(end) for end in net_ends] + [spot for end in net_ends for spot in base_spots(end)]
            xs = [spot[0] for spot in spots]
            ys = [spot[1] for spot in spots]
            return max(xs) - min(xs) + max(ys) - min(ys)

        def net_reach(ends):
            drivers = [end for end in ends if end[3] == "driver"]
            return REACH[nodes[drivers[0][1]]["kind"]] if drivers and drivers[0][0] == "node" else REACH["flop"]

        # Wire past a driver's reach costs ten times its length
        def total():
            cost = 0.0
            for ends in nets.values():
                length = wire(ends)
                cost += length + 10.0 * max(0.0, length - net_reach(ends))
            return cost

        improved = True
        rounds = 0
        while improved and rounds < 20:
            improved = False
            rounds += 1
            for name in sorted(nodes):
                if name in anchored:
                    continue
                kind = nodes[name]["kind"]
                current = total()
                for spare in sorted(available[kind]) + [assignment[other] for other in sorted(nodes)
                                                       if other != name and nodes[other]["kind"] == kind]:
                    old = assignment[name]
                    if spare == old:
                        continue
                    owner = next((other for other in nodes if other != name and assignment.get(other) == spare), None)
                    if owner in anchored:
                        continue
                    assignment[name] = spare
                    if owner:
                        assignment[owner] = old
                    trial = total()
                    if trial < current - 0.5:
                        current = trial
                        improved = True
                        if not owner:
                            available[kind].remove(spare)
                            available[kind].append(old)
                    else:
                        assignment[name] = old
                        if owner:
                            assignment[owner] = spare
        wire_um = total()
        longest = max(wire(ends) for ends in nets.values())
        print(f"eco_patch: {mapped_path}: {len(nodes)} spares, {wire_um:.0f} um of estimated wire, "
              f"longest net {longest:.0f} um")
        if best is None or wire_um < best[0]:
            best = (wire_um, mapped_path, nodes, nets, assignment, longest, fixed, available)
    if best is None:
        fail("no mapping fits the spares of the base")
    wire_um, mapped_path, nodes, nets, assignment, longest, fixed, available = best
    print(f"eco_patch: keeping {mapped_path}")

    # Drive each net longer than its driver's reach from a spare buffer
    # beside the driver. A net gets one repeater at most, the free buffer
    # nearest its driver, and none where that buffer stands a third of the
    # net's length away.
    def end_place(end):
        if end[0] == "node":
            return places[assignment[end[1]]][:2]
        return fixed[(end[0], end[1])]

    def length(ends):
        spots = [end_place(end) for end in ends] + [spot for end in ends for spot in base_spots(end)]
        xs = [spot[0] for spot in spots]
        ys = [spot[1] for spot in spots]
        return max(xs) - min(xs) + max(ys) - min(ys)

    added = 0
    settled = set()
    for _ in range(40):
        over = []
        for net, ends in nets.items():
            if net in settled:
                continue
            drivers = [end for end in ends if end[3] == "driver"]
            if not drivers:
                continue
            kind = nodes[drivers[0][1]]["kind"] if drivers[0][0] == "node" else "flop"
            if length(ends) > REACH[kind]:
                over.append((length(ends) - REACH[kind], net, drivers[0]))
        if not over:
            break
        excess, net, source = max(over)
        if not available["buf"]:
            fail(f"net {net} needs a repeater and no spare buffer is left")
        here = end_place(source)
        settled.add(net)
        ends = nets[net]
        far = length(ends) / 3
        spare = min(available["buf"], key=lambda name: (distance(places[name][:2], here), name)) \
            if available["buf"] else None
        if spare and distance(places[spare][:2], here) < far:
            available["buf"].remove(spare)
            chain = [(f"repeater {added}", spare, "buf")]
        else:
            # Two inverters of one cluster stand in for a buffer
            pairs = sorted((distance(places[name][:2], here), name[:8]) for name in available["inv"]
                           if sum(1 for other in available["inv"] if other[:8] == name[:8]) >= 2)
            if not pairs or pairs[0][0] >= far:
                print(f"eco_patch: {net} runs {length(ends):.0f} um, past its driver's reach by {excess:.0f} um, "
                      f"and no free buffer or inverter pair stands near its driver")
                continue
            cluster = pairs[0][1]
            first, second = sorted(name for name in available["inv"] if name[:8] == cluster)[:2]
            available["inv"].remove(first)
            available["inv"].remove(second)
            chain = [(f"repeater {added} first", first, "inv"), (f"repeater {added} second", second, "inv")]
        previous = source
        for index, (name, spare_name, kind) in enumerate(chain):
            nodes[name] = {"kind": kind, "pins": {}, "cell": SPARE_TYPES[kind]}
            assignment[name] = spare_name
            piece = net if index == 0 else net + f" repeated {added} inside"
            nets[piece] = [previous, ("node", name, "A", "load")]
            previous = ("node", name, "X" if kind == "buf" else "Y", "driver")
            settled.add(piece)
        nets[net + f" repeated {added}"] = [previous] + [end for end in ends if end != source]
        settled.add(net + f" repeated {added}")
        print(f"eco_patch: {net} runs {length(ends):.0f} um, past its driver's reach by {excess:.0f} um: "
              f"{' and '.join(spare_name for _, spare_name, _ in chain)} repeat it")
        added += 1
    longest = max(length(ends) for ends in nets.values())
    wire_um = sum(length(ends) for ends in nets.values())

    # Write the edits: new nets, the pins that leave their tie nets or old
    # nets, and the pins that join base nets
    def tcl_name(name):
        return "{" + name + "}"

    lines = ["# Generated by scripts/eco_patch.py: the metal-only ECO's edits", ""]
    net_names = {}
    for net in sorted(nets):
        source = cones["sources"].get(net)
        if source and source[0] == "net":
            net_names[net] = ("base", source[1])
        else:
            net_names[net] = ("new", f"eco_{len([value for value in net_names.values() if value[0] == 'new'])}")
    connections = []
    for net, ends in sorted(nets.items()):
        kind, name = net_names[net]
        for end in ends:
            if end[0] == "node":
                node = nodes[end[1]]
                pin = end[2]
                connections.append((assignment[end[1]], pin, kind, name))
            elif end[0] == "source":
                source = cones["sources"][end[1]]
                if source[0] == "pin":
                    connections.append((source[1], source[2], kind, name))
            elif end[0] == "point":
                point = points[end[1]]
                connections.append((point["instance"], point["pin"], kind, name))
    for instance, pin, kind, name in connections:
        lines.append(f"lmd_eco_connect {tcl_name(instance)} {pin} {kind} {tcl_name(name)}")
    open(out_path, "w").write("\n".join(lines) + "\n")

    record = {"mapping": mapped_path, "estimated_wire_um": round(wire_um), "longest_net_um": round(longest),
              "spares": {name: {"spare": assignment[name], "kind": nodes[name]["kind"],
                                "register": nodes[name].get("register")} for name in sorted(nodes)},
              "points": points}
    json.dump(record, open(os.path.splitext(out_path)[0] + ".json", "w"), indent=1)
    used = {}
    for name in nodes:
        kind = nodes[name]["kind"]
        used[kind] = used.get(kind, 0) + 1
    clusters = sorted({assignment[name][:8] for name in nodes})
    print("eco_patch: spares used " + ", ".join(f"{count} {kind}" for kind, count in sorted(used.items()))
          + f" from {len(clusters)} clusters ({' '.join(clusters)})")
    print(f"eco_patch: wrote {out_path}")


if __name__ == "__main__":
    main()
