#!/usr/bin/env python3
"""Scan definitions for the tester, from the scan stage's chains and the test protocol."""

import argparse
import json
import re
import sys
from pathlib import Path

CHAINS = 8
GROUPS = 4
MODES = ("func", "shift", "capture", "bist")

CONVENTIONS = (
    "Each chain lists its flops from scan-in to scan-out. The bit shifted in first ends in the "
    "last flop after length shift edges, and the last flop drives scan-out, so before the first "
    "edge scan-out shows the last flop. A flop marked inverted holds the inverse of its RTL "
    "register, which resets to 1. Chains are shorter than shift_cycles by up to eight flops, so "
    "their first bits are padding.")


def fail(message):
    print(f"FAIL scan_definitions: {message}")
    sys.exit(1)


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def find_number(text, pattern, where):
    match = re.search(pattern, text, re.S)
    if not match:
        fail(f"no match for '{pattern}' in {where}")
    return float(match.group(1))


# A sentence of a document, across its line breaks
def words(pattern):
    return pattern.replace(" ", r"\s+")


# Chains and groups
def read_handoff(path):
    try:
        handoff = json.loads(read_text(path))
        groups = sorted(handoff["groups"], key=lambda group: group["group"])
        chains = sorted(handoff["chains"], key=lambda chain: chain["chain"])
    except (ValueError, KeyError, TypeError) as error:
        fail(f"cannot read the scan hand-off file {path}: {error}")

    if [group["group"] for group in groups] != list(range(GROUPS)):
        fail(f"the hand-off file has groups {[group['group'] for group in groups]}")
    if [chain["chain"] for chain in chains] != list(range(CHAINS)):
        fail(f"the hand-off file has chains {[chain['chain'] for chain in chains]}")

    group_of = {}
    for group in groups:
        for name in group["flops"]:
            if name in group_of:
                fail(f"{name} is in groups {group_of[name]} and {group['group']}")
            group_of[name] = group["group"]

    chained = set()
    for chain in chains:
        index = chain["chain"]
        if chain["length"] != len(chain["flops"]):
            fail(f"chain {index} lists {len(chain['flops'])} flops against length {chain['length']}")
        if chain["scan_in"] != f"adc_data[{index}]" or chain["scan_out"] != f"scan_out[{index}]":
            fail(f"chain {index} runs from {chain['scan_in']} to {chain['scan_out']}")
        for end in (chain["flops"][0], chain["flops"][-1]):
            if group_of.get(end) != 0:
                fail(f"chain {index} ends on {end}, which is not in group 0")
        for name in chain["flops"]:
            if name not in group_of:
                fail(f"chain {index} holds {name}, which is in no group")
            if name in chained:
                fail(f"{name} is in two chains")
            chained.add(name)
    if chained != set(group_of):
        fail(f"{len(set(group_of) - chained)} grouped flops are in no chain")
    return groups, chains, group_of


