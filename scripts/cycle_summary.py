#!/usr/bin/env python3
"""Cycle counts of the filter, the correlator's slot, host accesses and frame_sync from probe logs."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

# Events with a cycle number, and the order of events that share a cycle
EVENT_ORDER = {"RST": 0, "WD": 1, "FSF": 2, "FSR": 3, "BF": 4, "BL": 5, "LV": 6, "SS": 7, "HIT": 8, "SE": 9}
EVENT_FIELDS = {"RST": 1, "WD": 1, "BF": 1, "BL": 1, "LV": 2, "SS": 1, "HIT": 1, "SE": 3, "FSR": 1, "FSF": 1}
ACCESS_UNITS = {"HMP": "pruner", "HMC": "correlator", "HMH": "hop"}

PROBE_LINE = re.compile(r"^PROBE (?P<kind>[A-Z]+)(?P<fields>( -?\d+)+)$")
TEST_LINE = re.compile(r"^uplink_tb: test (\S+),")


def fail(message):
    print(f"cycle_summary: {message}", file=sys.stderr)
    sys.exit(1)


def read_log(path):
    try:
        lines = Path(path).read_text(errors="replace").splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")

    run = Path(path).stem
    events = []
    accesses = defaultdict(list)
    bist = []
    for number, line in enumerate(lines, 1):
        line = line.strip()
        test = TEST_LINE.match(line)
        if test:
            run = test.group(1)
        if not line.startswith("PROBE"):
            continue

        match = PROBE_LINE.match(line)
        kind = match.group("kind") if match else None
        fields = [int(field) for field in match.group("fields").split()] if match else []
        if kind in EVENT_FIELDS and len(fields) == EVENT_FIELDS[kind]:
            events.append((fields[0], EVENT_ORDER[kind], kind, fields[1:]))
        elif kind in ACCESS_UNITS and len(fields) == 1:
            accesses[ACCESS_UNITS[kind]].append(fields[0])
        elif kind == "BIST" and len(fields) == 1:
            bist.append(fields[0])
        else:
            fail(f"{path}:{number}: probe line not understood: {line}")

    if not events and not accesses and not bist:
        fail(f"{path}: no probe lines")
    verdicts = [line.strip() for line in lines if line.strip() in ("BENCH PASS", "BENCH FAIL")]
    errors = [line for line in lines if line.startswith("ERROR at") or "%Error" in line]
    if verdicts != ["BENCH PASS"] or errors:
        fail(f"{path}: run {run} did not end BENCH PASS")

    events.sort()
    return run, events, accesses, bist


def measure(events):
    figures = defaultdict(list)
    last = {}
    slot_hits = 0
    late = False
    for cycle, _, kind, fields in events:
        # A core reset ends every count in progress, a frame_sync pulse included.
        if kind == "RST":
            figures["core resets"].append(cycle)
            if "FSR" in last and last.get("FSF", -1) < last["FSR"]:
                figures["frame_sync pulses cut by a reset"].append(cycle - last["FSR"])
            last = {}
            late = False
            continue

        # After a window move the next win_done comes 2,048 cycles late, so the last bin
        # has no win_done of its own. Those windows are counted apart.
        if kind == "BF":
            suffix = ", late win_done" if late else ""
            if "WD" in last:
                figures["first bin after win_done"].append(cycle - last["WD"])
            if "BL" in last:
                figures["last bin to next first bin" + suffix].append(cycle - last["BL"])
                del last["BL"]
            if "SE" in last:
                figures["slot end to next first bin" + suffix].append(cycle - last["SE"])
                del last["SE"]
            late = False
        elif kind == "BL":
            late = last.get("WD", -1) < last.get("BF", -1)
            if "WD" in last:
                suffix = ", late win_done" if late else ""
                figures["last bin after win_done" + suffix].append(cycle - last["WD"])
        elif kind == "SS":
            slot_hits = 0
        elif kind == "HIT":
            slot_hits += 1
        elif kind == "SE":
            list_rows, due_rows = fields
            if "LV" in last:
                figures["slot end after list"].append((list_rows, due_rows, cycle - last["LV"]))
                if slot_hits:
                    figures["slot end after list with hits"].append((list_rows, due_rows, slot_hits, cycle - last["LV"]))
        elif kind == "FSR":
            if "WD" in last:
                figures["frame_sync rise after win_done"].append(cycle - last["WD"])
        elif kind == "FSF":
            if last.get("FSR", -1) > last.get("FSF", -1):
                figures["frame_sync width"].append(cycle - last["FSR"])
        last[kind] = cycle
    return figures


def spread(values):
    counts = Counter(values)
    if len(counts) <= 4:
        return ", ".join(f"{value} x{count}" for value, count in sorted(counts.items()))
    return f"{min(values)} to {max(values)} over {len(values)}"


def slot_spread(slots):
    by_key = defaultdict(list)
    for *key, cycles in slots:
        by_key[tuple(key)].append(cycles)
    parts = []
    for key, cycles in sorted(by_key.items()):
        span = f"{min(cycles)}" if min(cycles) == max(cycles) else f"{min(cycles)} to {max(cycles)}"
        parts.append(f"({', '.join(str(value) for value in key)}) {span} x{len(cycles)}")
    return "; ".join(parts)


FIGURES = [
    "first bin after win_done",
    "last bin after win_done",
    "last bin to next first bin",
    "slot end to next first bin",
    "last bin after win_done, late win_done",
    "last bin to next first bin, late win_done",
    "slot end to next first bin, late win_done",
    "frame_sync rise after win_done",
    "frame_sync width",
]


def print_figures(label, figures, accesses, bist):
    for name in FIGURES:
        if figures.get(name):
            print(f"{label:17s} {name}: {spread(figures[name])}")
    if figures.get("slot end after list"):
        print(f"{label:17s} slot end after list (rows, due): {slot_spread(figures['slot end after list'])}")
    if figures.get("slot end after list with hits"):
        print(f"{label:17s} slots with hits (rows, due, hits): {slot_spread(figures['slot end after list with hits'])}")
    if figures.get("core resets"):
        cut = figures.get("frame_sync pulses cut by a reset", [])
        print(f"{label:17s} core resets: {len(figures['core resets'])}, frame_sync pulses cut by one: {len(cut)}")
    for unit in ACCESS_UNITS.values():
        if accesses.get(unit):
            print(f"{label:17s} hm_req to hm_ack, {unit}: {spread(accesses[unit])}")
    if bist:
        print(f"{label:17s} bist_active: {spread(bist)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+", help="logs of the probe runs")
    args = parser.parse_args()

    total_figures = defaultdict(list)
    total_accesses = defaultdict(list)
    total_bist = []
    runs = []
    for path in args.logs:
        run, events, accesses, bist = read_log(path)
        figures = measure(events)
        print_figures(run, figures, accesses, bist)
        runs.append(run)
        for name, values in figures.items():
            total_figures[name].extend(values)
        for unit, values in accesses.items():
            total_accesses[unit].extend(values)
        total_bist.extend(bist)

    print()
    print(f"all {len(runs)} runs ended BENCH PASS: {' '.join(runs)}")
    print_figures("all", total_figures, total_accesses, total_bist)


if __name__ == "__main__":
    main()
