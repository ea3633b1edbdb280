#!/usr/bin/env python3
"""Holds a routed DEF, and optionally its netlist, to the spare-cell reserve that the spares stage reported."""

import argparse
import re
import sys
from collections import Counter, defaultdict

TREE_CELL = re.compile(r"^sg13g2_(buf|inv)_\d+$")
DELAY_CELL = re.compile(r"^sg13g2_dlygate4sd\d_\d+$")
SCAN_ENABLE_PAD = "u_pad_scan_en"
NEAR_CORNER_UM = 50.0
LONGEST_TREE = 64
TIE_FANOUT = 8


def read_report(path):
    report = {"clusters": {}, "cells": {}, "groups": {}}
    for line in open(path):
        words = line.split()
        if len(words) == 2 and words[0] == "clusters":
            report["count"] = int(words[1])
        elif len(words) == 3 and words[0] == "group":
            report["groups"][words[2]] = int(words[1])
        elif len(words) == 5 and re.fullmatch(r"spare_c\d+", words[0]):
            name, origin, x, y, group = words
            report["clusters"][name] = {"origin": origin, "x": float(x), "y": float(y), "group": int(group)}
        elif len(words) == 4 and words[0] == "cell":
            report["cells"][words[1]] = {"master": words[2], "cluster": words[3]}
    return report


def read_lef_pins(path):
    pins = {}
    text = open(path).read()
    for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
        name, body = match.groups()
        inputs, outputs = set(), set()
        for pin, pin_body in re.findall(r"PIN (\S+)(.*?)END \1", body, re.S):
            if re.search(r"USE\s+(POWER|GROUND)", pin_body):
                continue
            direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
            if direction and direction.group(1) == "INPUT":
                inputs.add(pin)
            elif direction and direction.group(1) == "OUTPUT":
                outputs.add(pin)
        pins[name] = (inputs, outputs)
    return pins


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for match in re.finditer(r"- (\S+) (\S+)([^;]*);", section):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \)", rest)
        components[name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
        }
    net_of = {}
    members = defaultdict(list)
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for entry in re.split(r"\n\s*- ", section)[1:]:
        name, _, rest = entry.partition(" ")
        head = re.split(r"\+|;", rest, maxsplit=1)[0]
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head):
            net_of[(inst, pin)] = name
            members[name].append((inst, pin))
    return components, net_of, members


