#!/usr/bin/env python3
"""Functional patch of a routed netlist from two synthesized netlists."""

import argparse
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)

GATE_NAME = re.compile(r"^_\d+_$")
FLOP_MASTER = re.compile(r"^sg13g2_s?dfrbpq?_\d+$")
BUFFER_MASTER = re.compile(r"^sg13g2_buf_\d+$")
TIE_MASTERS = {"sg13g2_tielo": 0, "sg13g2_tiehi": 1}


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def split_names(text):
    """Nets of a connection, most significant first for a concatenation."""
    text = text.strip()
    if text.startswith("{"):
        text = text[1:text.rindex("}")]
        return [unescape(part) for part in re.findall(r"\\\S+\s|[^\s,]+", text) if part.strip(", ")]
    return [unescape(text)] if text else []


def read_directions(liberty_files, functions=None):
    """Output pins of every cell, buses by their base name, and the logic function of each
    combinational output into functions if given."""
    outputs = defaultdict(set)
    for path in liberty_files:
        cell = None
        pin = None
        with open(path) as file:
            for line in file:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")\s]+)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([^\")\s]+)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and cell and pin:
                    if match.group(1) == "output":
                        outputs[cell].add(re.sub(r"\[\d+\]$", "", pin))
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin and functions is not None:
                    functions[cell][pin] = match.group(1)
    return outputs


SEQUENTIAL_TERMS = re.compile(r"\b(IQN?|int_\w+|CLK)\b")


def compile_functions(functions, width):
    """Bit-parallel evaluators of the combinational cells: pin values in, output values out."""
    mask = (1 << width) - 1
    compiled = {}
    for cell, pins in functions.items():
        if any(SEQUENTIAL_TERMS.search(text) for text in pins.values()):
            continue
        outputs = {}
        for pin, text in pins.items():
            expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
            expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
            expression = re.sub(r"\b1\b", str(mask), expression)
            outputs[pin] = eval(f"lambda v: ({expression}) & {mask}")
        compiled[cell] = outputs
    return compiled


class Netlist:
    """A flat structural netlist: instances with their pin nets, and each net's driver."""

    def __init__(self, path, outputs):
        self.outputs = outputs
        self.masters = {}
        self.pins = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.ports = set()
        with open(path) as file:
            text = file.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(";") + 1:]
        for statement in body.split(";"):
            statement = statement.strip()
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output", "inout"):
                for name in re.sub(r"\[[^\]]*\]", "", words[1]).split(","):
                    self.ports.add(unescape(name))
                continue
            if words[0] in ("wire", "endmodule", "module"):
                continue
            match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                continue
            master, name, connections = match.group(1), unescape(match.group(2)), match.group(3)
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections, re.S):
                nets = split_names(net)
                if len(nets) == 1 and not net.strip().startswith("{"):
                    pins[pin] = nets[0]
                else:
                    width = len(nets)
                    for index, bit in enumerate(nets):
                        pins[f"{pin}[{width - 1 - index}]"] = bit
            self.masters[name] = master
            self.pins[name] = pins
            for pin, net in pins.items():
                if re.sub(r"\[\d+\]$", "", pin) in outputs.get(master, ()):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.boundary = {boundary_key(name, master): name for name, master in self.masters.items()
                         if not GATE_NAME.match(name)}
        self.gates = None
        self.constants = {}

    def is_gate(self, name):
        """Synthesized gates by their name. A laid-out netlist names gates of its own, so
        there every combinational cell counts, once gates are set from the cell functions."""
        if self.gates is None:
            return bool(GATE_NAME.match(name))
        return self.masters[name] in self.gates

    def is_output(self, name, pin):
        return re.sub(r"\[\d+\]$", "", pin) in self.outputs.get(self.masters[name], ())


def boundary_key(name, master):
    """Registers keep their RTL name; the suffix after $ follows the flop's mapping."""
    if FLOP_MASTER.match(master):
        return name.split("$")[0]
    return name


def base_master(master):
    return re.sub(r"_\d+$", "", master)


