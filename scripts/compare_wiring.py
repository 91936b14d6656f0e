#!/usr/bin/env python3
"""Wiring comparison of two DEF files of one layout"""

import argparse
import collections
import sys

# Statements of one line outside the sections
HEADER_STATEMENTS = {
    "VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID",
    "TECHNOLOGY", "HISTORY", "NAMESCASESENSITIVE", "COMPONENTMASKSHIFT",
}
SECTIONS = {
    "VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "PINS", "PINPROPERTIES", "BLOCKAGES", "FILLS", "SLOTS",
    "STYLES", "SCANCHAINS", "PROPERTYDEFINITIONS", "COMPONENTS", "NETS", "SPECIALNETS",
}
REQUIRED_SECTIONS = ("COMPONENTS", "NETS", "SPECIALNETS")
ROUTING_STATUSES = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
# Parts of a special wire that a plus sign brings in without ending the wire
SPECIAL_WIRE_PARTS = {"SHAPE", "STYLE", "MASK"}
PLACEMENT_STATUSES = {"PLACED", "FIXED", "COVER", "UNPLACED"}


class DefError(Exception):
    pass


class Layout:
    def __init__(self):
        self.header = []
        self.sections = {}
        self.counts = {}


def read_def(path):
    """Split a DEF into its header statements and the statements of each section"""
    layout = Layout()
    section = None
    statement = []
    ended = False
    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            where = f"{path}:{number}"
            if ended:
                raise DefError(f"{where}: text after END DESIGN: {text[:80]}")
            if section is None:
                words = text.split()
                if words[0] == "END" and words[1:] == ["DESIGN"]:
                    ended = True
                elif words[0] in SECTIONS and len(words) == 3 and words[2] == ";":
                    section = words[0]
                    if section in layout.sections:
                        raise DefError(f"{where}: second {section} section")
                    layout.sections[section] = []
                    layout.counts[section] = int(words[1])
                elif words[0] in HEADER_STATEMENTS and text.endswith(";"):
                    layout.header.append(" ".join(words))
                else:
                    raise DefError(f"{where}: unparsed line: {text[:80]}")
                continue
            if not statement and text.split() == ["END", section]:
                found = len(layout.sections[section])
                if found != layout.counts[section]:
                    raise DefError(f"{where}: {section} holds {found} statements, its head says {layout.counts[section]}")
                section = None
                continue
            if not statement and not text.startswith("-"):
                raise DefError(f"{where}: unparsed line in {section}: {text[:80]}")
            statement.append(text)
            if text.endswith(";"):
                layout.sections[section].append(" ".join(statement).split())
                statement = []
    if section is not None:
        raise DefError(f"{path}: the {section} section has no end")
    if not ended:
        raise DefError(f"{path}: no END DESIGN")
    for name in REQUIRED_SECTIONS:
        if name not in layout.sections:
            raise DefError(f"{path}: no {name} section")
    return layout


def plain_name(name):
    return name.replace("\\", "")


def group_values(tokens, start, where):
    """Read the values of the parenthesized group at start, and the index after it"""
    end = start + 1
    while end < len(tokens) and tokens[end] != ")":
        end += 1
    if end == len(tokens):
        raise DefError(f"{where}: unclosed parenthesis")
    return tokens[start + 1:end], end + 1


def normalize_segment(status, tokens, where):
    """Normalize one wire from ROUTED or NEW to the next, giving each starred value the one before it"""
    result = [status]
    previous = None
    points = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            values, index = group_values(tokens, index, where)
            if result[-1] == "RECT" or len(values) not in (2, 3):
                result.append(("(",) + tuple(values))
                continue
            if "*" in values and previous is None:
                raise DefError(f"{where}: starred value without a point before it")
            values = tuple(previous[i] if value == "*" and i < len(previous) else value
                           for i, value in enumerate(values))
            previous = values
            points.append(len(result))
            result.append(values)
            continue
        if token == ")":
            raise DefError(f"{where}: stray parenthesis")
        result.append(token)
        index += 1
    # A wire that ends in its second point reads the same both ways
    if len(points) == 2 and points[1] == points[0] + 1 == len(result) - 1:
        first, second = result[points[0]], result[points[1]]
        result[points[0]], result[points[1]] = min(first, second), max(first, second)
    return tuple(result)


