#!/usr/bin/env python3
"""Scan shift simulation of the netlist: cell models, load patterns and the check."""

import argparse
import json
import re
import sys
from pathlib import Path

CHAINS = 8
MARGIN_CYCLES = 32


def fail(message):
    print(f"FAIL scan_shift: {message}")
    sys.exit(1)


def read_definitions(path):
    try:
        definitions = json.loads(Path(path).read_text())
        protocol = definitions["protocol"]
        chains = sorted(definitions["chains"], key=lambda chain: chain["chain"])
        for chain in chains:
            chain["flops"] = [flop["flop"] for flop in chain["flops"]]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"cannot read the scan definitions {path}: {error}")
    if [chain["chain"] for chain in chains] != list(range(CHAINS)):
        fail(f"the scan definitions have chains {[chain['chain'] for chain in chains]}")
    for chain in chains:
        if chain["length"] != len(chain["flops"]):
            fail(f"chain {chain['chain']} lists {len(chain['flops'])} flops against length {chain['length']}")
    longest = max(chain["length"] for chain in chains)
    if protocol.get("shift_cycles") != longest:
        fail(f"the scan definitions shift {protocol.get('shift_cycles')} cycles for a longest chain of {longest}")
    return chains, protocol


def module_names(text):
    return set(re.findall(r"^\s*module\s+(\w+)", text, re.M))


# Cell models
# Models come from the Liberty functions, except those that the kit's cell file of the
# testbench already holds (the clock gate, which Liberty leaves out, and the pads). Cells
# without a function (fillers, corners, bond pads) get empty modules.
def write_models(args):
    netlist = Path(args.netlist).read_text()
    liberty = Path(args.liberty_models).read_text()
    taken = set()
    for path in args.keep:
        taken |= module_names(Path(path).read_text())

    used = set(re.findall(r"^\s*((?:sg13g2|RM_IHPSG13|bondpad)\w*)\s+\\?\S+\s*\(", netlist, re.M))
    kept = []
    for block in re.findall(r"^module\s.*?^endmodule\s*$", liberty, re.M | re.S):
        name = re.match(r"module\s+(\w+)", block).group(1)
        if name in used and name not in taken:
            kept.append(block)
            taken.add(name)

    empty = sorted(name for name in used - taken if not name.startswith("RM_IHPSG13"))
    for name in empty:
        if not re.match(r"sg13g2_(Filler\d+|Corner)$|bondpad_", name):
            fail(f"no model for cell {name}")
        pins = set()
        for connections in re.findall(rf"^\s*{name}\s+\S+\s*\((.*?)\);", netlist, re.M | re.S):
            pins |= set(re.findall(r"\.(\w+)\s*\(", connections))
        ports = ", ".join(f"input {pin}" for pin in sorted(pins))
        kept.append(f"module {name} ({ports});\nendmodule\n")
    Path(args.out).write_text("\n".join(kept) + "\n")
    print(f"scan_shift: {len(used)} cell types, {len(empty)} without a function")


# Load patterns
# The first load gives chain c the pattern 0011 from offset c, so neighbouring chains differ
# and every flop, the reset synchronizer's too, holds both values in turn. The second load
# is pseudo-random, so that the shift delay it shows is unambiguous.
def load_bit(load, chain, cycle):
    if load == 1:
        return ((cycle + chain) >> 1) & 1
    state = (cycle * 0x9E3779B1 + (chain + 1) * 0x85EBCA77) & 0xFFFFFFFF
    state ^= state >> 15
    state = (state * 0x2C1B3C6D) & 0xFFFFFFFF
    state ^= state >> 12
    return (state >> 7) & 1


def write_stimulus(args):
    chains, protocol = read_definitions(args.definitions)
    cycles = protocol["shift_cycles"] + MARGIN_CYCLES
    for load, path in ((1, args.first), (2, args.second)):
        lines = []
        for cycle in range(cycles):
            word = sum(load_bit(load, chain, cycle) << chain for chain in range(CHAINS))
            lines.append(f"{word:02x}")
        Path(path).write_text("\n".join(lines) + "\n")
    Path(args.cycles).write_text(f"{cycles}\n")

    # Protocol timing for the bench
    timing = (protocol["shift_period_ns"], protocol["dead_period_ns"], protocol["scan_in_change_after_rise_ns"][1])
    Path(args.timing).write_text("+period_ns={} +dead_ns={} +input_ns={}\n".format(*timing))


