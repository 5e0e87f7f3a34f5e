#!/usr/bin/env python3
"""Finds the banned four-input AOI and OAI cells of the kit update, and counts their placed instances"""

import argparse
import glob
import gzip
import os
import re
import sys

BUDGET = 0.05
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOURS = ("SLVT", "LVT", "RVT")


class ParseError(Exception):
    pass


def read_liberty(path):
    """Area, pins and output functions of each cell in a Liberty file"""
    with (gzip.open(path, "rt") if path.endswith(".gz") else open(path)) as file:
        text = file.read()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)

    group_open = re.compile(r"^(\w+)\s*\(([^)]*)\)\s*\{$")
    simple = re.compile(r"^(\w+)\s*:\s*(.*?)\s*;?$")
    complex_attribute = re.compile(r"^(\w+)\s*\((.*)\)\s*;?$")
    closed_group = re.compile(r"^(\w+)\s*\(([^)]*)\)\s*\{.*\}\s*;?$")
    cells = {}
    stack = []
    pending = ""
    for number, line in enumerate(text.split("\n"), 1):
        line = line.strip()
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        line = (pending + line).strip()
        pending = ""
        if not line:
            continue
        match = group_open.match(line)
        if match:
            names = [name.strip().strip('"') for name in match.group(2).split(",")]
            stack.append((match.group(1), names))
            if match.group(1) == "cell" and len(stack) == 2:
                cells[names[0]] = {"area": None, "inputs": set(), "functions": [], "pins": {}}
            if match.group(1) == "pin" and len(stack) == 3 and stack[1][0] == "cell":
                for name in names:
                    cells[stack[1][1][0]]["pins"].setdefault(name, {})
            continue
        if line == "}":
            if not stack:
                raise ParseError(f"{path}:{number}: unmatched brace")
            stack.pop()
            continue
        match = simple.match(line)
        if match:
            kinds = [kind for kind, _ in stack]
            name, value = match.group(1), match.group(2).strip('"')
            if kinds == ["library", "cell"] and name == "area":
                cells[stack[1][1][0]]["area"] = float(value)
            elif kinds == ["library", "cell", "pin"] and name == "direction":
                if value == "input":
                    cells[stack[1][1][0]]["inputs"].update(stack[2][1])
            elif kinds == ["library", "cell", "pin"] and name == "function":
                cells[stack[1][1][0]]["functions"].append(re.sub(r"\s+", "", value))
            if kinds == ["library", "cell", "pin"]:
                for pin in stack[2][1]:
                    cells[stack[1][1][0]]["pins"][pin][name] = value
            continue
        if complex_attribute.match(line) or closed_group.match(line):
            continue
        raise ParseError(f"{path}:{number}: unparsed line: {line[:80]}")
    if stack:
        raise ParseError(f"{path}: {len(stack)} groups left open at the end")
    if not cells:
        raise ParseError(f"{path}: no cells")
    return cells


FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")


def truth_table(function, inputs):
    """Output of a Liberty function as a bit mask over the input combinations, inputs[i] being bit i of the row"""
    tokens = FUNCTION_TOKEN.findall(function)
    if "".join(tokens) != re.sub(r"\s+", "", function):
        raise ParseError(f"unparsed function: {function}")
    rows = (1 << (1 << len(inputs))) - 1
    masks = {}
    for bit, name in enumerate(inputs):
        masks[name] = sum(1 << row for row in range(1 << len(inputs)) if row >> bit & 1)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take() if peek() is not None else None
        if token == "!":
            value = rows & ~factor()
        elif token == "(":
            value = either()
            if peek() != ")":
                raise ParseError(f"unbalanced function: {function}")
            take()
        elif token in ("0", "1"):
            value = rows if token == "1" else 0
        elif token in masks:
            value = masks[token]
        elif token and re.match(r"[A-Za-z_]", token):
            raise ParseError(f"function {function} names {token}, not an input")
        else:
            raise ParseError(f"unparsed function: {function}")
        while peek() == "'":
            take()
            value = rows & ~value
        return value

    def both():
        value = factor()
        while peek() in ("*", "&"):
            take()
            value &= factor()
        return value

    def differ():
        value = both()
        while peek() == "^":
            take()
            value ^= both()
        return value

    def either():
        value = differ()
        while peek() in ("+", "|"):
            take()
            value |= differ()
        return value

    value = either()
    if position != len(tokens):
        raise ParseError(f"unparsed function: {function}")
    return value


