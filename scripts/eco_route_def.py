# Held wires for a metal-only ECO's routing

import json
import os
import re
import sys

ECO_LAYERS = {"Metal1", "Via1", "Metal2", "Via2", "Metal3"}


def fail(message):
    print(f"eco_route_def: FAIL {message}")
    sys.exit(1)


def read_list(work, name):
    path = os.path.join(work, name)
    if not os.path.exists(path):
        return set()
    return {line.strip().replace("\\", "") for line in open(path) if line.strip()}


def split_nets(text):
    start = text.index("\nNETS")
    end = text.index("END NETS")
    return text[:start], text[start:end].split(";\n"), text[end:]


def net_name(entry):
    return entry.strip().split()[1].replace("\\", "")


def wiring(entry):
    """The paths of a net's wiring, each as one normalized string."""
    positions = [position for position in (entry.find("+ ROUTED"), entry.find("+ FIXED")) if position >= 0]
    if not positions:
        return []
    body = entry[min(positions):].replace("+ FIXED", "NEW").replace("+ ROUTED", "NEW")
    return [" ".join(path.split()) for path in re.split(r"\bNEW\b", body) if path.strip()]


def layers(path):
    """Metal and cut layers that a path draws on."""
    found = {path.split()[0]}
    for via in re.findall(r"\b(Via\d|TopVia\d)", path):
        found.add(via)
    return found


def protected_net(entry):
    """Clock nets and the reset and scan-enable trees, whose wires set skew and never move."""
    name = net_name(entry)
    return "+ USE CLOCK" in entry or name.startswith("tree_") or name in ("clk", "scan_en", "rst_n")


def hold(patched_path, out_path, work):
    new = read_list(work, "eco_new.txt")
    grown = read_list(work, "eco_grown.txt")
    cut = read_list(work, "eco_cut.txt")
    movable = read_list(work, "movable.txt")
    head, entries, tail = split_nets(open(patched_path).read())
    counts = {"fixed": 0, "grown": 0, "cut": 0, "movable": 0, "new": 0}
    output = []
    for entry in entries:
        if not entry.strip().startswith("-"):
            output.append(entry)
            continue
        name = net_name(entry)
        position = entry.find("+ ROUTED")
        if name in new:
            counts["new"] += 1
        elif name in cut:
            used = set().union(*[layers(path) for path in wiring(entry)]) if wiring(entry) else set()
            if not used <= ECO_LAYERS:
                fail(f"net {name} loses a pin and has wires on {sorted(used - ECO_LAYERS)}")
            if position >= 0:
                entry = entry[:position].rstrip() + " "
            counts["cut"] += 1
        elif name in movable:
            counts["movable"] += 1
        elif position >= 0:
            entry = entry[:position] + "+ FIXED" + entry[position + len("+ ROUTED"):]
            counts["grown" if name in grown else "fixed"] += 1
        output.append(entry)
    open(out_path, "w").write(head + ";\n".join(output) + tail)
    print("eco_route_def: " + ", ".join(f"{count} {kind}" for kind, count in counts.items()))


def read_places(text):
    """Origins (um) and masters of the placed cells of a DEF."""
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = {}
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                          entry, re.S)
        if match:
            places[match.group(1).replace("\\", "")] = (int(match.group(3)) / units, int(match.group(4)) / units,
                                                        match.group(2))
    return places


def check(routed_path, report_path, work):
    text = open(routed_path).read()
    if not os.path.exists(report_path):
        fail(f"no violation report {report_path}")
    report = open(report_path).read()
    violations = re.findall(r"violation type:\s*([^\n]+)\n\s*srcs:([^\n]*)\n\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\)"
                            r"\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)", report)
    blocks = report.count("violation type:")
    if blocks != len(violations):
        fail(f"{blocks - len(violations)} violations in {report_path} could not be read")
    print(f"eco_route_def: {len(violations)} violations left by the router")
    if not violations:
        return 0
    eco_nets = read_list(work, "eco_new.txt") | read_list(work, "eco_grown.txt") | read_list(work, "eco_cut.txt")
    movable = read_list(work, "movable.txt")
    excluded = read_list(work, "excluded.txt")
    head, entries, tail = split_nets(text)
    net_layers = {}
    for entry in entries:
        if entry.strip().startswith("-"):
            paths = wiring(entry)
            net_layers[net_name(entry)] = set().union(*[layers(path) for path in paths]) if paths else set()
    spares_of = {}
    for line in open(os.path.join(work, "patch.tcl")):
        match = re.match(r"lmd_eco_connect \{(\S+)\} (\S+) \S+ \{(\S+)\}", line)
        if match:
            spares_of.setdefault(match.group(3).replace("\\", ""), []).append(match.group(1))
    places = read_places(text)
    protected = {net_name(entry) for entry in entries if entry.strip().startswith("-") and protected_net(entry)}
    grown = False
    for kind, sources, x0, y0, x1, y1 in violations:
        names = [name.replace("\\", "") for name in re.findall(r"net:(\S+)", sources)]
        ours = [name for name in names if name in eco_nets]
        others = [name for name in names if name not in eco_nets]
        middle = ((float(x0) + float(x1)) / 2, (float(y0) + float(y1)) / 2)
        print(f"eco_route_def: {kind.strip()} at ({middle[0]:.2f}, {middle[1]:.2f}) between {' '.join(names) or 'no net'}")
        if not ours:
            fail("a violation that touches no net of the patch")
        freed = [name for name in others if net_layers.get(name, {"none"}) <= ECO_LAYERS and name not in movable
                 and name not in protected]
        if others and len(freed) == len(others):
            for name in freed:
                movable.add(name)
                print(f"eco_route_def: {name} lies on the ECO's layers and may move")
            grown = True
            continue
        candidates = [spare for name in ours for spare in spares_of.get(name, [])
                      if spare.startswith("spare_") and spare in places and spare not in excluded]
        if not candidates:
            fail("no spare of the patch lies by this violation")
        spare = min(candidates, key=lambda name: abs(places[name][0] - middle[0]) + abs(places[name][1] - middle[1]))
        excluded.add(spare)
        print(f"eco_route_def: {spare} is blocked by wires on frozen layers and is not used")
        grown = True
    open(os.path.join(work, "movable.txt"), "w").write("".join(name + "\n" for name in sorted(movable)))
    open(os.path.join(work, "excluded.txt"), "w").write("".join(name + "\n" for name in sorted(excluded)))
    return 3 if grown else 1


