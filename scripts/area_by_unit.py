#!/usr/bin/env python3
"""Standard-cell area of a final layout by unit and by kind, from its DEF and the kit's LEF."""

import argparse
import collections
import csv
import re
import sys
from pathlib import Path

KINDS = (
    ("logic", "Logic"),
    ("registers", "Registers"),
    ("clock_gates", "Clock gates"),
    ("clock_tree", "Clock tree"),
    ("scan", "Scan"),
    ("repair", "Repair"),
    ("spare", "Spare"),
    ("tie", "Tie"),
)
FLOW_ROW = "added by the flow"
UNTRACED_ROW = "u_core, not traced"

REGISTER = re.compile(r"sg13g2_(s?df|dl[hl])")
LATCH = re.compile(r"sg13g2_dl[hl]")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")
TIE = re.compile(r"sg13g2_tie(hi|lo)")
BUFFER = re.compile(r"sg13g2_(buf|inv)_")
DELAY = re.compile(r"sg13g2_dlygate")
MUX = re.compile(r"sg13g2_mux2_")

SYNTHESIS_NAME = re.compile(r"_\d+_$|clockgate\$_\d+$")
SPARE_NAME = re.compile(r"(^|\.)spare_")
TREE_NAME = re.compile(r"(clkbuf_|clone_|eco_clock_leaf_)")
SCAN_NAME = re.compile(r"(scan_head_delay_|scan_out_gate_)")
REPAIR_NAME = re.compile(r"(hold|eco_hold|rebuffer|split|fanout|load_slew|max_cap|wire|input|output|remap)\d")
PHYSICAL_NAME = re.compile(r"(FILLER_|ANTENNA_|TAP_|PHY_|pad_diode_)")


class AreaError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise AreaError(f"cannot read {path}: {error.strerror}")


def read_lef(path, macros, standard):
    text = read_text(path)
    found = 0
    for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1\s*$", text, re.M | re.S):
        size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
        kind = re.search(r"^\s*CLASS ([A-Z ]+?) ;", body, re.M)
        if not size or not kind:
            raise AreaError(f"{path}: macro {name} has no SIZE or CLASS")
        pins = {}
        for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", body, re.M | re.S):
            direction = re.search(r"DIRECTION (\w+)", pin_body)
            pins[pin] = direction.group(1) if direction else "INOUT"
        macros[name] = {
            "area": float(size.group(1)) * float(size.group(2)),
            "class": kind.group(1),
            "standard": standard,
            "pins": pins,
        }
        found += 1
    if not found:
        raise AreaError(f"{path}: no MACRO read")


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\s*$", text, re.M | re.S)
    if not match:
        raise AreaError(f"the DEF has no {name} section")
    return int(match.group(1)), match.group(2), text.count("\n", 0, match.start(2)) + 1


def statements(body, first_line):
    """Yields each statement of a DEF section with the line it starts on."""
    line = first_line
    for chunk in body.split(";"):
        stripped = chunk.strip()
        start = line + chunk[:len(chunk) - len(chunk.lstrip())].count("\n")
        line += chunk.count("\n")
        if stripped:
            yield start, " ".join(stripped.split())


COMPONENT = re.compile(r"- (\S+) (\S+)(?: \+ .*)?$")
NET = re.compile(r"- (\S+)((?: \( \S+ \S+(?: \+ SYNTHESIZED)? \))*)(?: \+ .*)?$")
CONNECTION = re.compile(r"\( (\S+) (\S+)(?: \+ SYNTHESIZED)? \)")


def read_def(path):
    text = read_text(path)

    declared, body, line = section(text, "COMPONENTS")
    components = {}
    for start, statement in statements(body, line):
        match = COMPONENT.match(statement)
        if not match:
            raise AreaError(f"{path}:{start}: cannot parse component: {statement[:100]}")
        components[match.group(1)] = match.group(2)
    if len(components) != declared:
        raise AreaError(f"{path}: {len(components)} components read, {declared} declared")

    declared, body, line = section(text, "NETS")
    nets = {}
    for start, statement in statements(body, line):
        # Only the connections are read, and the routing after them is skipped
        match = NET.match(statement)
        if not match:
            raise AreaError(f"{path}:{start}: cannot parse net: {statement[:100]}")
        nets[match.group(1)] = [(instance, pin) for instance, pin in CONNECTION.findall(match.group(2))
                                if instance != "PIN"]
    if len(nets) != declared:
        raise AreaError(f"{path}: {len(nets)} nets read, {declared} declared")
    return components, nets


def plain(name):
    return name.replace("\\", "")


def unit_of_name(name):
    parts = plain(name).split(".")
    if parts[0] != "u_core":
        return None
    return "u_core." + parts[1] if len(parts) > 2 else "u_core"