def parse_net(tokens, where):
    """Split a net statement into its name, its connections, its other parts and its wires"""
    if tokens[0] != "-" or tokens[-1] != ";":
        raise DefError(f"{where}: malformed net statement")
    name = tokens[1]
    index = 2
    connections = []
    while index < len(tokens) - 1 and tokens[index] != "+":
        if tokens[index] != "(":
            raise DefError(f"{where}: net {name}: unparsed connection at {tokens[index]}")
        values, index = group_values(tokens, index, where)
        connections.append(tuple(values))
    parts = []
    wires = collections.Counter()
    while index < len(tokens) - 1:
        if tokens[index] != "+":
            raise DefError(f"{where}: net {name}: unparsed token {tokens[index]}")
        keyword = tokens[index + 1]
        end = index + 2
        if keyword in ROUTING_STATUSES:
            while end < len(tokens) - 1 and not (tokens[end] == "+" and tokens[end + 1] not in SPECIAL_WIRE_PARTS):
                end += 1
            segment = []
            for token in tokens[index + 2:end]:
                if token == "NEW":
                    wires[normalize_segment(keyword, segment, where)] += 1
                    segment = []
                else:
                    segment.append(token)
            if not segment:
                raise DefError(f"{where}: net {name}: empty wire after {keyword}")
            wires[normalize_segment(keyword, segment, where)] += 1
        else:
            while end < len(tokens) - 1 and tokens[end] != "+":
                end += 1
            parts.append(tuple(tokens[index + 1:end]))
        index = end
    return name, sorted(connections), sorted(parts), wires


def net_table(statements, path, section):
    table = {}
    for number, tokens in enumerate(statements, 1):
        name, connections, parts, wires = parse_net(tokens, f"{path} {section} statement {number}")
        key = plain_name(name)
        if key in table:
            raise DefError(f"{path}: net {name} is in {section} twice")
        table[key] = (connections, parts, wires)
    return table


def parse_component(tokens, where):
    """Read a component's name, master, placement status, location and orientation, and its other parts"""
    if len(tokens) < 4 or tokens[0] != "-" or tokens[-1] != ";":
        raise DefError(f"{where}: malformed component statement")
    name, master = tokens[1], tokens[2]
    placement = None
    parts = []
    index = 3
    while index < len(tokens) - 1:
        if tokens[index] != "+":
            raise DefError(f"{where}: component {name}: unparsed token {tokens[index]}")
        keyword = tokens[index + 1]
        end = index + 2
        while end < len(tokens) - 1 and tokens[end] != "+":
            end += 1
        value = tuple(tokens[index + 2:end])
        if keyword in PLACEMENT_STATUSES:
            if keyword != "UNPLACED" and (len(value) != 5 or value[0] != "(" or value[3] != ")"):
                raise DefError(f"{where}: component {name}: unparsed placement {' '.join(value)}")
            placement = (keyword,) + value
        else:
            parts.append((keyword,) + value)
        index = end
    return name, (master, placement, tuple(sorted(parts)))


def component_table(statements, path):
    table = {}
    for number, tokens in enumerate(statements, 1):
        name, entry = parse_component(tokens, f"{path} COMPONENTS statement {number}")
        if name in table:
            raise DefError(f"{path}: component {name} is listed twice")
        table[name] = entry
    return table


def other_statements(layout, section):
    """Statements of a section in sorted order, a group's members sorted too, since their order means nothing"""
    statements = []
    for tokens in layout.sections.get(section, []):
        if section == "GROUPS":
            end = tokens.index("+") if "+" in tokens else len(tokens) - 1
            tokens = tokens[:2] + sorted(tokens[2:end]) + tokens[end:]
        statements.append(tuple(tokens))
    return sorted(statements)


def read_names(path):
    names = []
    with open(path) as source:
        for line in source:
            name = line.strip()
            if name and not name.startswith("#"):
                names.append(plain_name(name))
    if not names:
        raise DefError(f"{path} names no net")
    return names


def show(names, limit=40):
    listed = " ".join(names[:limit])
    return listed + (f" and {len(names) - limit} more" if len(names) > limit else "")


def describe_difference(before, after):
    if before is None or after is None:
        return "only in " + ("the final DEF" if before is None else "the start DEF")
    notes = []
    if before[0] != after[0]:
        notes.append("connections")
    if before[1] != after[1]:
        notes.append("attributes")
    if before[2] != after[2]:
        lost = sum((before[2] - after[2]).values())
        gained = sum((after[2] - before[2]).values())
        notes.append(f"{lost} wires gone, {gained} new")
    return ", ".join(notes)


