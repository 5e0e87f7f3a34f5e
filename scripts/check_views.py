#!/usr/bin/env python3
"""Holds the hand-off views of a finished database to the database's facts."""
import argparse
import collections
import os
import re
import sys
import tomllib

DESIGN = "register_cache"
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")

failures = 0


def result(item, ok, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {item:<16} {detail}")
    if not ok:
        failures += 1


def listed(names, count=6):
    names = sorted(names)
    more = f" and {len(names) - count} more" if len(names) > count else ""
    return " ".join(names[:count]) + more


# Facts of the database
def read_facts(path):
    facts = {"masters": {}, "ports": {}, "loads": {}, "groups": []}
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "die":
                facts["die"] = (float(words[1]), float(words[2]))
            elif words[0] == "master":
                facts["masters"][words[1]] = int(words[2])
            elif words[0] == "port":
                facts["ports"][words[1]] = (words[2], words[3])
                facts["loads"][words[1]] = int(words[4])
            elif words[0] == "routed_nets":
                facts["routed_nets"] = int(words[1])
            elif words[0] == "group":
                facts["groups"].append((words[1], words[2].split("/"), words[3:]))
            elif words[0] == "readable":
                facts.setdefault("readable", {})[words[1]] = words[2:]
            else:
                sys.exit(f"check_views: unread line in {path}: {line.strip()}")
    for key in ("die", "routed_nets"):
        if key not in facts:
            sys.exit(f"check_views: {path} has no {key}")
    if not facts["masters"] or not facts["ports"] or not facts["groups"]:
        sys.exit(f"check_views: {path} lacks masters, ports or pin order")
    return facts


def signal_ports(facts):
    return {name: io for name, (io, kind) in facts["ports"].items() if kind == "signal"}


# Verilog netlists
def check_netlist(item, path, facts, physical):
    masters = facts["masters"]
    expected = {master: count for master, count in masters.items() if physical or not PHYSICAL.match(master)}
    counted = collections.Counter()
    ports = {}
    module = None
    statement = ""
    with open(path) as lines:
        for line in lines:
            statement += line
            if ";" not in line:
                continue
            text, statement = statement.strip(), ""
            words = text.split()
            if words[0] == "module":
                module = words[1].split("(")[0]
            elif words[0] in ("input", "output", "inout"):
                match = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", text)
                if not match:
                    result(item, False, f"unread port declaration: {text[:60]}")
                    return
                direction, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(low), int(high)), max(int(low), int(high)) + 1):
                        ports[f"{name}[{bit}]"] = direction
            elif words[0] in masters and len(words) > 1:
                counted[words[0]] += 1
    wanted_ports = {name: io for name, (io, kind) in facts["ports"].items() if physical or kind == "signal"}
    faults = []
    if module != DESIGN:
        faults.append(f"module {module}, expected {DESIGN}")
    if ports != wanted_ports:
        wrong = set(ports.items()) ^ set(wanted_ports.items())
        faults.append(f"ports differ from the database: {listed({name for name, _ in wrong})}")
    for master in sorted(set(expected) | set(counted)):
        if counted[master] != expected.get(master, 0):
            faults.append(f"{master}: {counted[master]} instances, {expected.get(master, 0)} in the database")
    total = sum(counted.values())
    result(item, not faults, "; ".join(faults[:4]) if faults else
           f"{total} instances of {len(counted)} cells, {len(ports)} ports")


