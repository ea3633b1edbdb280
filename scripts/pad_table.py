#!/usr/bin/env python3
"""Pad list of the integration notes, from the final DEF and the pads' Liberty."""

import argparse
import re
import sys
import textwrap
from pathlib import Path

SIDES = ("west", "south", "east", "north")
SIDE_OF_ORIENTATION = {"FW": "west", "N": "south", "W": "east", "FS": "north"}
SUPPLY_PADS = {
    "sg13g2_IOPadVdd": ("core supply", "VDD"),
    "sg13g2_IOPadVss": ("core ground", "VSS"),
    "sg13g2_IOPadIOVdd": ("I/O supply", "IOVDD"),
    "sg13g2_IOPadIOVss": ("I/O ground", "IOVSS"),
}
BOND_PAD_PREFIX = "IO_BOND_"


def fail(message):
    print(f"FAIL pad_table: {message}")
    sys.exit(1)


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
    if not match:
        fail(f"the DEF has no {name} section")
    return match.group(1)


def read_layout(path):
    text = Path(path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) / units for value in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M).groups()]

    pads = {}
    bond_pads = {}
    for name, master, x, y, orientation in re.findall(
            r"^\s+- (\S+) (sg13g2_IOPad\w+|bondpad_\w+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)",
            section(text, "COMPONENTS"), re.M):
        place = (int(x) / units, int(y) / units, orientation)
        if master.startswith("bondpad_"):
            bond_pads[name] = (master, place)
        else:
            pads[name] = (master, place)

    # Port of each signal pad, from the nets that join a port to a pad's pad pin. The router
    # writes the port nets among the special nets.
    ports = {}
    nets = section(text, "SPECIALNETS") + section(text, "NETS")
    for net in re.findall(r"^\s+- (.*?);", nets, re.M | re.S):
        port = re.search(r"\( PIN (\S+) \)", net)
        if not port:
            continue
        for instance in re.findall(r"\( (\S+) pad \)", net):
            if instance in pads:
                ports[instance] = port.group(1).replace("\\", "")
    return die, pads, bond_pads, ports


def read_drives(path):
    text = Path(path).read_text()
    drives = {}
    for cell, body in re.findall(r"cell \((sg13g2_IOPad\w+)\) \{(.*?)\n  \}", text, re.S):
        current = re.search(r"drive_current : ([\d.]+);", body)
        tristate = "three_state" in body
        drives[cell] = (f"{float(current.group(1)):g} mA" if current else "", tristate)
    return drives


def lef_size(path, master):
    text = Path(path).read_text()
    match = re.search(rf"^MACRO {master}\b.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S)
    if not match:
        fail(f"no size of {master} in {path}")
    return float(match.group(1)), float(match.group(2))


def rows_for(args):
    die, pads, bond_pads, ports = read_layout(args.def_file)
    drives = read_drives(args.io_lib)
    bond_size = None
    rows = []
    for name, (master, (_, _, orientation)) in pads.items():
        side = SIDE_OF_ORIENTATION.get(orientation)
        if side is None:
            fail(f"{name} has orientation {orientation}")
        bond = bond_pads.get(BOND_PAD_PREFIX + name)
        if bond is None:
            fail(f"{name} has no bond pad {BOND_PAD_PREFIX}{name}")
        bond_master, (bond_x, bond_y, _) = bond
        if bond_size is None:
            bond_size = lef_size(args.bond_lef, bond_master)
        centre = (bond_x + bond_size[0] / 2, bond_y + bond_size[1] / 2)

        if master in SUPPLY_PADS:
            function, net = SUPPLY_PADS[master]
            pin, drive = net, ""
            supply = f"{net} ({args.core_volts} V)" if net == "VDD" else (
                f"{net} ({args.io_volts} V)" if net == "IOVDD" else net)
        else:
            if name not in ports:
                fail(f"signal pad {name} reaches no port")
            pin = ports[name]
            drive, tristate = drives.get(master, ("", False))
            function = "tri-state output" if tristate else ("output" if drive else "input")
            supply = f"IOVDD ({args.io_volts} V levels)"
        rows.append({"side": side, "pin": pin, "instance": name, "cell": master, "function": function,
                     "drive": drive, "supply": supply, "centre": centre})
    return die, bond_size, rows


# Pads are numbered anticlockwise from the north end of the west side
def order_key(row):
    x, y = row["centre"]
    position = {"west": -y, "south": x, "east": y, "north": -x}[row["side"]]
    return SIDES.index(row["side"]), position


def write_table(args):
    die, bond_size, rows = rows_for(args)
    rows.sort(key=order_key)
    if len(rows) != args.pads:
        fail(f"{len(rows)} pads in the layout, {args.pads} expected")
    pitches = []
    for first, second in zip(rows, rows[1:]):
        if first["side"] == second["side"]:
            pitches.append(round(abs(first["centre"][0] - second["centre"][0])
                                 + abs(first["centre"][1] - second["centre"][1]), 3))

    lines = [f".. Written by scripts/pad_table.py from {args.def_file}", ".. (make pad-table), not by hand", ""]
    summary = (
        f"The die is {die[2] - die[0]:,.0f} by {die[3] - die[1]:,.0f} um, with the origin at its "
        f"south-west corner. It carries {len(rows)} bond pads of {bond_size[0]:g} by {bond_size[1]:g} um, "
        f"at a pitch of at least {min(pitches):g} um along a side. Pads are numbered anticlockwise from "
        f"the north end of the west side, and each position is the centre of the bond pad.")
    lines += textwrap.wrap(summary, 78) + [""]
    for side in SIDES:
        side_rows = [row for row in rows if row["side"] == side]
        lines += [f".. list-table:: {side.capitalize()} side", "   :header-rows: 1", "",
                  "   * - Pad", "     - Pin", "     - Cell", "     - Function", "     - Drive",
                  "     - Supply", "     - Centre (um)"]
        for row in side_rows:
            number = rows.index(row) + 1
            x, y = row["centre"]
            cells = [str(number), f"``{row['pin']}``", row["cell"], row["function"], row["drive"],
                     row["supply"], f"{x:,.1f}, {y:,.1f}"]
            lines.append(f"   * - {cells[0]}")
            lines += [f"     - {cell}".rstrip() for cell in cells[1:]]
        lines.append("")
    Path(args.out).write_text("\n".join(lines))
    counts = {side: sum(row["side"] == side for row in rows) for side in SIDES}
    print(f"pad_table: {len(rows)} pads ({', '.join(f'{side} {count}' for side, count in counts.items())}), "
          f"die {die[2]:g} um, written to {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--io-lib", required=True)
    parser.add_argument("--bond-lef", required=True)
    parser.add_argument("--io-volts", default="3.3")
    parser.add_argument("--core-volts", default="1.2")
    parser.add_argument("--pads", type=int, default=64)
    parser.add_argument("--out", required=True)
    write_table(parser.parse_args())


if __name__ == "__main__":
    main()