def read_netlist(path):
    cells = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\(", open(path).read(), re.M):
        cells[match.group(2)] = match.group(1)
    return cells


def driver_of(net, members, components, lef_pins):
    for inst, pin in members.get(net, []):
        master = components.get(inst, {}).get("master")
        if master in lef_pins and pin in lef_pins[master][1]:
            return inst, pin
    return None


def reaches_scan_enable(net, members, components, lef_pins, net_of):
    """True when the net, or a net that drives it through buffers, delay
    cells and an even number of inverters, also feeds the scan enable of one
    of the design's scan flops or comes from the scan_en pad. Fanout and hold
    repair can give the spare flops a branch of their own on scan_en."""
    inverters = 0
    for _ in range(LONGEST_TREE):
        driver = driver_of(net, members, components, lef_pins)
        if inverters % 2 == 0:
            if (SCAN_ENABLE_PAD, "p2c") in members.get(net, []):
                return True
            for inst, pin in members.get(net, []):
                if (pin == "SCE" and not inst.startswith("spare_")
                        and components.get(inst, {}).get("master", "").startswith("sg13g2_sdfrbp")):
                    return True
        if driver is None or not (TREE_CELL.match(components[driver[0]]["master"])
                                  or DELAY_CELL.match(components[driver[0]]["master"])):
            return False
        if "_inv_" in components[driver[0]]["master"]:
            inverters += 1
        net = net_of.get((driver[0], "A"))
        if net is None:
            return False
    return False


def clock_group(net, roots, members, components, lef_pins, net_of):
    """Group whose root clock reaches the net through buffers and inverters, and how many inverters."""
    inverters = 0
    for _ in range(LONGEST_TREE):
        if net in roots:
            return roots[net], inverters, None
        driver = driver_of(net, members, components, lef_pins)
        if driver is None:
            return None, inverters, f"net {net} has no driver"
        master = components[driver[0]]["master"]
        if not TREE_CELL.match(master):
            return None, inverters, f"net {net} is driven by {driver[0]} ({master}), not a group clock"
        inverters += master.startswith("sg13g2_inv")
        net = net_of.get((driver[0], "A"))
        if net is None:
            return None, inverters, f"{driver[0]} has no input net"
    return None, inverters, f"no group clock within {LONGEST_TREE} tree cells"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--used", help="report of a metal-only patch, whose 'cell NAME ...' lines name the spares it took")
    args = parser.parse_args()

    report = read_report(args.report)
    lef_pins = read_lef_pins(args.lef)
    components, net_of, members = read_def(args.def_file)
    faults = []
    used = set()
    if args.used:
        used = {line.split()[1] for line in open(args.used) if line.startswith("cell ")}
        if not used:
            faults.append(f"{args.used} names no cell")
        for name in sorted(used - set(report["cells"])):
            faults.append(f"{name}, taken by the patch, is not a spare cell")

    # Clusters and their mix
    clusters = report["clusters"]
    if report.get("count") != len(clusters) or not clusters:
        faults.append(f"report lists {len(clusters)} clusters against a count of {report.get('count')}")
    mixes = defaultdict(Counter)
    for name, cell in report["cells"].items():
        mixes[cell["cluster"]][cell["master"]] += 1
    reference = mixes[min(mixes, key=lambda c: int(c[7:]))] if mixes else Counter()
    if reference["sg13g2_tiehi"] < 1 or reference["sg13g2_tielo"] < 1:
        faults.append("a cluster needs a sg13g2_tiehi and a sg13g2_tielo")
    for name in clusters:
        if mixes[name] != reference:
            faults.append(f"{name} holds {dict(mixes[name])}, not {dict(reference)}")

    # Cells, placed near their cluster
    for name, cell in report["cells"].items():
        found = components.get(name)
        if found is None:
            faults.append(f"{name} ({cell['master']}) is missing")
            continue
        if found["master"] != cell["master"]:
            faults.append(f"{name} is {found['master']}, not {cell['master']}")
        if found["status"] not in ("PLACED", "FIXED"):
            faults.append(f"{name} is {found['status']}")
            continue
        corner = clusters.get(cell["cluster"])
        if corner and max(abs(found["x"] - corner["x"]), abs(found["y"] - corner["y"])) > NEAR_CORNER_UM:
            faults.append(f"{name} lies at ({found['x']:.2f}, {found['y']:.2f}), over {NEAR_CORNER_UM} um from its cluster")
    extra = sorted(name for name in components if name.startswith("spare_") and name not in report["cells"])
    if extra:
        faults.append(f"{len(extra)} spare cells not in the report, such as {extra[0]}")

    # Ties and clocks
    roots = report["groups"]
    if sorted(roots.values()) != [0, 1, 2, 3]:
        faults.append("report lists no clock net for every one of the four groups")
    for name, cell in report["cells"].items():
        if name not in components or cell["master"] not in lef_pins:
            continue
        cluster = cell["cluster"]
        for pin in sorted(lef_pins[cell["master"]][0]):
            net = net_of.get((name, pin))
            if net is None:
                faults.append(f"{name}/{pin} is open")
            elif cell["master"].startswith("sg13g2_sdfrbp") and pin == "CLK":
                group, inverters, fault = clock_group(net, roots, members, components, lef_pins, net_of)
                if fault:
                    faults.append(f"{name}/CLK: {fault}")
                elif group != clusters[cluster]["group"]:
                    faults.append(f"{name}/CLK is on group {group}'s clock, not group {clusters[cluster]['group']}'s")
                elif inverters % 2:
                    faults.append(f"{name}/CLK sits behind {inverters} inverters")
            elif name in used and cell["master"].startswith("sg13g2_sdfrbp") and pin == "SCD":
                driver = driver_of(net, members, components, lef_pins)
                if driver is None or not driver[0].startswith(cluster + "_tielo"):
                    faults.append(f"{name}/SCD is on {net}, not tied low, so the register joined a chain")
            elif name in used:
                driver = driver_of(net, members, components, lef_pins)
                if driver is None:
                    faults.append(f"{name}/{pin} is on {net}, which has no driver")
                elif re.match(r"spare_c\d+_tie(hi|lo)_", driver[0]):
                    faults.append(f"{name}/{pin} is still on the tie {driver[0]}, though the patch took the cell")
            elif cell["master"].startswith("sg13g2_sdfrbp") and pin == "SCE":
                if not reaches_scan_enable(net, members, components, lef_pins, net_of):
                    faults.append(f"{name}/SCE is on {net}, which reaches no scan enable of the design's flops")
            else:
                driver = driver_of(net, members, components, lef_pins)
                tie_pin = {"tiehi": "L_HI", "tielo": "L_LO"}
                kind = driver[0][len(cluster) + 1:].split("_")[0] if driver and driver[0].startswith(cluster + "_") else None
                if driver is None or tie_pin.get(kind) != driver[1]:
                    faults.append(f"{name}/{pin} is on {net}, not on a tie of {cluster}")
                elif pin == "RESET_B" and kind != "tiehi":
                    faults.append(f"{name}/RESET_B is tied low")
                elif len(members[net]) - 1 > TIE_FANOUT:
                    faults.append(f"{net} ties {len(members[net]) - 1} inputs, over {TIE_FANOUT}")

    # Outputs of the cells in use drive the function
    for name in sorted(used & set(report["cells"])):
        master = report["cells"][name]["master"]
        for pin in sorted(lef_pins.get(master, (set(), set()))[1]):
            net = net_of.get((name, pin))
            if net is None or len(members.get(net, [])) < 2:
                faults.append(f"{name}/{pin} drives nothing, though the patch took the cell")

    # Netlist
    netlist_cells = 0
    if args.netlist:
        netlist = read_netlist(args.netlist)
        for name, cell in report["cells"].items():
            if netlist.get(name) != cell["master"]:
                faults.append(f"{name} is not in the netlist as {cell['master']}")
            else:
                netlist_cells += 1

    if faults:
        for fault in faults[:20]:
            print(f"FAIL check_spares: {fault}")
        if len(faults) > 20:
            print(f"FAIL check_spares: {len(faults) - 20} more faults")
        return 1
    flops = sum(1 for cell in report["cells"].values() if cell["master"].startswith("sg13g2_sdfrbp"))
    print(f"PASS check_spares: {len(clusters)} clusters, {len(report['cells']) - len(used)} cells placed and tied, "
          f"{len(used)} in use, "
          f"{flops} flops on their group clocks" + (f", {netlist_cells} cells in the netlist" if args.netlist else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
