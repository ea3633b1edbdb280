#!/usr/bin/env python3
"""Holds a placed DEF and the layout settings to the floorplan's targets."""

import os
import re
import subprocess
import sys

DEF_ORIENT = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}
SUPPLY_PADS = {
    "sg13g2_IOPadVdd": "VDD",
    "sg13g2_IOPadVss": "VSS",
    "sg13g2_IOPadIOVdd": "IOVDD",
    "sg13g2_IOPadIOVss": "IOVSS",
}


def read_settings(path):
    names = ["platform_dir", "sram_dir", "sram_masters", "core_utilization", "macro_halo",
             "macros", "pads_west", "pads_east", "pads_north", "pads_south", "signal_layers",
             "bond_pad_master", "seal_ring_width", "opening_to_seal_ring", "bond_pad_opening_inset",
             "ring_to_pad_space"]
    script = f"source {{{path}}}\n"
    for name in names:
        script += f'puts "{name}\\t[join [set {name}]]"\n'
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value.split()
    return settings


def read_lef_masters(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins_y = []
            for pin, pin_body in re.findall(r"PIN (\S+)(.*?)END \1", body, re.S):
                if re.search(r"USE\s+(POWER|GROUND)", pin_body) or pin.rstrip("!") in ("VDD", "VSS", "VDDARRAY"):
                    continue
                for rect in re.findall(r"RECT\s+[\d.-]+\s+([\d.-]+)\s+[\d.-]+\s+([\d.-]+)", pin_body):
                    pins_y.append((float(rect[0]) + float(rect[1])) / 2)
            masters[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1) if kind else "",
                "pins_y": pins_y,
            }
    return masters


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (float(v) for v in match.groups())
        rows.append((x / units, y / units, (x + count_x * step_x) / units, (y + count_y * step_y) / units))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for match in re.finditer(r"- (\S+) (\S+)([^;]*);", section):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", rest)
        if place:
            components[name.replace("\\", "")] = {
                "master": master,
                "x": float(place.group(2)) / units,
                "y": float(place.group(3)) / units,
                "orient": place.group(4),
            }
    rings = []
    for match in re.finditer(r"(?:NEW|ROUTED) \S+ (\d+) \+ SHAPE RING \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text):
        width, x0, y0, x1, y1 = (float(v) / units for v in match.groups())
        half_x = width / 2 if x0 == x1 else 0.0
        half_y = width / 2 if y0 == y1 else 0.0
        rings.append((min(x0, x1) - half_x, min(y0, y1) - half_y, max(x0, x1) + half_x, max(y0, y1) + half_y))
    pad_ports = {}
    # The pad nets are special once the bond pads are placed
    sections = "".join(re.findall(r"^(?:SPECIAL)?NETS \d+ ;(.*?)^END (?:SPECIAL)?NETS", text, re.S | re.M))
    for match in re.finditer(r"- (\S+)([^;]*);", sections):
        body = match.group(2)
        ports = re.findall(r"\( PIN (\S+) \)", body)
        for inst in re.findall(r"\( (\S+) pad \)", body):
            if ports:
                pad_ports[inst.replace("\\", "")] = ports[0].replace("\\", "")
    return die, rows, components, pad_ports, rings


def box_of(component, master):
    width, height = master["width"], master["height"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_floorplan.py PLACED.def SETTINGS.tcl")
    def_path, settings_path = sys.argv[1:]
    settings = read_settings(settings_path)
    platform_dir = settings["platform_dir"][0]
    sram_dir = settings["sram_dir"][0]
    lefs = [os.path.join(platform_dir, "lef", name) for name in
            ("sg13g2_stdcell.lef", "sg13g2_io.lef")]
    lefs += [os.path.join(sram_dir, "lef", master + ".lef") for master in settings["sram_masters"]]
    lefs.append(os.path.join(platform_dir, "lef", settings["bond_pad_master"][0] + ".lef"))
    masters = read_lef_masters(lefs)
    die, rows, components, pad_ports, rings = read_def(def_path)
    failures = []

    # Utilization over the core, whose extent the rows give
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[3] for r in rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = {n: c for n, c in components.items() if masters.get(c["master"], {}).get("class") == "CORE"}
    blocks = {n: c for n, c in components.items() if masters.get(c["master"], {}).get("class") == "BLOCK"}
    used = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"]
               for c in list(cells.values()) + list(blocks.values()))
    utilization = used / core_area
    limit = float(settings["core_utilization"][0])
    print(f"utilization {utilization:.4f} (limit {limit}), {len(cells)} cells, {len(blocks)} macros")
    if utilization > limit:
        failures.append(f"utilization {utilization:.4f} is over {limit}")

    # Macros: one per planned instance, its orientation, pin side and keep-out
    halo = float(settings["macro_halo"][0])
    plan = settings["macros"]
    for index in range(0, len(plan), 4):
        key, _, orient, facing = plan[index:index + 4]
        found = [n for n in blocks if re.search(rf"(^|[./]){key}([./]|$)", n)]
        if len(found) != 1:
            failures.append(f"{key}: {len(found)} macros match")
            continue
        name = found[0]
        macro = blocks[name]
        master = masters[macro["master"]]
        if macro["orient"] != DEF_ORIENT[orient]:
            failures.append(f"{key}: orientation {macro['orient']}, planned {DEF_ORIENT[orient]} ({orient})")
        pins_low = sum(master["pins_y"]) / len(master["pins_y"]) < master["height"] / 2
        if macro["orient"] in ("N", "FN"):
            side = "south" if pins_low else "north"
        elif macro["orient"] in ("S", "FS"):
            side = "north" if pins_low else "south"
        else:
            side = "turned"
        if side != facing:
            failures.append(f"{key}: pins face {side}, planned {facing}")
        x0, y0, x1, y1 = box_of(macro, master)
        keep_out = (x0 - halo + 0.001, y0 - halo + 0.001, x1 + halo - 0.001, y1 + halo - 0.001)
        inside = [n for n, c in cells.items()
                  if (lambda b: b[0] < keep_out[2] and b[2] > keep_out[0]
                      and b[1] < keep_out[3] and b[3] > keep_out[1])(box_of(c, masters[c["master"]]))]
        if inside:
            failures.append(f"{key}: {len(inside)} cells in its {halo:g} um keep-out, such as {inside[0]}")

    # Pads: side by nearest die edge, order bottom to top and left to right
    placed = {"west": [], "east": [], "north": [], "south": []}
    pad_boxes = {"west": [], "east": [], "north": [], "south": []}
    for name, component in components.items():
        master = component["master"]
        if not master.startswith("sg13g2_IOPad"):
            continue
        box = box_of(component, masters[master])
        centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        distances = {"west": centre_x - die[0], "east": die[2] - centre_x,
                     "south": centre_y - die[1], "north": die[3] - centre_y}
        side = min(distances, key=distances.get)
        along = centre_y if side in ("west", "east") else centre_x
        token = SUPPLY_PADS.get(master) or pad_ports.get(name, f"unconnected {name}")
        placed[side].append((along, token))
        pad_boxes[side].append((name, box))
    for side, entries in placed.items():
        order = [token for _, token in sorted(entries)]
        planned = settings[f"pads_{side}"]
        if order != planned:
            failures.append(f"pads on the {side} side: {' '.join(order)}; planned {' '.join(planned)}")

    # Bond pads: one on the outer edge of each pad cell, over its pad pin, and far enough
    # from the seal ring, which the GDS adds along the die edge
    bond_master = settings["bond_pad_master"][0]
    bond_size = masters[bond_master]["width"]
    least_offset = (float(settings["seal_ring_width"][0]) + float(settings["opening_to_seal_ring"][0])
                    - float(settings["bond_pad_opening_inset"][0]))
    bonds = [box_of(c, masters[bond_master]) for c in components.values() if c["master"] == bond_master]
    worst_offset = None
    for side, entries in pad_boxes.items():
        for name, box in entries:
            if side == "west":
                outer, lo, hi = box[0], box[1], box[3]
                found = [b for b in bonds if abs(b[2] - outer) < 0.001 and b[1] < hi and b[3] > lo]
                offset = [b[0] - die[0] for b in found]
            elif side == "east":
                outer, lo, hi = box[2], box[1], box[3]
                found = [b for b in bonds if abs(b[0] - outer) < 0.001 and b[1] < hi and b[3] > lo]
                offset = [die[2] - b[2] for b in found]
            elif side == "south":
                outer, lo, hi = box[1], box[0], box[2]
                found = [b for b in bonds if abs(b[3] - outer) < 0.001 and b[0] < hi and b[2] > lo]
                offset = [b[1] - die[1] for b in found]
            else:
                outer, lo, hi = box[3], box[0], box[2]
                found = [b for b in bonds if abs(b[1] - outer) < 0.001 and b[0] < hi and b[2] > lo]
                offset = [die[3] - b[3] for b in found]
            if len(found) != 1:
                failures.append(f"{name}: {len(found)} bond pads on its outer edge")
                continue
            bond = found[0]
            start = bond[1] if side in ("west", "east") else bond[0]
            if abs(start - (lo + hi - bond_size) / 2) > 0.001:
                failures.append(f"{name}: bond pad {start - lo:.3f} um along the cell, not centred on its pad pin")
            if offset[0] < least_offset - 0.001:
                failures.append(f"{name}: bond pad {offset[0]:.3f} um from the die edge, under {least_offset:.3f}")
            worst_offset = offset[0] if worst_offset is None else min(worst_offset, offset[0])
    if worst_offset is not None:
        print(f"bond pads at least {worst_offset:.3f} um from the die edge (at least {least_offset:.3f})")

    # Core power ring against the pad cells' inner edges
    space = float(settings["ring_to_pad_space"][0])
    if not rings:
        failures.append("no core power ring in the DEF")
    else:
        gaps = {}
        if pad_boxes["west"]:
            gaps["west"] = min(r[0] for r in rings) - max(b[2] for _, b in pad_boxes["west"])
        if pad_boxes["east"]:
            gaps["east"] = min(b[0] for _, b in pad_boxes["east"]) - max(r[2] for r in rings)
        if pad_boxes["south"]:
            gaps["south"] = min(r[1] for r in rings) - max(b[3] for _, b in pad_boxes["south"])
        if pad_boxes["north"]:
            gaps["north"] = min(b[1] for _, b in pad_boxes["north"]) - max(r[3] for r in rings)
        print("power ring to pad cells " + ", ".join(f"{side} {gap:.3f}" for side, gap in gaps.items())
              + f" um (at least {space:g})")
        for side, gap in gaps.items():
            if gap < space - 0.001:
                failures.append(f"power ring {gap:.3f} um from the {side} pads, under {space:g}")

    # Signal routing layers
    if settings["signal_layers"] != ["Metal1-Metal5"]:
        failures.append(f"signal layers {' '.join(settings['signal_layers'])}, planned Metal1-Metal5")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"check_floorplan: {len(failures)} failures")
        sys.exit(1)
    print("check_floorplan: pass")


if __name__ == "__main__":
    main()