# Abstract LEF
def check_lef(path, facts):
    pins = {}
    size = None
    macro = None
    obstruction_layers = set()
    pin = None
    in_obs = False
    with open(path) as lines:
        for line in lines:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": None, "rects": 0}
            elif words[0] == "END" and pin is not None and words[1:2] == [pin]:
                pin = None
            elif words[0] == "OBS":
                in_obs = True
            elif in_obs and words[0] == "END":
                in_obs = False
            elif in_obs and words[0] == "LAYER":
                obstruction_layers.add(words[1])
            elif pin is not None and words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1].lower()
            elif pin is not None and words[0] == "USE":
                pins[pin]["use"] = words[1].lower()
            elif pin is not None and words[0] == "RECT":
                pins[pin]["rects"] += 1
    faults = []
    if macro != DESIGN:
        faults.append(f"macro {macro}")
    if size is None or any(abs(a - b) > 0.001 for a, b in zip(size, facts["die"])):
        faults.append(f"size {size}, die {facts['die']}")
    missing = set(facts["ports"]) - set(pins)
    extra = set(pins) - set(facts["ports"])
    if missing:
        faults.append(f"{len(missing)} pins missing: {listed(missing)}")
    if extra:
        faults.append(f"pins not in the database: {listed(extra)}")
    for name in sorted(set(pins) & set(facts["ports"])):
        io, kind = facts["ports"][name]
        if pins[name]["direction"] != io or pins[name]["use"] != kind or not pins[name]["rects"]:
            faults.append(f"pin {name}: {pins[name]}, database {io} {kind}")
    routing = {f"M{layer}" for layer in range(1, 8)}
    if not routing <= obstruction_layers:
        faults.append(f"no obstruction on {listed(routing - obstruction_layers)}")
    result("lef", not faults, "; ".join(faults[:4]) if faults else
           f"{len(pins)} pins, {size[0]:.3f} x {size[1]:.3f} um, obstructions on {len(obstruction_layers)} layers")


# Liberty
def parse_liberty(path):
    """Groups as (kind, arguments, attributes, children)."""
    root = ("root", [], {}, [])
    stack = [root]
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            text = line.strip()
            if not text or text.startswith(("/*", "*", "//")):
                continue
            group = re.match(r'^(\w+)\s*\(([^)]*)\)\s*\{$', text)
            simple = re.match(r'^(\w+)\s*:\s*(.*?)\s*;?$', text)
            complex_ = re.match(r'^(\w+)\s*\((.*)\)\s*;$', text)
            if group:
                arguments = [word.strip().strip('"') for word in group.group(2).split(",") if word.strip()]
                child = (group.group(1), arguments, {}, [])
                stack[-1][3].append(child)
                stack.append(child)
            elif text == "}":
                if len(stack) == 1:
                    raise ValueError(f"line {number}: closing brace without a group")
                stack.pop()
            elif complex_:
                stack[-1][2].setdefault(complex_.group(1), []).append(complex_.group(2))
            elif simple:
                stack[-1][2][simple.group(1)] = simple.group(2).strip('"')
            else:
                raise ValueError(f"line {number}: unread line {text[:60]}")
    if len(stack) != 1:
        raise ValueError("unclosed group at the end of the file")
    return root