# Registers whose captured value follows from the loaded state alone. A register that
# resets to 1 is built from a reset-to-0 scan flop holding its inverse (suffix _PN1_).
def capture_rules(names):
    def find(pattern):
        hits = [name for name in names if re.fullmatch(pattern, name)]
        return hits[0] if len(hits) == 1 else None

    divider = [find(rf"u_core\.u_clocks\.div\[{bit}\]\$_DFF\w*") for bit in range(4)]
    stage1 = find(r"u_core\.u_clocks\.u_rst_sync\.stage1\$_DFF\w*")
    stage2 = find(r"u_core\.u_clocks\.u_rst_sync\.stage2\$_DFF\w*")
    adc_clk = find(r"u_core\.u_clocks\.adc_clk\$_DFF\w*")
    adc_capture = find(r"u_core\.u_clocks\.adc_capture\$_DFF\w*")
    if None in divider + [stage1, stage2, adc_clk, adc_capture]:
        return None

    def expected(state):
        def value(name):
            bit = state[name]
            return 1 - bit if name.endswith("_PN1_") else bit

        def stored(name, bit):
            return 1 - bit if name.endswith("_PN1_") else bit

        count = sum(value(divider[bit]) << bit for bit in range(4))
        after = {divider[bit]: stored(divider[bit], ((count + 1) % 16 >> bit) & 1) for bit in range(4)}
        after[adc_clk] = stored(adc_clk, int(count == 15 or count < 7))
        after[adc_capture] = stored(adc_capture, int(count == 6))
        after[stage1] = stored(stage1, 1)
        after[stage2] = stored(stage2, value(stage1))
        return after

    return expected


def check(args):
    chains, _ = read_definitions(args.definitions)
    cycles = int(Path(args.cycles).read_text())
    samples = {1: {}, 2: {}}
    try:
        for line in Path(args.samples).read_text().split("\n"):
            if not line.strip():
                continue
            phase, cycle, word = line.split()
            samples[int(phase)][int(cycle)] = int(word, 16)
    except (OSError, ValueError) as error:
        fail(f"cannot read the samples {args.samples}: {error}")
    for phase in (1, 2):
        if len(samples[phase]) != cycles:
            fail(f"load {phase} has {len(samples[phase])} samples of {cycles}")

    def sample(phase, cycle, chain):
        return (samples[phase][cycle] >> chain) & 1

    failures = []
    state = {}
    captured = {}
    for chain in chains:
        index = chain["chain"]
        length = chain["length"]

        # Shift: the sample before edge i shows the bit loaded i - length edges earlier
        errors = {}
        for phase in (1, 2):
            errors[phase] = sum(
                sample(phase, cycle, index) != load_bit(phase, index, cycle - length)
                for cycle in range(length, cycles))
        measured = next((delay for delay in range(1, cycles - 16)
                         if all(sample(2, cycle, index) == load_bit(2, index, cycle - delay)
                                for cycle in range(delay, cycles))), "none")
        print(f"FIGURE chain {index} group {chain['group']} length {length} "
              f"shift_delay {measured} errors_first {errors[1]} errors_second {errors[2]}")
        if errors[1] or errors[2]:
            failures.append(f"chain {index} shifted {errors[1]}+{errors[2]} wrong bits")

        # Flop p held the bit loaded at cycle N-1-p and leaves after L-1-p edges of load 2
        for position, name in enumerate(chain["flops"]):
            state[name] = load_bit(1, index, cycles - 1 - position)
        for position, name in enumerate(chain["flops"]):
            captured[name] = sample(2, length - 1 - position, index)

    rules = capture_rules(list(state))
    if rules is None:
        failures.append("the divider and reset synchronizer flops are not all in the chains")
    else:
        predicted = rules(state)
        wrong = [name for name, bit in predicted.items() if captured[name] != bit]
        print(f"FIGURE capture_predicted {len(predicted)} wrong {len(wrong)}")
        if wrong:
            failures.append(f"capture loaded the wrong value into {', '.join(sorted(wrong))}")

    if failures:
        fail("; ".join(failures))
    lengths = " ".join(str(chain["length"]) for chain in chains)
    print(f"PASS scan_shift: {CHAINS} chains (lengths {lengths}) shift, capture and shift again")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    models = commands.add_parser("models")
    models.add_argument("--netlist", required=True)
    models.add_argument("--liberty-models", required=True)
    models.add_argument("--keep", nargs="*", default=[])
    models.add_argument("--out", required=True)

    stimulus = commands.add_parser("stimulus")
    stimulus.add_argument("--definitions", required=True)
    stimulus.add_argument("--first", required=True)
    stimulus.add_argument("--second", required=True)
    stimulus.add_argument("--cycles", required=True)
    stimulus.add_argument("--timing", required=True)

    verdict = commands.add_parser("check")
    verdict.add_argument("--definitions", required=True)
    verdict.add_argument("--samples", required=True)
    verdict.add_argument("--cycles", required=True)

    args = parser.parse_args()
    {"models": write_models, "stimulus": write_stimulus, "check": check}[args.command](args)


if __name__ == "__main__":
    main()
