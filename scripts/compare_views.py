#!/usr/bin/env python3
"""Compares two releases' hand-off views for integration: the abstract (LEF), the pad list
and the port timing of the timing models.

The abstract must be equal byte for byte, and the pad list line for line after the comment
that names the layout it was written from. The timing models must have the
same pins, directions and arcs (related pin, timing type, sense and tables); their values
are listed by how far they moved, since a new layout moves every delay a little. Exit 0 only
if every view was read and nothing that must be equal differs.
"""

import argparse
import re
import sys
from pathlib import Path

CORNERS = ("slow", "typ", "fast")


class ViewError(Exception):
    pass


def tokens(text):
    """Liberty as a flat token list: names, strings, punctuation."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse_groups(items, position=0):
    """Liberty groups as (kind, argument, attributes, children) from the token list."""
    groups = []
    attributes = {}
    while position < len(items):
        token = items[position]
        if token == "}":
            return groups, attributes, position + 1
        name = token
        following = items[position + 1] if position + 1 < len(items) else None
        if following == ":":
            end = position + 2
            while end < len(items) and items[end] != ";":
                end += 1
            if end >= len(items):
                raise ViewError(f"attribute {name} has no end")
            attributes[name] = " ".join(items[position + 2:end]).strip('"')
            position = end + 1
        elif following == "(":
            end = position + 2
            depth = 1
            while end < len(items) and depth:
                if items[end] == "(":
                    depth += 1
                elif items[end] == ")":
                    depth -= 1
                end += 1
            if depth:
                raise ViewError(f"group {name} has no closing parenthesis")
            argument = " ".join(items[position + 2:end - 1])
            if end < len(items) and items[end] == "{":
                children, child_attributes, position = parse_groups(items, end + 1)
                groups.append((name, argument, child_attributes, children))
            else:
                # A complex attribute, such as values(...) or index_1(...)
                if not isinstance(attributes.get(name), list):
                    attributes[name] = []
                attributes[name].append(argument)
                position = end + (1 if end < len(items) and items[end] == ";" else 0)
        else:
            raise ViewError(f"unexpected token {name!r} near token {position}")
    return groups, attributes, position


def table_values(group):
    values = group[2].get("values")
    if not values:
        return []
    numbers = []
    for entry in values:
        for part in entry.replace('"', " ").replace(",", " ").split():
            numbers.append(float(part))
    return numbers


def read_liberty(path):
    """Pins of a timing model: direction, capacitance and arcs with their tables' range."""
    if not path.is_file():
        raise ViewError(f"{path} is missing")
    groups, _, _ = parse_groups(tokens(path.read_text()))
    libraries = [group for group in groups if group[0] == "library"]
    if len(libraries) != 1:
        raise ViewError(f"{path} holds {len(libraries)} libraries")
    cells = [group for group in libraries[0][3] if group[0] == "cell"]
    if len(cells) != 1:
        raise ViewError(f"{path} holds {len(cells)} cells")
    pins = {}

    def add_pin(name, group):
        arcs = {}
        for child in group[3]:
            if child[0] != "timing":
                continue
            key = (child[2].get("related_pin", ""), child[2].get("timing_type", "combinational"),
                   child[2].get("timing_sense", ""))
            tables = {}
            for table in child[3]:
                numbers = table_values(table)
                if not numbers:
                    raise ViewError(f"{path}: pin {name}, arc {key}: table {table[0]} has no values")
                tables[table[0]] = (min(numbers), max(numbers))
            # Arcs of one key are numbered in file order
            index = 0
            while key + (index,) in arcs:
                index += 1
            arcs[key + (index,)] = tables
        pins[name] = {
            "direction": group[2].get("direction"),
            "capacitance": group[2].get("capacitance"),
            "arcs": arcs,
        }

    for group in cells[0][3]:
        if group[0] == "pin":
            add_pin(group[1].strip('"'), group)
        elif group[0] == "bus":
            for child in group[3]:
                if child[0] == "pin":
                    add_pin(child[1].strip('"'), child)
    if not pins:
        raise ViewError(f"{path} has no pins")
    return pins


def without_header(text):
    """The text after its leading reST comment lines, which name the file it was written from."""
    lines = text.splitlines()
    while lines and lines[0].startswith(".. ") and "::" not in lines[0]:
        lines.pop(0)
    return lines