def partitions(items):
    """Every way of splitting a list into groups"""
    if not items:
        yield []
        return
    first, rest = items[0], items[1:]
    for groups in partitions(rest):
        yield [[first]] + groups
        for at in range(len(groups)):
            yield groups[:at] + [[first] + groups[at]] + groups[at + 1:]


def inverting_kind(cell):
    """AOI22, OAI211 and the like for a one-output cell whose function is an AND-OR or OR-AND with an inverted output"""
    outputs = [pin for pin, attributes in cell["pins"].items() if attributes.get("direction") == "output"]
    if len(outputs) != 1 or "function" not in cell["pins"][outputs[0]]:
        return None
    inputs = sorted(cell["inputs"])
    function = cell["pins"][outputs[0]]["function"]
    if not set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", function)) <= cell["inputs"]:
        return None
    table = truth_table(function, inputs)
    rows = (1 << (1 << len(inputs))) - 1
    masks = [truth_table(name, inputs) for name in inputs]
    for groups in partitions(list(range(len(inputs)))):
        if len(groups) < 2 or len(groups) == len(inputs):
            continue
        products = 0
        sums = rows
        for group in groups:
            product = rows
            total = 0
            for index in group:
                product &= masks[index]
                total |= masks[index]
            products |= product
            sums &= total
        sizes = "".join(str(len(group)) for group in sorted(groups, key=len, reverse=True))
        if table == rows & ~products:
            return "AOI" + sizes
        if table == rows & ~sums:
            return "OAI" + sizes
    return None


