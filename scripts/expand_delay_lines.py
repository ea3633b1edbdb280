#!/usr/bin/env python3
"""Put the kit delay cells of each stagger delay line back into a synthesized netlist.

Synthesis keeps rtl/delay_line.v as a box. Each box instance becomes its chain of cells,
named as in the RTL (INSTANCE.g_cell[i].u_cell), with the taps as new nets.
"""
import argparse
import re
import sys

BOX = re.compile(
    r"^(?P<indent>\s*)delay_line\s+#\(\s*\.CELLS\((?P<cells>[^)]*)\)\s*\)\s+(?P<name>\\\S+|\w+)\s*\(\s*"
    r"\.delay_in\((?P<din>[^()]*)\),\s*\.delay_out\((?P<dout>[^()]*)\)\s*\);\s*$",
    re.MULTILINE)


def cell_count(text):
    text = text.strip()
    match = re.fullmatch(r"(?:\d+)?'s?([hdb])([0-9a-fA-F_]+)", text)
    if match:
        return int(match.group(2).replace("_", ""), {"h": 16, "d": 10, "b": 2}[match.group(1)])
    return int(text)


def net(text):
    text = text.strip()
    return text + " " if text.startswith("\\") else text


def expand(match, cell, wires):
    name = match.group("name").lstrip("\\")
    count = cell_count(match.group("cells"))
    if count < 1:
        raise ValueError(f"{name}: a delay line of {count} cells")
    indent = match.group("indent")
    taps = [net(match.group("din"))]
    for index in range(1, count):
        tap = f"\\{name}.tap[{index}] "
        taps.append(tap)
        wires.append(f"  wire {tap};")
    taps.append(net(match.group("dout")))
    lines = []
    for index in range(count):
        lines.append(f"{indent}{cell} \\{name}.g_cell[{index}].u_cell  (\n"
                     f"{indent}  .X({taps[index + 1]}),\n"
                     f"{indent}  .A({taps[index]})\n"
                     f"{indent});")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cell", default="sg13g2_dlygate4sd3_1")
    parser.add_argument("--expect", type=int, required=True, help="delay lines in the netlist")
    args = parser.parse_args()

    text = open(args.netlist).read()
    wires = []
    found = []

    def replace(match):
        found.append(match.group("name"))
        return expand(match, args.cell, wires)

    text = BOX.sub(replace, text)
    if len(found) != args.expect:
        sys.exit(f"expand_delay_lines: {len(found)} delay lines found, {args.expect} expected")
    if re.search(r"^\s*delay_line\b", text, re.MULTILINE):
        sys.exit("expand_delay_lines: a delay_line instance is left in an unknown form")
    # Tap nets are declared at the head of the top module, after its port list
    head = re.search(r"^module\s+\S+\s*\([^;]*\);\n", text, re.MULTILINE)
    if head is None:
        sys.exit("expand_delay_lines: no module header")
    text = text[:head.end()] + "\n".join(wires) + "\n" + text[head.end():]
    with open(args.out, "w") as out:
        out.write(text)
    print(f"expand_delay_lines: {len(found)} delay lines, {len(wires) + len(found)} cells, into {args.out}")


if __name__ == "__main__":
    main()