def splice(base_path, routed_path, out_path, work):
    base_text = open(base_path).read()
    routed_text = open(routed_path).read()
    for section in ("COMPONENTS", "SPECIALNETS", "PINS"):
        def part(text):
            start = text.index("\n" + section)
            return text[start:text.index("END " + section, start)]
        if part(base_text) != part(routed_text):
            fail(f"section {section} differs from the base")
    head, entries, tail = split_nets(routed_text)
    entries = [entry.replace("+ FIXED", "+ ROUTED") for entry in entries]
    open(out_path, "w").write(head + ";\n".join(entries) + tail)

    # Compare every net's wires with the base, layer by layer
    _, base_entries, _ = split_nets(base_text)
    base_nets = {net_name(entry): entry for entry in base_entries if entry.strip().startswith("-")}
    routed_nets = {net_name(entry): entry for entry in entries if entry.strip().startswith("-")}
    changed_layers = {}
    rerouted = []
    for name in sorted(set(base_nets) | set(routed_nets)):
        before = set(wiring(base_nets.get(name, "")))
        after = set(wiring(routed_nets.get(name, "")))
        if before == after:
            continue
        rerouted.append(name)
        for path in before ^ after:
            for layer in layers(path):
                changed_layers.setdefault(layer, set()).add(name)
    frozen = {layer: names for layer, names in changed_layers.items() if layer not in ECO_LAYERS}

    # A clock or tree net may gain only patches of metal from the router
    for name in rerouted:
        entry = base_nets.get(name)
        if entry is None or not protected_net(entry):
            continue
        changed = set(wiring(entry)) ^ set(wiring(routed_nets.get(name, "")))
        if any("RECT" not in path for path in changed):
            fail(f"the wires of clock or tree net {name} changed")
    record = {"nets_changed": len(rerouted), "layers": {layer: len(names) for layer, names in sorted(changed_layers.items())},
              "new_nets": sorted(read_list(work, "eco_new.txt")), "movable": sorted(read_list(work, "movable.txt")),
              "excluded_spares": sorted(read_list(work, "excluded.txt"))}
    json.dump(record, open(os.path.join(work, "eco_layers.json"), "w"), indent=1)
    print(f"eco_route_def: {len(rerouted)} nets with changed wires, by layer: "
          + ", ".join(f"{layer} {len(names)}" for layer, names in sorted(changed_layers.items())))
    if frozen:
        fail("wires changed on frozen layers: " + ", ".join(f"{layer} ({sorted(names)[0]} and {len(names) - 1} more)"
                                                            for layer, names in sorted(frozen.items())))
    print(f"eco_route_def: wrote {out_path}")


# Usage:
#   eco_route_def.py hold PATCHED.def OUT.def WORK_DIR
#   eco_route_def.py check ROUTED.def DRC.rpt WORK_DIR
#   eco_route_def.py splice BASE.def ROUTED.def OUT.def WORK_DIR
#
# hold marks the wires of every net that the patch does not route as fixed,
# so that the router keeps them, and takes the wires off the nets that lost
# a pin, which are routed again. Nets that only gain pins keep their wires
# fixed and get new branches. A held net that blocks a spare's pin is left
# free to move (listed in movable.txt) if its wires lie on the ECO's layers
# alone; check adds such nets, or else the spare to excluded.txt, from the
# router's violations. splice gives the routed DEF its base wire types back
# and fails if any wire changed on a frozen layer or any cell or supply
# wire changed. WORK_DIR holds the lists that the patch stage writes
# (eco_new.txt, eco_grown.txt, eco_cut.txt) and patch.tcl.
def main():
    if len(sys.argv) < 2:
        fail("usage: eco_route_def.py hold|check|splice ...")
    command = sys.argv[1]
    if command == "hold" and len(sys.argv) == 5:
        hold(*sys.argv[2:5])
    elif command == "check" and len(sys.argv) == 5:
        sys.exit(check(*sys.argv[2:5]))
    elif command == "splice" and len(sys.argv) == 6:
        splice(*sys.argv[2:6])
    else:
        fail("usage: eco_route_def.py hold|check|splice ...")


if __name__ == "__main__":
    main()