def table_values(group):
    values = []
    for text in group[2].get("values", []):
        values += [float(word) for word in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", text)]
    return values


def liberty_pins(cell):
    for child in cell[3]:
        if child[0] == "pin":
            yield child
        elif child[0] == "bus":
            yield from (grand for grand in child[3] if grand[0] == "pin")


def check_liberty(corner, path, facts, case_ports, clocks):
    item = f"liberty_{corner}"
    try:
        library = parse_liberty(path)[3][0]
    except (ValueError, IndexError) as error:
        result(item, False, f"{path}: {error}")
        return None
    cells = [child for child in library[3] if child[0] == "cell"]
    faults = []
    if library[1] != [f"{DESIGN}_{corner}"]:
        faults.append(f"library {library[1]}")
    if [cell[1] for cell in cells] != [[DESIGN]]:
        result(item, False, f"cells {[cell[1] for cell in cells]}, expected one {DESIGN}")
        return None
    outline = facts["die"][0] * facts["die"][1]
    area = cells[0][2].get("area", "")
    if not re.fullmatch(r"[\d.]+", area) or abs(float(area) - outline) > 0.01:
        faults.append(f"area {area}, outline {outline:.3f} um2")
    arcs = {}
    directions = {}
    clock_pins = set()
    for pin in liberty_pins(cells[0]):
        name = pin[1][0]
        directions[name] = pin[2].get("direction")
        if pin[2].get("clock") == "true":
            clock_pins.add(name)
        for timing in (child for child in pin[3] if child[0] == "timing"):
            key = (name, timing[2].get("related_pin", ""), timing[2].get("timing_type", ""))
            tables = {child[0]: table_values(child) for child in timing[3]}
            arcs[key] = tables

    ports = signal_ports(facts)
    missing = set(ports) - set(directions)
    if missing:
        faults.append(f"{len(missing)} ports missing: {listed(missing)}")
    wrong = {name for name in set(ports) & set(directions) if directions[name] != ports[name]}
    if wrong:
        faults.append(f"directions differ: {listed(wrong)}")
    if clock_pins != set(clocks):
        faults.append(f"clock pins {sorted(clock_pins)}, clocks {sorted(clocks)}")

    # Every output is timed from a clock, every data input against one
    timed = {name for name, related, kind in arcs if related in clocks}
    untimed_outputs = {name for name, io in ports.items() if io == "output" and name not in timed}
    unread = {name for name, io in ports.items() if io == "input" and facts["loads"][name] == 0}
    untimed_inputs = {name for name, io in ports.items() if io == "input" and name not in timed
                      and name not in clocks and name not in case_ports and name not in unread}
    if untimed_outputs:
        faults.append(f"{len(untimed_outputs)} outputs without an arc: {listed(untimed_outputs)}")
    if untimed_inputs:
        faults.append(f"{len(untimed_inputs)} inputs without a check: {listed(untimed_inputs)}")
    for clock in clocks:
        if not any(related == clock for _, related, _ in arcs):
            faults.append(f"no arc from {clock}")
    result(item, not faults, "; ".join(faults[:4]) if faults else
           f"{len(directions)} pins, {len(arcs)} arcs, clocks {' '.join(sorted(clock_pins))}, "
           f"{len(unread)} unread inputs without a check")
    return arcs


def corner_figures(arcs, clock):
    """Latest clock-to-output at the smallest load, and the latest clock insertion, in ps."""
    outputs = [max(tables.get("cell_rise", [0])[0], tables.get("cell_fall", [0])[0])
               for (_, related, kind), tables in arcs.items() if related == clock and kind.endswith("_edge")]
    insertion = [max(tables.get("cell_rise", []) + tables.get("cell_fall", []), default=0)
                 for (name, _, kind), tables in arcs.items() if name == clock and kind == "max_clock_tree_path"]
    return max(outputs, default=0), max(insertion, default=0)


def check_corners(models, clocks):
    """The corners' delays must differ and fall from SS to TT to FF."""
    if any(models.get(corner) is None for corner in CORNERS):
        result("liberty_corners", False, "a corner's Liberty could not be read")
        return
    faults = []
    figures = []
    for clock in clocks:
        values = {corner: corner_figures(models[corner], clock) for corner in CORNERS}
        for index, label in enumerate(("clock-to-output", "insertion")):
            slow, typical, fast = (values[corner][index] for corner in CORNERS)
            figures.append(f"{clock} {label} {slow:.0f}/{typical:.0f}/{fast:.0f}")
            if not slow > typical > fast > 0:
                faults.append(f"{clock} {label} SS {slow:.1f}, TT {typical:.1f}, FF {fast:.1f} ps")
    for first, second in (("SS", "TT"), ("TT", "FF"), ("SS", "FF")):
        same = sum(models[first].get(key) == tables for key, tables in models[second].items())
        if same > len(models[second]) // 2:
            faults.append(f"{same} of {len(models[second])} arcs equal at {first} and {second}")
    result("liberty_corners", not faults, "; ".join(faults) if faults else "ps SS/TT/FF: " + ", ".join(figures))


# SPEF
def check_spef(corner, path, facts):
    item = f"spef_{corner}"
    design = None
    nets = 0
    ports = set()
    section = None
    ended = 0
    with open(path) as lines:
        for line in lines:
            if line.startswith("*DESIGN "):
                design = line.split('"')[1]
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                section = None
                nets += 1
            elif line.startswith("*END"):
                ended += 1
            elif section == "ports" and line.strip() and not line.startswith("*"):
                ports.add(line.split()[0])
            elif section == "ports" and line.startswith("*") and not line.startswith("*PORTS"):
                section = None
    faults = []
    if design != DESIGN:
        faults.append(f"design {design}")
    if nets != facts["routed_nets"] or ended != nets:
        faults.append(f"{nets} nets ({ended} ended), {facts['routed_nets']} routed in the database")
    missing = set(signal_ports(facts)) - ports
    if missing:
        faults.append(f"{len(missing)} ports missing: {listed(missing)}")
    result(item, not faults, "; ".join(faults) if faults else f"{nets} nets, {len(ports)} ports")


# SDC
SDC_COMMANDS = {"current_design", "create_clock", "set_clock_uncertainty", "set_propagated_clock",
                "set_input_delay", "set_output_delay", "set_driving_cell", "set_load", "set_case_analysis",
                "set_max_delay", "set_false_path", "set_timing_derate", "set_clock_groups",
                "set_input_transition", "set_multicycle_path", "set_disable_timing", "set_units"}


def read_sdc(path):
    commands = []
    statement = ""
    with open(path) as lines:
        for line in lines:
            if line.lstrip().startswith("#") and not statement:
                continue
            statement += line.rstrip("\n")
            if statement.endswith("\\"):
                statement = statement[:-1] + " "
                continue
            if statement.strip():
                commands.append(statement.strip())
            statement = ""
    return commands


def check_sdc(mode, path, facts, limits):
    item = f"sdc_{mode}"
    commands = read_sdc(path)
    faults = []
    unknown = {command.split()[0] for command in commands} - SDC_COMMANDS
    if unknown:
        faults.append(f"commands outside SDC: {listed(unknown)}")

    periods = {}
    for command in commands:
        match = re.match(r"create_clock -name (\S+) -period ([\d.]+) \[get_ports \{(\S+)\}\]", command)
        if match:
            periods[match.group(1)] = (float(match.group(2)), match.group(3))
    expected = {}
    for clock in limits["timing"]["clock"]:
        if mode in clock["modes"]:
            for name in clock["name"]:
                expected[name] = round(clock["period_ns"] * 1000.0, 3)
    for name, period in expected.items():
        if name not in periods or abs(periods[name][0] - period) > 0.001 or periods[name][1] != name:
            faults.append(f"clock {name}: {periods.get(name)}, expected {period} ps on port {name}")
    if set(periods) != set(expected):
        faults.append(f"clocks {sorted(periods)}, expected {sorted(expected)}")

    cases = {}
    for command in commands:
        match = re.match(r"set_case_analysis (\S+) \[get_ports \{(\S+)\}\]", command)
        if match:
            cases[match.group(2)] = match.group(1)
    wanted = {"func": "0", "shift": "1"}[mode]
    if cases != {"scan_en": wanted, "test_mode": wanted}:
        faults.append(f"case analysis {cases}, expected scan_en and test_mode at {wanted}")

    delayed = collections.defaultdict(set)
    for command in commands:
        match = re.match(r"set_(input|output)_delay .*\[get_ports \{(\S+)\}\]$", command)
        if match:
            delayed[match.group(1)].add(match.group(2))
    ports = signal_ports(facts)
    for io in ("input", "output"):
        missing = {name for name, direction in ports.items()
                   if direction == io and name not in delayed[io] and name not in periods and name not in cases}
        if missing:
            faults.append(f"{len(missing)} {io}s without a delay: {listed(missing)}")
    result(item, not faults, "; ".join(faults[:4]) if faults else
           f"{len(commands)} commands, clocks " + ", ".join(f"{name} {periods[name][0]:g} ps" for name in sorted(periods)))
    return periods, cases


# Pin order
def check_pins(path, facts):
    edges = collections.defaultdict(list)
    faults = []
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 5:
                faults.append(f"unread line: {line.strip()[:60]}")
                continue
            edges[words[0]].append((words[4], words[1]))
    expected = collections.defaultdict(list)
    for edge, layers, names in facts["groups"]:
        expected[edge] += [(name, layers[index % 2]) for index, name in enumerate(names)]
    for edge, order in expected.items():
        if edges[edge] != order:
            first = next((index for index, pair in enumerate(zip(edges[edge], order)) if pair[0] != pair[1]),
                         min(len(edges[edge]), len(order)))
            faults.append(f"{edge} differs from the floorplan's order and layers at position {first}")
    supplies = {name for name, (io, kind) in facts["ports"].items() if kind != "signal"}
    if {name for name, _ in edges["supply"]} != supplies:
        faults.append(f"supply pins {sorted({name for name, _ in edges['supply']})}, expected {sorted(supplies)}")
    other = set(edges) - set(expected) - {"supply"}
    if other:
        faults.append(f"pins on edges {sorted(other)}")
    counts = ", ".join(f"{edge} {len(edges[edge])}" for edge in ("west", "east", "south", "supply"))
    result("pins", not faults, "; ".join(faults[:4]) if faults else counts)


# GDS
def check_gds(path, source):
    faults = []
    if not os.path.isfile(path):
        result("gds", False, f"{path} is missing")
        return
    with open(path, "rb") as stream:
        # The HEADER record: its length of 6, its type and the 2-byte version
        header = stream.read(4)
        stream.read(2)
        names = set()
        while True:
            record = stream.read(4)
            if len(record) < 4:
                break
            length = int.from_bytes(record[:2], "big")
            if length < 4:
                faults.append("malformed record")
                break
            body = stream.read(length - 4)
            if record[2] == 0x06:
                names.add(body.rstrip(b"\0").decode())
    if header != bytes([0, 6, 0, 2]):
        faults.append("no GDSII header")
    if DESIGN not in names:
        faults.append(f"no structure {DESIGN}")
    if not os.path.samefile(path, source) and os.path.getsize(path) != os.path.getsize(source):
        faults.append(f"not the stage's {source}")
    result("gds", not faults, "; ".join(faults) if faults else f"{len(names)} structures, top {DESIGN}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views")
    parser.add_argument("facts")
    parser.add_argument("gds", help="the stage's own GDS")
    parser.add_argument("--limits", default="signoff/register_cache.limits.toml")
    arguments = parser.parse_args()
    facts = read_facts(arguments.facts)
    with open(arguments.limits, "rb") as stream:
        limits = tomllib.load(stream)

    def view(suffix):
        path = os.path.join(arguments.views, DESIGN + suffix)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            result("files", False, f"{path} is missing or empty")
            return None
        return path

    check_gds(os.path.join(arguments.views, DESIGN + ".gds"), arguments.gds)
    for item, suffix, physical in (("netlist", ".v", False), ("netlist_physical", "_physical.v", True)):
        if path := view(suffix):
            check_netlist(item, path, facts, physical)
    if path := view(".lef"):
        check_lef(path, facts)
    if path := view("_pins.txt"):
        check_pins(path, facts)

    clocks, case_ports = {}, {}
    for mode in MODES:
        if path := view(f"_{mode}.sdc"):
            periods, cases = check_sdc(mode, path, facts, limits)
            if mode == "func":
                clocks, case_ports = periods, cases
    models = {}
    for corner in CORNERS:
        if path := view(f"_{corner}.lib"):
            models[corner] = check_liberty(corner, path, facts, case_ports, clocks)
        if path := view(f"_{corner}.spef"):
            check_spef(corner, path, facts)
    check_corners(models, sorted(clocks))

    readable = facts.get("readable", {})
    for view_name in ["lef"] + [f"liberty_{corner}" for corner in CORNERS]:
        words = readable.get(view_name)
        result(f"read_{view_name}", bool(words) and words[0] == "ok",
               " ".join(words) if words else "not read back by OpenROAD")

    print(f"check_views: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