class Layout:
    def __init__(self, components, nets, macros):
        self.master = components
        self.macros = macros
        self.pin_net = collections.defaultdict(dict)
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for instance, master in components.items():
            if master not in macros:
                raise AreaError(f"{plain(instance)}: master {master} is in none of the LEF files")
        for net, connections in nets.items():
            for instance, pin in connections:
                if instance not in components:
                    raise AreaError(f"net {plain(net)} reaches {plain(instance)}, which is no component")
                direction = macros[components[instance]]["pins"].get(pin)
                if direction is None:
                    raise AreaError(f"net {plain(net)}: {components[instance]} has no pin {pin}")
                self.pin_net[instance][pin] = net
                if direction == "OUTPUT":
                    self.drivers[net] = (instance, pin)
                elif direction == "INPUT":
                    self.loads[net].append((instance, pin))

    def output_nets(self, instance):
        pins = self.macros[self.master[instance]]["pins"]
        return [net for pin, net in self.pin_net[instance].items() if pins[pin] == "OUTPUT"]

    def input_nets(self, instance):
        pins = self.macros[self.master[instance]]["pins"]
        return [net for pin, net in self.pin_net[instance].items() if pins[pin] == "INPUT"]

    def driver(self, instance, pin):
        net = self.pin_net[instance].get(pin)
        return self.drivers.get(net) if net else None


def clock_pin(master, pin):
    if pin == "CLK" or pin.endswith("_CLK"):
        return True
    return bool(LATCH.match(master)) and pin in ("GATE", "GATE_N")


def clock_network(layout):
    """Cells that carry a clock: traced back from every clock pin through buffers, inverters,
    delay cells, the data inputs of muxes and through clock gates."""
    cells = set()
    stack = [(instance, pin) for instance, pins in layout.pin_net.items() for pin in pins
             if clock_pin(layout.master[instance], pin)]
    while stack:
        found = layout.driver(*stack.pop())
        if not found or found[0] in cells:
            continue
        instance, _ = found
        master = layout.master[instance]
        if BUFFER.match(master) or DELAY.match(master):
            inputs = ["A"]
        elif MUX.match(master):
            inputs = ["A0", "A1"]
        elif CLOCK_GATE.match(master):
            inputs = ["CLK"]
        else:
            continue
        cells.add(instance)
        stack += [(instance, pin) for pin in inputs]
    return cells


def scan_enable_tree(layout):
    cells = set()
    stack = [(instance, "SCE") for instance, pins in layout.pin_net.items() if "SCE" in pins]
    while stack:
        found = layout.driver(*stack.pop())
        if not found or found[0] in cells or not BUFFER.match(layout.master[found[0]]):
            continue
        cells.add(found[0])
        stack.append((found[0], "A"))
    return cells


def gate_behind(layout, instance, pin):
    """The clock gate that drives a register's clock pin through buffers and inverters."""
    while True:
        found = layout.driver(instance, pin)
        if not found:
            return None
        instance, pin = found
        master = layout.master[instance]
        if CLOCK_GATE.match(master):
            return instance
        if not (BUFFER.match(master) or DELAY.match(master)):
            return None
        pin = "A"


def majority(votes):
    """The most common unit among the votes, and every unit that ties with it."""
    counts = collections.Counter(vote for vote in votes if vote)
    if not counts:
        return None, []
    best = max(counts.values())
    tied = sorted(unit for unit, count in counts.items() if count == best)
    return tied[0], tied


# Synthesis names most logic cells by number alone. Such a cell goes with the unit of most of
# the cells it drives, since a unit's logic ends at its own registers, and a tie goes to the
# unit of its drivers. A cell that drives no unit's cell (only pads or macros) takes the unit
# of its drivers.
def traced_units(layout, named, traced):
    forward = {}
    ties = {}
    for start in sorted(traced):
        stack = [(start, False)]
        while stack:
            instance, expanded = stack.pop()
            if not expanded and instance in forward:
                continue
            loads = [load for net in layout.output_nets(instance) for load, _ in layout.loads[net]]
            if not expanded:
                forward[instance] = "open"
                stack.append((instance, True))
                # A cell still open here is on a combinational loop and casts no vote
                stack += [(load, False) for load in loads if load in traced and load not in forward]
                continue
            votes = [named.get(load) or forward.get(load) for load in loads]
            forward[instance], tied = majority(vote for vote in votes if vote != "open")
            if len(tied) > 1:
                ties[instance] = tied

    units = dict(forward)

    def driver_votes(instance):
        sources = [layout.drivers.get(net) for net in layout.input_nets(instance)]
        return [named.get(source[0]) or units.get(source[0]) for source in sources if source]

    while True:
        changed = {}
        for instance in sorted(traced):
            if not units[instance]:
                unit, _ = majority(driver_votes(instance))
                if unit:
                    changed[instance] = unit
        if not changed:
            break
        units.update(changed)

    # A tie among the loads goes to the tied unit that most drivers belong to
    for instance, tied in ties.items():
        unit, _ = majority(vote for vote in driver_votes(instance) if vote in tied)
        if unit:
            units[instance] = unit
    return units, {instance for instance, unit in forward.items() if unit}, set(ties)