# Test protocol
# Periods, pin budgets and mode pins come from the constraints, the dead period from the
# interface specification. The pins that no mode's constraints fix are held as the
# specification's test protocol gives them.
def read_protocol(constraints, interface, settings):
    periods = {}
    pins = {}
    for mode in MODES:
        text = read_text(Path(constraints) / f"{mode}.sdc")
        periods[mode] = find_number(text, r"set core_period ([\d.]+)", f"{mode}.sdc")
        cases = re.findall(r"set_case_analysis ([01]) \[get_ports (\w+)\]", text)
        if not cases:
            fail(f"{mode}.sdc sets no mode pin")
        pins[mode] = {port: int(value) for value, port in cases}

    clocks = read_text(Path(constraints) / "clocks.sdc")
    tck_period = find_number(clocks, r"create_clock -name spi_sclk -period ([\d.]+)", "clocks.sdc")

    tester = read_text(Path(constraints) / "tester_ports.sdc")
    input_max = find_number(tester, r"set_input_delay \S+ -max ([\d.]+) \$tester_inputs", "tester_ports.sdc")
    input_min = find_number(tester, r"set_input_delay \S+ -min ([\d.]+) \$tester_inputs", "tester_ports.sdc")
    output_max = find_number(tester, r"set_output_delay \S+ -max ([\d.]+) \$tester_outputs", "tester_ports.sdc")

    spec = read_text(interface)
    dead = find_number(spec, words(r"held low for at least ([\d.]+) ns before and after every change of ``scan_en``"),
                       interface)
    before_capture = find_number(spec, words(r"capture pulse comes at least ([\d.]+) ns after the last shift edge"),
                                 interface)

    backend = read_text(settings)
    step_cells = int(find_number(backend, r"set stagger_cells (\d+)", settings))
    delay_cell = re.search(r"set stagger_delay_cell (\w+)", backend)
    if not delay_cell:
        fail(f"no stagger delay cell in {settings}")

    held = {"rst_n": 1, "spi_sclk": 0, "spi_cs_n": 1, "spi_mosi": 0, "adc_data[11:8]": 0,
            "spi_miso": "high impedance", "adc_clk": "mask", "irq": "mask", "frame_sync": "mask",
            "frame_lock": "mask"}
    scan_pins = {"clk_core": "pulse", "adc_data[7:0]": "scan in", "scan_out[7:0]": "scan out"}
    shift = periods["shift"]
    protocol = {
        "shift_period_ns": shift,
        "capture_period_ns": periods["capture"],
        "clock_high_ns": shift / 2,
        "dead_period_ns": dead,
        "capture_after_last_shift_ns": before_capture,
        "scan_in_change_after_rise_ns": [input_min, input_max],
        "scan_out_strobe_after_rise_ns": [shift - output_max, shift],
        "bist_core_period_ns": periods["bist"],
        "tck_period_ns": tck_period,
        "stagger_delay_cell": delay_cell.group(1),
        "stagger_step_cells": step_cells,
        "modes": {
            "func": {"pins": pins["func"], "core_period_ns": periods["func"]},
            "shift": {"pins": {**pins["shift"], **held, **scan_pins}, "core_period_ns": shift},
            "capture": {"pins": {**pins["capture"], "scan_en": 0, **held, "clk_core": "one pulse",
                                 "adc_data[7:0]": "held from the last shift"},
                        "core_period_ns": periods["capture"]},
            "bist": {"pins": {**pins["bist"], "rst_n": 1, "adc_data[11:0]": 0,
                              "spi_sclk": "TCK", "spi_cs_n": "TMS", "spi_mosi": "TDI", "spi_miso": "TDO"},
                     "core_period_ns": periods["bist"]},
        },
        "order": [
            "func to shift: clk_core low, test_mode 1, rst_n 1, spi_cs_n 1, then one dead period, "
            "scan_en 1, one dead period",
            "shift: shift_cycles pulses of clk_core at shift_period_ns",
            "capture: one dead period after the last shift edge, scan_en 0, one dead period, "
            "one clk_core pulse, one dead period, scan_en 1, one dead period",
            "unload and load the next pattern by shifting again",
        ],
    }
    return protocol


def write_definitions(args):
    groups, chains, group_of = read_handoff(args.handoff)
    protocol = read_protocol(args.constraints, args.interface, args.settings)
    protocol["shift_cycles"] = max(chain["length"] for chain in chains)

    # Layout
    # Two-space JSON, with a flop a line, so that the file reads and diffs line by line.
    lines = ["{", '  "design": "uplink_chip",', f'  "conventions": {json.dumps(CONVENTIONS)},']
    lines.append(f'  "protocol": {json.dumps(protocol, indent=2)},'.replace("\n", "\n  "))
    lines.append('  "groups": [')
    for group in groups:
        steps = group["stagger_steps"]
        entry = {"group": group["group"], "clock": group["clock"], "stagger_steps": steps,
                 "delay_cells": steps * protocol["stagger_step_cells"], "flops": len(group["flops"])}
        comma = "," if group is not groups[-1] else ""
        lines.append(f"    {json.dumps(entry)}{comma}")
    lines.append("  ],")
    lines.append('  "chains": [')
    for chain in chains:
        head = {"chain": chain["chain"], "scan_in": chain["scan_in"], "scan_out": chain["scan_out"],
                "length": chain["length"], "group": chain["group"]}
        lines.append("    " + json.dumps(head)[:-1] + ', "flops": [')
        for position, name in enumerate(chain["flops"]):
            flop = {"flop": name, "group": group_of[name]}
            if name.endswith("_PN1_"):
                flop["inverted"] = True
            comma = "," if position < chain["length"] - 1 else ""
            lines.append(f"      {json.dumps(flop)}{comma}")
        comma = "," if chain is not chains[-1] else ""
        lines.append(f"    ]}}{comma}")
    lines.append("  ]")
    lines.append("}")

    text = "\n".join(lines) + "\n"
    json.loads(text)
    Path(args.out).write_text(text)
    lengths = " ".join(str(chain["length"]) for chain in chains)
    print(f"scan_definitions: {len(group_of)} flops in {CHAINS} chains (lengths {lengths}), "
          f"shift {protocol['shift_period_ns']} ns, dead period {protocol['dead_period_ns']} ns, "
          f"written to {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--settings", default="flow/backend_settings.tcl")
    parser.add_argument("--out", required=True)
    write_definitions(parser.parse_args())


if __name__ == "__main__":
    main()