def compare(start_path, final_path, changed_path):
    failures = []
    changed = read_names(changed_path)
    print(f"compare: reading {start_path}", flush=True)
    start = read_def(start_path)
    print(f"compare: reading {final_path}", flush=True)
    final = read_def(final_path)

    # Nets, the clock nets among them
    start_nets = net_table(start.sections["NETS"], start_path, "NETS")
    final_nets = net_table(final.sections["NETS"], final_path, "NETS")
    missing = [name for name in changed if name not in final_nets]
    if missing:
        failures.append(f"changed nets missing from the final DEF: {show(missing)}")
    new = [name for name in changed if name not in start_nets]
    if new:
        print(f"compare: changed nets new since the start: {len(new)}")
    names = sorted(set(start_nets) | set(final_nets))
    differing = [name for name in names if start_nets.get(name) != final_nets.get(name)]
    changed_set = set(changed)
    untouched = [name for name in differing if name not in changed_set]
    unrouted = [name for name in changed if name in final_nets
                and len(final_nets[name][0]) > 1 and not final_nets[name][2]]
    clocks = [name for name in names if ("USE", "CLOCK") in (start_nets.get(name) or final_nets[name])[1]]
    clocks_equal = [name for name in clocks if name not in differing]
    print(f"compare: nets compared {len(names)}, equal {len(names) - len(differing)}, differing {len(differing)}")
    print(f"compare: clock nets compared {len(clocks)}, equal {len(clocks_equal)}")
    print(f"compare: changed nets {len(changed)}, of them differing {len([n for n in differing if n in changed_set])}")
    if differing:
        print(f"compare: differing nets: {show(differing)}")
    for name in untouched[:10]:
        print(f"compare: untouched net {name} differs: {describe_difference(start_nets.get(name), final_nets.get(name))}")
    if untouched:
        failures.append(f"{len(untouched)} untouched nets differ: {show(untouched)}")
    if unrouted:
        failures.append(f"{len(unrouted)} changed nets have no wire: {show(unrouted)}")

    # Special nets
    start_special = net_table(start.sections["SPECIALNETS"], start_path, "SPECIALNETS")
    final_special = net_table(final.sections["SPECIALNETS"], final_path, "SPECIALNETS")
    special_names = sorted(set(start_special) | set(final_special))
    special_differing = [name for name in special_names if start_special.get(name) != final_special.get(name)]
    print(f"compare: special nets compared {len(special_names)}, equal {len(special_names) - len(special_differing)}")
    if special_differing:
        failures.append(f"special nets differ: {show(special_differing)}")

    # Components
    start_components = component_table(start.sections["COMPONENTS"], start_path)
    final_components = component_table(final.sections["COMPONENTS"], final_path)
    component_names = sorted(set(start_components) | set(final_components))
    component_differing = [name for name in component_names
                           if start_components.get(name) != final_components.get(name)]
    print(f"compare: components compared {len(component_names)}, equal {len(component_names) - len(component_differing)}")
    for name in component_differing[:10]:
        print(f"compare: component {name}: {start_components.get(name)} -> {final_components.get(name)}")
    if component_differing:
        failures.append(f"{len(component_differing)} components moved, added, removed or resized: {show(component_differing)}")

    # Everything else, statement by statement
    other = sorted((set(start.sections) | set(final.sections)) - set(REQUIRED_SECTIONS))
    other_differing = [name for name in other
                       if other_statements(start, name) != other_statements(final, name)]
    if start.header != final.header:
        other_differing.insert(0, "header")
    print(f"compare: other sections compared {len(other) + 1}, differing {len(other_differing)}"
          + (f" ({' '.join(other_differing)})" if other_differing else ""))
    if other_differing:
        failures.append(f"other parts differ: {' '.join(other_differing)}")

    summary = (f"nets {len(names)}, equal {len(names) - len(differing)}, differing {len(differing)} "
               f"(changed {len(changed)}, untouched {len(untouched)}), special nets equal "
               f"{len(special_names) - len(special_differing)} of {len(special_names)}, components equal "
               f"{len(component_names) - len(component_differing)} of {len(component_names)}")
    return failures, summary


def main():
    parser = argparse.ArgumentParser(description="Compare the wiring and cells of two DEF files of one layout.")
    parser.add_argument("start", help="DEF before the change")
    parser.add_argument("final", help="DEF after the change")
    parser.add_argument("changed", help="file of the changed nets' names, one a line")
    arguments = parser.parse_args()
    try:
        failures, summary = compare(arguments.start, arguments.final, arguments.changed)
    except (DefError, OSError, ValueError) as error:
        print(f"FAIL wiring: the comparison could not run: {error}")
        return 1
    for failure in failures:
        print(f"compare: {failure}")
    print(f"{'FAIL' if failures else 'PASS'} wiring: {summary}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