def classify(layout):
    clock_cells = clock_network(layout)
    scan_enable = scan_enable_tree(layout)

    standard = []
    ring = collections.Counter()
    ring_area = collections.Counter()
    macro_count = 0
    macro_area = 0.0
    for instance, master in layout.master.items():
        macro = layout.macros[master]
        if macro["standard"]:
            standard.append(instance)
        elif macro["class"] == "BLOCK":
            macro_count += 1
            macro_area += macro["area"]
        elif macro["class"].startswith("PAD") or macro["class"] == "COVER":
            group = {"COVER": "bond pads", "PAD SPACER": "corner and filler cells"}.get(macro["class"], "pad cells")
            ring[group] += 1
            ring_area[group] += macro["area"]
        else:
            raise AreaError(f"{plain(instance)}: {master} of class {macro['class']} is neither a "
                            "standard cell, a macro nor a pad")

    # Units by name
    named = {}
    flow = set()
    traced = set()
    for instance in standard:
        name = plain(instance)
        unit = unit_of_name(name)
        if unit:
            named[instance] = unit
        elif SYNTHESIS_NAME.match(name) or SYNTHESIS_NAME.search(name):
            traced.add(instance)
        elif (TREE_NAME.match(name) or SCAN_NAME.match(name) or REPAIR_NAME.match(name)
              or PHYSICAL_NAME.match(name) or SPARE_NAME.search(name)):
            flow.add(instance)
        else:
            raise AreaError(f"{name} ({layout.master[instance]}): no rule gives its unit")

    # Cells without a unit name pass the trace on, but only cells of a unit vote
    traced_unit, by_loads, tied = traced_units(layout, named, traced | flow)

    cells = []
    physical = collections.Counter()
    physical_area = collections.Counter()
    for instance in standard:
        master = layout.master[instance]
        macro = layout.macros[master]
        name = plain(instance)
        if macro["class"] in ("CORE SPACER", "CORE ANTENNACELL", "CORE WELLTAP", "ENDCAP"):
            family = "antenna diodes" if "ANTENNA" in macro["class"] else (
                "decap cells" if "decap" in master else "fill cells")
            physical[family] += 1
            physical_area[family] += macro["area"]
            continue

        if SPARE_NAME.search(name):
            kind = "spare"
        elif REGISTER.match(master):
            kind = "registers"
        elif CLOCK_GATE.match(master):
            kind = "clock_gates"
        elif TIE.match(master):
            kind = "tie"
        elif instance in clock_cells or TREE_NAME.match(name):
            kind = "clock_tree"
        elif SCAN_NAME.match(name) or instance in scan_enable:
            kind = "scan"
        elif instance in flow or DELAY.match(master):
            kind = "repair"
        else:
            kind = "logic"

        if instance in named:
            unit = named[instance]
        elif instance in flow:
            unit = FLOW_ROW
        else:
            unit = traced_unit[instance] or UNTRACED_ROW
        cells.append((instance, unit, kind, macro["area"]))

    return {
        "cells": cells,
        "physical": (physical, physical_area),
        "ring": (ring, ring_area),
        "macros": (macro_count, macro_area),
        "traced": (len(traced), len(traced & by_loads), len(traced & tied)),
    }


def gating(layout, cells):
    gates = collections.Counter()
    behind = collections.Counter()
    free = collections.Counter()
    for instance, unit, kind, _ in cells:
        if kind == "clock_gates":
            gates[unit] += 1
        elif kind == "registers":
            pins = [pin for pin in layout.pin_net[instance] if clock_pin(layout.master[instance], pin)]
            if pins and gate_behind(layout, instance, pins[0]):
                behind[unit] += 1
            else:
                free[unit] += 1
    return gates, behind, free


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}".rstrip() for cell in row[1:]]
    return lines + [""]