def compare_bytes(label, before, after, report, header=False):
    for path in (before, after):
        if not path.is_file():
            raise ViewError(f"{path} is missing")
    if header:
        old = without_header(before.read_text())
        new = without_header(after.read_text())
        if not old:
            raise ViewError(f"{before} has nothing after its header")
        if old == new:
            report.append(f"equal     {label}: {after.name}, {len(new)} lines after the header comment")
            return True
    elif before.read_bytes() == after.read_bytes():
        report.append(f"equal     {label}: {after.name}, {after.stat().st_size} bytes")
        return True
    else:
        old = before.read_text().splitlines()
        new = after.read_text().splitlines()
    changed = sum(1 for a, b in zip(old, new) if a != b) + abs(len(old) - len(new))
    first = next((i for i, (a, b) in enumerate(zip(old, new)) if a != b), min(len(old), len(new)))
    report.append(f"DIFFERENT {label}: {changed} lines differ, the first at line {first + 1}")
    return False


def compare_timing(corner, before, after, report, moved_limit):
    old = read_liberty(before)
    new = read_liberty(after)
    same = True
    if set(old) != set(new):
        report.append(f"DIFFERENT port timing {corner}: pins only before {sorted(set(old) - set(new))}, "
                      f"only after {sorted(set(new) - set(old))}")
        return False
    moves = []
    for pin in sorted(old):
        for field in ("direction", "capacitance"):
            if old[pin][field] != new[pin][field]:
                report.append(f"DIFFERENT port timing {corner}: {pin} {field} {old[pin][field]} -> {new[pin][field]}")
                same = False
        if set(old[pin]["arcs"]) != set(new[pin]["arcs"]):
            report.append(f"DIFFERENT port timing {corner}: {pin} arcs {sorted(old[pin]['arcs'])} -> "
                          f"{sorted(new[pin]['arcs'])}")
            same = False
            continue
        for arc, tables in old[pin]["arcs"].items():
            if set(tables) != set(new[pin]["arcs"][arc]):
                report.append(f"DIFFERENT port timing {corner}: {pin} arc {arc[:3]} tables "
                              f"{sorted(tables)} -> {sorted(new[pin]['arcs'][arc])}")
                same = False
                continue
            for table, (low, high) in tables.items():
                new_low, new_high = new[pin]["arcs"][arc][table]
                moves.append((max(abs(new_low - low), abs(new_high - high)), pin, arc, table,
                              low, high, new_low, new_high))
    arcs = sum(len(value["arcs"]) for value in old.values())
    if same:
        report.append(f"equal     port timing {corner}: {len(old)} pins, {arcs} arcs, same directions, "
                      f"capacitances, arcs and tables")
    moves.sort(key=lambda item: -item[0])
    if moves:
        largest = moves[0][0]
        report.append(f"          values at {corner}: {len(moves)} tables, largest move {largest * 1000:.1f} ps "
                      f"at the tables' first or last point")
        for move, pin, arc, table, low, high, new_low, new_high in moves[:moved_limit]:
            related, kind, sense, _ = arc
            report.append(f"            {pin:<16} {related:<10} {kind:<22} {table:<18} "
                          f"{low:8.4f}..{high:8.4f} -> {new_low:8.4f}..{new_high:8.4f} ns")
    return same


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, type=Path, help="views of the earlier release")
    parser.add_argument("--after", required=True, type=Path, help="views of this release")
    parser.add_argument("--out", type=Path, help="report file")
    parser.add_argument("--moved", type=int, default=6, help="largest moves listed a corner")
    args = parser.parse_args()

    report = [f"before {args.before}", f"after  {args.after}"]
    try:
        same = compare_bytes("abstract", args.before / "uplink_chip.lef", args.after / "uplink_chip.lef", report)
        same &= compare_bytes("pad list", args.before / "pads.rst", args.after / "pads.rst", report, header=True)
        for corner in CORNERS:
            name = f"uplink_chip_{corner}.lib"
            same &= compare_timing(corner, args.before / name, args.after / name, report, args.moved)
    except (ViewError, ValueError, OSError) as error:
        report.append(f"FAIL compare_views: {error}")
        same = None
    if same is None:
        verdict = "FAIL compare_views: a view could not be read"
    elif same:
        verdict = "PASS compare_views: abstract, pad list and port arcs equal"
    else:
        verdict = "FAIL compare_views: views differ"
    report.append(verdict)
    text = "\n".join(report) + "\n"
    if args.out:
        args.out.write_text(text)
    print(text, end="")
    return 0 if same else 1


if __name__ == "__main__":
    sys.exit(main())