class Cones:
    """Structural identity of every net back to boundaries, shared by both netlists."""

    def __init__(self):
        self.table = {}

    def intern(self, node):
        return self.table.setdefault(node, len(self.table))

    def identify(self, netlist):
        ids = {}
        visiting = set()

        def of(net):
            if net in ids:
                return ids[net]
            if net in ("1'b0", "1'h0"):
                return self.intern(("const", 0))
            if net in ("1'b1", "1'h1"):
                return self.intern(("const", 1))
            if net not in netlist.driver:
                ids[net] = self.intern(("port", net) if net in netlist.ports else ("undriven", net))
                return ids[net]
            if net in visiting:
                raise SystemExit(f"patch: combinational loop through {net}")
            visiting.add(net)
            name, pin = netlist.driver[net]
            master = netlist.masters[name]
            if not GATE_NAME.match(name):
                node = ("leaf", boundary_key(name, master), pin)
            elif master in TIE_MASTERS:
                node = ("const", TIE_MASTERS[master])
            elif BUFFER_MASTER.match(master):
                visiting.discard(net)
                ids[net] = of(netlist.pins[name]["A"])
                return ids[net]
            else:
                inputs = tuple(sorted((p, of(n)) for p, n in netlist.pins[name].items()
                                      if not netlist.is_output(name, p)))
                node = ("gate", base_master(master), pin, inputs)
            visiting.discard(net)
            ids[net] = self.intern(node)
            return ids[net]

        endpoints = {}
        for name, master in netlist.masters.items():
            if GATE_NAME.match(name):
                continue
            key = boundary_key(name, master)
            for pin, net in netlist.pins[name].items():
                if not netlist.is_output(name, pin):
                    endpoints[(key, pin)] = of(net)
        return ids, endpoints


def cone_gates(netlist, nets):
    """Gates between the given nets and the boundaries behind them."""
    gates = set()
    stack = list(nets)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or net not in netlist.driver:
            continue
        seen.add(net)
        name, pin = netlist.driver[net]
        if not netlist.is_gate(name) or name in gates:
            continue
        gates.add(name)
        stack.extend(netlist.pins[name].values())
    return gates


def verilog_name(text):
    return "\\" + text + " "


def boundary_source(netlist, net):
    """Shared name of a net that no gate drives: a boundary output or a port."""
    driver = netlist.driver.get(net)
    if driver:
        name, pin = driver
        return f"{boundary_key(name, netlist.masters[name])}/{pin}"
    return f"port/{net}"


def write_miter(path, sides, points, inverted=None):
    """One module holding both cones of every point (a list of nets for each side), with
    an output that is high where the two differ, or agree where the point is inverted.
    Boundary outputs are shared inputs."""
    inputs = set()
    wires = set()
    lines = []
    for prefix, netlist in sides:
        def net_of(net):
            if net in ("1'b0", "1'h0", "1'b1", "1'h1"):
                return net
            driver = netlist.driver.get(net)
            if driver and netlist.is_gate(driver[0]):
                wires.add(verilog_name(prefix + net))
                return verilog_name(prefix + net)
            source = boundary_source(netlist, net)
            if source in netlist.constants:
                return f"1'b{netlist.constants[source]}"
            inputs.add(source)
            return verilog_name("in:" + source)
        nets = points[prefix]
        for gate in sorted(cone_gates(netlist, nets)):
            connections = ", ".join(f".{pin}({net_of(net)})" for pin, net in sorted(netlist.pins[gate].items()))
            lines.append(f"  {netlist.masters[gate]} {verilog_name(prefix + gate)} ({connections});")
        for index, net in enumerate(nets):
            wires.add(verilog_name(f"{prefix}point{index}"))
            lines.append(f"  assign {verilog_name(f'{prefix}point{index}')} = {net_of(net)};")
    count = len(points[sides[0][0]])
    with open(path, "w") as file:
        ports = [verilog_name("in:" + source) for source in sorted(inputs)]
        ports += [f"differ{index}" for index in range(count)]
        file.write("module miter (" + ", ".join(ports) + ");\n")
        for source in sorted(inputs):
            file.write(f"  input {verilog_name('in:' + source)};\n")
        for index in range(count):
            file.write(f"  output differ{index};\n")
        for wire in sorted(wires):
            file.write(f"  wire {wire};\n")
        file.write("\n".join(lines) + "\n")
        first, second = sides[0][0], sides[1][0]
        for index in range(count):
            flip = " ^ 1'b1" if inverted and inverted[index] else ""
            file.write(f"  assign differ{index} = {verilog_name(f'{first}point{index}')} ^ {verilog_name(f'{second}point{index}')}{flip};\n")
        file.write("endmodule\n")