def report(args):
    macros = {}
    read_lef(args.cell_lef, macros, True)
    for path in args.lef:
        read_lef(path, macros, False)
    components, nets = read_def(args.def_file)
    layout = Layout(components, nets, macros)
    result = classify(layout)
    cells = result["cells"]

    area = collections.defaultdict(float)
    count = collections.Counter()
    for _, unit, kind, cell_area in cells:
        area[unit, kind] += cell_area
        count[unit] += 1
    gates, behind, free = gating(layout, cells)

    units = sorted({unit for _, unit, _, _ in cells} - {FLOW_ROW, UNTRACED_ROW},
                   key=lambda unit: -sum(area[unit, kind] for kind, _ in KINDS))
    units += [row for row in (FLOW_ROW, UNTRACED_ROW) if count[row]]

    # Two independent sums: over the components, and over the table's cells
    total = sum(cell_area for _, _, _, cell_area in cells)
    table_sum = sum(area[unit, kind] for unit in units for kind, _ in KINDS)
    if abs(total - table_sum) > 1e-6 * max(total, 1.0):
        raise AreaError(f"standard-cell area {total:.2f} um2 but the table sums to {table_sum:.2f} um2")
    if total <= 0.0:
        raise AreaError("the layout has no standard cells")

    def unit_total(unit):
        return sum(area[unit, kind] for kind, _ in KINDS)

    header = ["Unit"] + [heading for _, heading in KINDS] + ["Total", "Share"]
    rows = []
    for unit in units:
        label = unit if unit in (FLOW_ROW, UNTRACED_ROW) else f"``{unit}``"
        rows.append([label] + [f"{area[unit, kind]:,.0f}" if area[unit, kind] else "" for kind, _ in KINDS]
                    + [f"{unit_total(unit):,.0f}", f"{100.0 * unit_total(unit) / total:.1f}%"])
    kind_totals = {kind: sum(area[unit, kind] for unit in units) for kind, _ in KINDS}
    rows.append(["Total"] + [f"{kind_totals[kind]:,.0f}" for kind, _ in KINDS]
                + [f"{table_sum:,.0f}", "100.0%"])

    gate_rows = []
    for unit in units:
        if gates[unit] or behind[unit] or free[unit]:
            label = unit if unit in (FLOW_ROW, UNTRACED_ROW) else f"``{unit}``"
            gate_rows.append([label, str(gates[unit]), f"{behind[unit]:,}", f"{free[unit]:,}"])
    gate_rows.append(["Total", str(sum(gates.values())), f"{sum(behind.values()):,}", f"{sum(free.values()):,}"])

    physical, physical_area = result["physical"]
    ring, ring_area = result["ring"]
    macro_count, macro_area = result["macros"]
    apart = [[family, f"{physical[family]:,}", f"{physical_area[family]:,.0f}"] for family in sorted(physical)]
    apart += [[f"pad ring, {group}", f"{ring[group]:,}", f"{ring_area[group]:,.0f}"] for group in sorted(ring)]
    apart.append(["SRAM macros", str(macro_count), f"{macro_area:,.0f}"])

    traced, by_loads, tied = result["traced"]
    check = (f"standard-cell area {total:,.2f} um2 over the components, {table_sum:,.2f} um2 "
             f"as the sum of the table")
    lines = [f".. Written by scripts/area_by_unit.py from {args.def_file}", ".. (make area-by-unit), not by hand", ""]
    lines += list_table("Standard-cell area by unit and kind (um2)", header, rows)
    lines += list_table("Clock gates and registers by unit", ["Unit", "Clock gates", "Registers behind a gate",
                                                             "Other registers"], gate_rows)
    lines += list_table("Outside the standard-cell area", ["Cells", "Count", "Area (um2)"], apart)
    lines += [f"Check: {check}.", ""]
    Path(args.rst).write_text("\n".join(lines))

    with open(args.csv, "w", newline="") as stream:
        stream.write(f"# Written by scripts/area_by_unit.py from {args.def_file}, areas in um2\n")
        writer = csv.writer(stream)
        writer.writerow(["unit", "cells"] + [f"{kind}_um2" for kind, _ in KINDS]
                        + ["total_um2", "clock_gate_count", "gated_registers", "other_registers"])
        for unit in units:
            writer.writerow([unit, count[unit]] + [f"{area[unit, kind]:.2f}" for kind, _ in KINDS]
                            + [f"{unit_total(unit):.2f}", gates[unit], behind[unit], free[unit]])
        writer.writerow(["total", len(cells)] + [f"{kind_totals[kind]:.2f}" for kind, _ in KINDS]
                        + [f"{table_sum:.2f}", sum(gates.values()), sum(behind.values()), sum(free.values())])

    print(f"area_by_unit: {len(cells):,} standard cells in {len(units)} rows; of {traced:,} cells without a "
          f"unit name, {by_loads:,} take it from their loads ({tied:,} of them after a tie), "
          f"{traced - by_loads - count[UNTRACED_ROW]:,} from their drivers, {count[UNTRACED_ROW]:,} from neither")
    print(f"area_by_unit: {check}")
    print(f"area_by_unit: written to {args.rst} and {args.csv}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--cell-lef", required=True, help="the kit's standard-cell LEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF of pads, bond pads or macros")
    parser.add_argument("--rst", required=True)
    parser.add_argument("--csv", required=True)
    try:
        report(parser.parse_args())
    except AreaError as error:
        print(f"FAIL area_by_unit: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