def liberty_cells(platform, flavour):
    """Cells of every Liberty file of a threshold flavour at the slow corner"""
    paths = sorted(glob.glob(os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_*_{flavour}_SS_nldm_*.lib*")))
    if not paths:
        raise ParseError(f"no {flavour} SS Liberty file in {platform}")
    cells = {}
    for path in paths:
        cells.update(read_liberty(path))
    return cells


def drive(cell):
    """Output load limit, input load and area: the smallest tuple is the weakest cell"""
    try:
        output_limit = max(float(attributes["max_capacitance"]) for attributes in cell["pins"].values()
                           if attributes.get("direction") == "output")
        input_load = sum(float(attributes["capacitance"]) for attributes in cell["pins"].values()
                         if attributes.get("direction") == "input")
    except (KeyError, ValueError) as error:
        raise ParseError(f"a pin without a load figure: {error}")
    return (output_limit, input_load, cell["area"])


def banned_masters(platform):
    """The lowest-drive SLVT variant of each four-input AOI and OAI function, with its stand-in

    The stand-in has the same function, pins and area, so the same footprint in
    rows of one height, in the fastest other flavour that has one."""
    variants = {}
    fastest = liberty_cells(platform, FLAVOURS[0])
    for name, cell in fastest.items():
        if len(cell["inputs"]) != 4:
            continue
        kind = inverting_kind(cell)
        if kind is None:
            continue
        if cell["area"] is None:
            raise ParseError(f"{name}: no area")
        variants.setdefault(kind, []).append((drive(cell), name))

    others = [liberty_cells(platform, flavour) for flavour in FLAVOURS[1:]]
    banned = []
    for kind, cells in sorted(variants.items()):
        cells.sort()
        weakest, name = cells[0]
        if len(cells) > 1 and cells[1][0][:2] == weakest[:2]:
            raise ParseError(f"{kind}: {name} and {cells[1][1]} have the same drive")
        cell = fastest[name]
        stand_in = None
        for library in others:
            for other_name, other in sorted(library.items()):
                if (other["area"] == cell["area"] and other["pins"].keys() == cell["pins"].keys()
                        and other["inputs"] == cell["inputs"] and inverting_kind(other) == kind
                        and truth_table(other["functions"][0], sorted(other["inputs"]))
                        == truth_table(cell["functions"][0], sorted(cell["inputs"]))):
                    stand_in = other_name
                    break
            if stand_in:
                break
        if stand_in is None:
            raise ParseError(f"{name}: no cell of the same function and footprint in another flavour")
        banned.append((name, kind, weakest, stand_in))
    if not banned:
        raise ParseError("no four-input AOI or OAI cell in the Liberty files")
    return banned


def component_statements(path):
    """The statements of the COMPONENTS section of a DEF, each as a list of words"""
    with open(path) as file:
        text = file.read()
    section = re.search(r"^COMPONENTS\s+([0-9]+)\s*;\s*$(.*?)^END COMPONENTS\s*$", text, flags=re.S | re.M)
    if not section:
        raise ParseError(f"{path}: no COMPONENTS section")
    declared = int(section.group(1))
    statements = []
    statement = []
    for token in section.group(2).split():
        if token != ";":
            statement.append(token)
            continue
        if len(statement) < 3 or statement[0] != "-" or (len(statement) > 3 and statement[3] != "+"):
            raise ParseError(f"{path}: unparsed component: {' '.join(statement)[:80]}")
        statements.append(statement)
        statement = []
    if statement:
        raise ParseError(f"{path}: unterminated component: {' '.join(statement)[:80]}")
    if len(statements) != declared:
        raise ParseError(f"{path}: {len(statements)} components read, {declared} declared")
    return statements


def read_components(path):
    """Master of each component in the COMPONENTS section of a DEF"""
    return [statement[2] for statement in component_statements(path)]


def read_placements(path):
    """Master, placement status, origin and orientation of each component of a DEF"""
    placements = {}
    for statement in component_statements(path):
        place = None
        for at, word in enumerate(statement):
            if word in ("PLACED", "FIXED", "COVER") and statement[at - 1] == "+":
                point = statement[at + 1:at + 6]
                if len(point) != 5 or point[0] != "(" or point[3] != ")":
                    raise ParseError(f"{path}: unparsed placement: {' '.join(statement)[:80]}")
                place = (word, int(point[1]), int(point[2]), point[4])
        if place is None:
            raise ParseError(f"{path}: component {statement[1]} is not placed")
        if statement[1] in placements:
            raise ParseError(f"{path}: component {statement[1]} twice")
        placements[statement[1]] = (statement[2],) + place
    return placements


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", nargs="?", help="count the banned cells placed in this DEF")
    parser.add_argument("--dont-use", metavar="FILE", help="write the banned cells and their stand-ins to FILE")
    parser.add_argument("--max-pct", type=float, default=100 * BUDGET, help="largest share of banned instances")
    arguments = parser.parse_args()
    if not arguments.def_file and not arguments.dont_use:
        parser.error("give a DEF, --dont-use FILE, or both")
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")

    try:
        banned = banned_masters(platform)
        masters = read_components(arguments.def_file) if arguments.def_file else None
    except (OSError, ValueError, ParseError) as error:
        print(f"FAIL banned_cells {error}")
        return 1

    if arguments.dont_use:
        lines = [f"# Banned cells of the kit update and their stand-ins, by scripts/banned_cells.py from {platform}"]
        lines += [f"{name} {stand_in}" for name, _, _, stand_in in banned]
        with open(arguments.dont_use, "w") as file:
            file.write("\n".join(lines) + "\n")
    if masters is None:
        for name, kind, (output_limit, input_load, area), stand_in in banned:
            print(f"banned {name:26s} {kind:7s} drive {output_limit:g} fF, inputs {input_load:.3f} fF, "
                  f"area {area:g} um2, stand-in {stand_in}")
        return 0

    cells = [master for master in masters if not PHYSICAL_ONLY.match(master)]
    total = 0
    for name, kind, (output_limit, input_load, area), stand_in in banned:
        count = cells.count(name)
        total += count
        print(f"banned {name:26s} {kind:7s} drive {output_limit:g} fF, inputs {input_load:.3f} fF, "
              f"area {area:g} um2, {count} instances")
    share = total / len(cells) if cells else 1.0
    verdict = "PASS" if cells and 100 * share <= arguments.max_pct else "FAIL"
    print(f"{verdict} banned_cells {total} of {len(cells)} instances ({100 * share:.2f}%), at most {arguments.max_pct:g}%, "
          f"taps and fill left out of {len(masters)} components")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