def prove_equal(work, before, after, points, cell_liberty):
    """Points whose two cones are proved equal by SAT sweeping of a miter."""
    if not points:
        return set()
    sides = [("before:", before), ("after:", after)]
    nets = {
        "before:": [before.pins[before.boundary[key]][pin] for key, pin in points],
        "after:": [after.pins[after.boundary[key]][pin] for key, pin in points],
    }
    proved = sweep_miter(work, "miter", sides, nets, None, cell_liberty)
    return {points[index] for index in proved}


def sweep_miter(work, stem, sides, nets, inverted, cell_liberty):
    """Indices of the points whose miter output SAT sweeping reduces to 0."""
    count = len(nets[sides[0][0]])
    write_miter(f"{work}/{stem}.v", sides, nets, inverted)
    with open(f"{work}/{stem}.ys", "w") as file:
        file.write(f"read_liberty -ignore_miss_func {cell_liberty}\n")
        file.write(f"read_verilog {stem}.v\nhierarchy -top miter\nflatten -noscopeinfo\naigmap\nopt_clean\n")
        file.write(f"write_aiger -map {stem}.map {stem}.aig\n")
    subprocess.run([os.environ.get("YOSYS", "yosys"), "-q", "-l", f"{stem}_yosys.log", f"{stem}.ys"],
                   cwd=work, check=True, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    subprocess.run([os.environ.get("ABC", "yosys-abc"), "-c", f"&r {stem}.aig; &fraig; &w {stem}_swept.aig"],
                   cwd=work, check=True, stdout=open(f"{work}/{stem}_abc.log", "w"), stderr=subprocess.STDOUT)

    # Outputs are listed after the latches in the binary format's header block
    with open(f"{work}/{stem}_swept.aig", "rb") as file:
        lines = file.read().split(b"\n")
    header = lines[0].split()
    latches = int(header[3])
    outputs = int(header[4])
    if outputs != count:
        raise SystemExit(f"patch: the swept miter {stem} has {outputs} outputs for {count} points")
    literals = [int(line) for line in lines[1 + latches:1 + latches + count]]
    order = {}
    with open(f"{work}/{stem}.map") as file:
        for line in file:
            words = line.split()
            if words[0] == "output":
                order[int(words[1])] = int(words[3][len("differ"):])
    return {order[index] for index, literal in enumerate(literals) if literal == 0}


SIGNATURE_WIDTH = 256
SLOW_MASTER = re.compile(r"^sg13g2_(buf|dlygate|dlyg|clkbuf)")


def simulate(netlist, compiled, nets, width):
    """Values of the nets under random values of the boundary outputs and ports, seeded by
    each source's name so that both netlists see the same."""
    mask = (1 << width) - 1
    values = {}
    expanding = set()
    for start in nets:
        stack = [start]
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            driver = netlist.driver.get(net)
            if net in ("1'b0", "1'h0", "1'b1", "1'h1") or not driver or not netlist.is_gate(driver[0]):
                constant = netlist.constants.get(boundary_source(netlist, net)) if driver else None
                if net in ("1'b0", "1'h0") or constant == 0:
                    values[net] = 0
                elif net in ("1'b1", "1'h1") or constant == 1:
                    values[net] = mask
                else:
                    values[net] = random.Random(boundary_source(netlist, net)).getrandbits(width)
                stack.pop()
                continue
            name, pin = driver
            inputs = {p: n for p, n in netlist.pins[name].items() if not netlist.is_output(name, p)}
            missing = [n for n in inputs.values() if n not in values]
            if missing:
                if net in expanding:
                    raise SystemExit(f"patch: combinational loop through {net}")
                expanding.add(net)
                stack.extend(missing)
                continue
            expanding.discard(net)
            evaluators = compiled.get(netlist.masters[name])
            if evaluators is None:
                raise SystemExit(f"patch: no function for {netlist.masters[name]} ({name})")
            pin_values = {p: values[n] for p, n in inputs.items()}
            for output_pin, output_net in netlist.pins[name].items():
                if netlist.is_output(name, output_pin):
                    values[output_net] = evaluators[output_pin](pin_values)
            stack.pop()
    return values


def dead_gates(routed, gone):
    """Gates of the start whose every load is a pin in gone or another such gate, which the
    patch leaves dead. Antenna diodes count as no load."""
    dead = set()

    def live(net):
        if net in routed.ports:
            return True
        for name, pin in routed.loads.get(net, ()):
            if (name, pin) in gone or name in dead or "antenna" in routed.masters[name]:
                continue
            return True
        return False

    stack = [routed.pins[name][pin] for name, pin in gone if pin in routed.pins[name]]
    while stack:
        driver = routed.driver.get(stack.pop())
        if not driver or not routed.is_gate(driver[0]) or driver[0] in dead:
            continue
        name = driver[0]
        if any(live(net) for pin, net in routed.pins[name].items() if routed.is_output(name, pin)):
            continue
        dead.add(name)
        stack.extend(net for pin, net in routed.pins[name].items() if not routed.is_output(name, pin))
    return dead


def equal_nets(work, after, routed, compiled, targets, dead, cell_liberty):
    """Nets of the start's routed netlist that carry the function of a gate output of the new
    netlist, or its complement, found by random simulation and proved by SAT sweeping.
    The outputs of removed registers count as the constants that replace them. Gates that
    the patch leaves dead are not taken: the start's are sized for its own paths and larger
    than a new copy, so keeping them alive costs more area than it saves."""
    mask = (1 << SIGNATURE_WIDTH) - 1
    gates = cone_gates(after, targets)
    wanted = sorted(net for gate in gates for pin, net in after.pins[gate].items()
                    if after.is_output(gate, pin) and not BUFFER_MASTER.match(after.masters[gate])
                    and after.masters[gate] not in TIE_MASTERS)
    after_values = simulate(after, compiled, wanted, SIGNATURE_WIDTH)
    routed_nets = [net for net, (name, pin) in routed.driver.items() if routed.is_gate(name) and name not in dead]
    routed_values = simulate(routed, compiled, routed_nets, SIGNATURE_WIDTH)

    by_value = defaultdict(list)
    for net in routed_nets:
        value = routed_values[net]
        if value in (0, mask):
            continue
        by_value[value].append(net)

    def preference(net):
        name = routed.driver[net][0]
        return (bool(SLOW_MASTER.match(routed.masters[name])), len(routed.loads.get(net, ())), net)

    pairs = []
    for net in wanted:
        value = after_values[net]
        if value in (0, mask):
            continue
        for inverted, key in ((False, value), (True, value ^ mask)):
            if key in by_value:
                pairs.append((net, min(by_value[key], key=preference), inverted))
                break
    if not pairs:
        return {}, 0
    sides = [("after:", after), ("routed:", routed)]
    nets = {"after:": [pair[0] for pair in pairs], "routed:": [pair[1] for pair in pairs]}
    proved = sweep_miter(work, "reuse", sides, nets, [pair[2] for pair in pairs], cell_liberty)
    return {pairs[index][0]: pairs[index][1:] for index in proved}, len(pairs)


def tcl_word(text):
    return "{" + text + "}"


class Patch:
    """Cells and nets copied from the new netlist into the routed one."""

    def __init__(self, after, routed, reuse, equal):
        self.after = after
        self.routed = routed
        self.reuse = reuse
        self.equal = equal
        self.inverters = 0
        self.cells = []
        self.nets = []
        self.copied = {}

    def new_net(self, name=None):
        if name is None or name in self.routed.driver or name in self.routed.loads or name in self.nets:
            name = f"patch_net_{len(self.nets) + 1}"
        self.nets.append(name)
        return name

    def new_cell(self, master, connections):
        name = f"patch_{len(self.cells) + 1}"
        self.cells.append((name, master, connections))
        return name

    def resolve(self, net, identity):
        """The routed net that carries a net of the new netlist, copying its cone as needed."""
        if net in self.copied:
            return self.copied[net]
        if identity.get(net) in self.reuse:
            return self.reuse[identity[net]]
        if net in self.equal:
            routed_net, inverted = self.equal[net]
            if inverted:
                output = self.new_net()
                self.new_cell("sg13g2_inv_1", [("A", routed_net), ("Y", output)])
                self.inverters += 1
                routed_net = output
            self.copied[net] = routed_net
            return routed_net
        after = self.after
        if net not in after.driver:
            raise SystemExit(f"patch: {net} has no driver in the new netlist and none in the start")
        name, pin = after.driver[net]
        master = after.masters[name]
        if not GATE_NAME.match(name):
            raise SystemExit(f"patch: {pin} of {name} has no net in the start database")
        if BUFFER_MASTER.match(master):
            self.copied[net] = self.resolve(after.pins[name]["A"], identity)
            return self.copied[net]
        if master in TIE_MASTERS:
            # A tie cell for each load, so that each sits beside its load
            output = self.new_net()
            self.new_cell(master, [(pin, output)])
            return output
        connections = []
        for input_pin, input_net in sorted(after.pins[name].items()):
            if not after.is_output(name, input_pin):
                connections.append((input_pin, self.resolve(input_net, identity)))
        for output_pin, output_net in sorted(after.pins[name].items()):
            if after.is_output(name, output_pin):
                self.copied[output_net] = self.new_net()
                connections.append((output_pin, self.copied[output_net]))
        self.new_cell(master, connections)
        return self.copied[net]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="synthesized netlist of the start")
    parser.add_argument("--after", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--routed", required=True, help="netlist of the start database")
    parser.add_argument("--liberty", nargs="+", required=True, help="cells first, then pads and macros")
    parser.add_argument("--work", required=True, help="folder for the patch and its proofs")
    args = parser.parse_args()

    functions = defaultdict(dict)
    outputs = read_directions(args.liberty, functions)
    compiled = compile_functions(functions, SIGNATURE_WIDTH)
    before = Netlist(args.before, outputs)
    after = Netlist(args.after, outputs)
    routed = Netlist(args.routed, outputs)
    routed.gates = set(compiled)

    # Boundaries that come or go. Only registers may.
    removed = sorted(set(before.boundary) - set(after.boundary))
    added = sorted(set(after.boundary) - set(before.boundary))
    for key in removed:
        if not FLOP_MASTER.match(before.masters[before.boundary[key]]):
            raise SystemExit(f"patch: {key} is gone from the new netlist, and only registers may go")
    for key in added:
        if not FLOP_MASTER.match(after.masters[after.boundary[key]]):
            raise SystemExit(f"patch: {key} is new, and only registers may be added")
    missing = [key for key in before.boundary if key not in routed.boundary]
    if missing:
        raise SystemExit(f"patch: {len(missing)} boundaries of the start netlist are not in the routed one: {missing[:5]}")

    # Pins whose cones differ in structure, then those of them not proved equal
    cones = Cones()
    before_ids, before_ends = cones.identify(before)
    after_ids, after_ends = cones.identify(after)
    candidates = [point for point, identity in sorted(after_ends.items())
                  if point in before_ends and before_ends[point] != identity]
    proved = prove_equal(args.work, before, after, candidates, args.liberty[0])
    changed = [point for point in candidates if point not in proved]
    for key, pin in changed:
        if "CLK" in pin:
            raise SystemExit(f"patch: the clock of {key} ({pin}) changed, and the clock trees stay")
    changed += [(key, pin) for key, pin in sorted(after_ends) if key in added and pin != "CLK"]

    # Boundary outputs of the start, found in the routed netlist by name. Gates are never
    # reused by name: one that kept its name and master through the layout's repair was seen
    # to carry another function (the patch then failed equivalence on the floor macro's data).
    reuse = {}
    for net, identity in before_ids.items():
        if net not in before.driver:
            continue
        name, pin = before.driver[net]
        if GATE_NAME.match(name):
            continue
        routed_net = routed.pins[routed.boundary[boundary_key(name, before.masters[name])]].get(pin)
        if routed_net:
            reuse.setdefault(identity, routed_net)

    # Gates of the start that the new cones can take as they are, wherever their function is
    # proved equal, so that only what really changed is copied
    targets = [after.pins[after.boundary[key]][pin] for key, pin in changed if pin in after.pins[after.boundary[key]]]
    # A removed register's outputs are tied to 0 (Q) and 1 (Q_N), for the start's logic that
    # still reads them, so the proofs take them as those constants
    ties = []
    for key in removed:
        name = routed.boundary[key]
        for pin, value in (("Q", 0), ("Q_N", 1)):
            net = routed.pins[name].get(pin)
            if net and routed.loads.get(net):
                routed.constants[f"{key}/{pin}"] = value
                ties.append((net, value))
    gone = {(routed.boundary[key], pin) for key, pin in changed if key not in added}
    for key in removed:
        name = routed.boundary[key]
        gone |= {(name, pin) for pin in routed.pins[name] if not routed.is_output(name, pin)}
    dead = dead_gates(routed, gone)
    equal, tried = equal_nets(args.work, after, routed, compiled, targets, dead, args.liberty[0])

    # New registers first, so that the cones can take their outputs
    patch = Patch(after, routed, reuse, equal)
    flops = []
    for key in added:
        name = after.boundary[key]
        output = after.pins[name].get("Q")
        patch.copied[output] = patch.new_net(output)
        flops.append((name, after.masters[name], patch.copied[output]))

    # Registers of the start that share a new register's clock or reset, among which the
    # layout picks the leaf net for it
    tree_pins = ("CLK", "RESET_B")
    peers = defaultdict(list)
    wanted = {after_ends.get((boundary_key(name, master), pin)) for name, master, output in flops for pin in tree_pins}
    for key, name in before.boundary.items():
        if not FLOP_MASTER.match(before.masters[name]):
            continue
        for pin in tree_pins:
            identity = before_ends.get((key, pin))
            if identity in wanted:
                peers[identity].append(routed.boundary[key])
    for name, master, output in flops:
        if not peers[after_ends.get((boundary_key(name, master), "CLK"))]:
            raise SystemExit(f"patch: no register of the start shares the clock of {name}")

    for net, value in ties:
        patch.new_cell("sg13g2_tiehi" if value else "sg13g2_tielo", [("L_HI" if value else "L_LO", net)])

    connections = []
    for key, pin in changed:
        name = after.boundary[key]
        net = patch.resolve(after.pins[name][pin], after_ids)
        connections.append((name if key in added else routed.boundary[key], pin, net))

    def word(text):
        return "{" + text + "}"

    with open(f"{args.work}/patch.tcl", "w") as file:
        file.write("set patch_removed {\n")
        for key in removed:
            file.write(f"  {word(routed.boundary[key])}\n")
        file.write("}\nset patch_flops {\n")
        for name, master, output in flops:
            key = boundary_key(name, master)
            classes = " ".join(f"{pin} peers{after_ends.get((key, pin))}" for pin in tree_pins
                               if peers.get(after_ends.get((key, pin))))
            file.write(f"  {{{word(name)} {master} {word(output)} {{{classes}}}}}\n")
        file.write("}\nset patch_peers {\n")
        for identity, names in sorted(peers.items()):
            file.write(f"  peers{identity} {{\n")
            for name in names:
                file.write(f"    {word(name)}\n")
            file.write("  }\n")
        file.write("}\nset patch_nets {\n")
        for net in patch.nets:
            file.write(f"  {word(net)}\n")
        file.write("}\nset patch_cells {\n")
        for name, master, pins in patch.cells:
            file.write(f"  {{{name} {master} {{{' '.join(f'{pin} {word(net)}' for pin, net in pins)}}}}}\n")
        file.write("}\nset patch_connections {\n")
        for name, pin, net in connections:
            file.write(f"  {{{word(name)} {pin} {word(net)}}}\n")
        file.write("}\n")

    changed_keys = sorted({key for key, pin in changed if key not in added})
    with open(f"{args.work}/patch.rpt", "w") as file:
        file.write(f"pins with another cone structure: {len(candidates)}, proved equal: {len(proved)}\n")
        for title, keys, mark in (("registers added", added, "+"), ("registers removed", removed, "-"),
                                  ("boundaries with a changed cone", changed_keys, "*")):
            file.write(f"{title}: {len(keys)}\n")
            for key in keys:
                file.write(f"  {mark} {key}\n")
        file.write(f"pins rewired: {len(connections)}\ncells copied: {len(patch.cells)}\nnets made: {len(patch.nets)}\n")
        file.write(f"start nets proved equal to new gates: {len(equal)} of {tried} tried, "
                   f"{patch.inverters} through an inverter\n")
    print(f"patch: {len(added)} registers added, {len(removed)} removed, {len(changed_keys)} boundaries with a "
          f"changed cone ({len(proved)} of {len(candidates)} restructured pins proved equal), "
          f"{len(connections)} pins rewired, {len(patch.cells)} cells copied, {len(equal)} of {tried} start nets "
          f"proved equal to new gates reused")


if __name__ == "__main__":
    main()
