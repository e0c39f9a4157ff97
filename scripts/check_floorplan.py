#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib
from pathlib import Path

HALO = 20.0
CHANNEL = 40.0
PIN_CORNER_EAST = 300.0
PIN_CORNER_SOUTH = 150.0
ROUTED_UTILIZATION = (52.0, 56.0)
PLACED_UTILIZATION = (46.0, 58.0)
SCAN_FLOP = "sg13g2_sdfrbpq_1"
LOCKUP_LATCH = "sg13g2_dllrq_1"
PASS_CELLS = re.compile(r"sg13g2_(buf|inv|dlygate)")

# Orientations that put the pins on a macro's bottom edge at its top.
FLIPPED = {"FS", "S"}

TOP_PORT_SIDES = {
    "west": ("dir_", "ref_"),
    "north": ("reg_",),
    "east": ("wf_", "epoch"),
    "south": ("core_clk", "core_rst_n", "scan_", "test_mode"),
}
PARTITIONS = {
    "u_chan0": ("N", "north", "west"),
    "u_chan1": ("FN", "north", "east"),
    "u_chan2": ("FS", "south", "west"),
    "u_chan3": ("S", "south", "east"),
}

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def report(message):
    print(f"     {message}")


# READERS
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [part.split() for part in re.split(r";\s*\n", match.group(1)) if part.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0, x1, y1 = (float(v) / unit for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    design = {"die": (x0, y0, x1, y1), "rows": [], "cells": {}, "pins": {}, "nets": {},
              "routed": bool(nets) and "+ ROUTED" in nets.group(1)}

    for words in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, rows, step, _ = (float(w) for w in words)
        design["rows"].append((x / unit, y / unit, count * step / unit))

    for words in statements(text, "COMPONENTS"):
        name, master = words[1], words[2]
        for status in ("PLACED", "FIXED", "FIRM", "COVER"):
            if status in words:
                at = words.index(status)
                x, y = float(words[at + 2]) / unit, float(words[at + 3]) / unit
                design["cells"][name] = {"master": master, "x": x, "y": y, "orient": words[at + 5],
                                         "fixed": status != "PLACED"}
                break
        else:
            design["cells"][name] = {"master": master, "x": None, "y": None, "orient": None, "fixed": False}

    for words in statements(text, "PINS"):
        pin = {"name": words[1], "use": "SIGNAL", "layers": set(), "x": None, "y": None}
        for at, word in enumerate(words):
            if word == "USE":
                pin["use"] = words[at + 1]
            elif word == "LAYER":
                pin["layers"].add(words[at + 1])
            elif word in ("PLACED", "FIXED", "COVER"):
                pin["x"], pin["y"] = float(words[at + 2]) / unit, float(words[at + 3]) / unit
        design["pins"][pin["name"]] = pin

    for words in statements(text, "NETS"):
        members = re.findall(r"\( (\S+) (\S+) \)", " ".join(words[2:]).split(" + ")[0])
        design["nets"][words[1]] = members
    return design


# GEOMETRY
def box(cell, sizes):
    width, height = sizes[cell["master"]]
    if cell["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (cell["x"], cell["y"], cell["x"] + width, cell["y"] + height)


def overlap(a, b):
    return a[0] < b[2] - 1e-3 and b[0] < a[2] - 1e-3 and a[1] < b[3] - 1e-3 and b[1] < a[3] - 1e-3


def bloat(rect, margin):
    return (rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin)


def side(pin, die):
    x0, y0, x1, y1 = die
    distances = {"west": pin["x"] - x0, "east": x1 - pin["x"], "south": pin["y"] - y0, "north": y1 - pin["y"]}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] < 1.0 else None


# CHECKS
def check_utilization(design, sizes, blocks):
    cell_area = 0.0
    for cell in design["cells"].values():
        if cell["master"] in blocks or cell["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        width, height = sizes[cell["master"]]
        cell_area += width * height
    row_area = sum(width * 3.78 for _, _, width in design["rows"])
    utilization = 100 * cell_area / row_area
    low, high = ROUTED_UTILIZATION if design["routed"] else PLACED_UTILIZATION
    stage = "routed" if design["routed"] else "placed"
    report(f"utilization {utilization:.1f}% of {row_area:.0f} um2 of rows ({stage}, bounds {low} to {high})")
    if not low <= utilization <= high:
        fail(f"utilization {utilization:.1f}% lies outside {low} to {high} for a {stage} partition")


def check_halos(design, sizes, macros):
    for name, macro in macros.items():
        keep_out = bloat(box(macro, sizes), HALO)
        for other, cell in design["cells"].items():
            if other in macros or cell["x"] is None:
                continue
            if overlap(keep_out, box(cell, sizes)):
                fail(f"{other} lies in the {HALO} um halo of {name}")
                break
        for other, rival in macros.items():
            if other < name and overlap(bloat(box(rival, sizes), HALO), box(macro, sizes)):
                fail(f"macros {name} and {other} are closer than one halo")


def check_macro_pins(design, sizes, macros):
    middle = (design["die"][1] + design["die"][3]) / 2
    for name, macro in macros.items():
        x0, y0, x1, y1 = box(macro, sizes)
        above = (y0 + y1) / 2 > middle
        if above == (macro["orient"] in FLIPPED):
            fail(f"{name} ({macro['orient']}) has its pins away from the logic")


def check_partition_pins(design, sizes, macros):
    x0, y0, x1, y1 = design["die"]
    corner = (x1 - PIN_CORNER_SOUTH, y0, x1, y0 + PIN_CORNER_EAST)
    for name, macro in macros.items():
        if overlap(bloat(box(macro, sizes), HALO), corner):
            fail(f"{name} or its halo reaches into the pin corner")
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        edge = side(pin, design["die"])
        if edge == "east" and pin["y"] - y0 <= PIN_CORNER_EAST:
            continue
        if edge == "south" and x1 - pin["x"] <= PIN_CORNER_SOUTH:
            continue
        fail(f"pin {name} at ({pin['x']:.1f}, {pin['y']:.1f}) lies outside the south-east pin corner")


def check_top_pins(design):
    x0, y0, x1, y1 = design["die"]
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        wanted = [edge for edge, prefixes in TOP_PORT_SIDES.items() if name.startswith(prefixes)]
        edge = side(pin, design["die"])
        if edge not in wanted:
            fail(f"pin {name} lies on the {edge} side, not the {' or '.join(wanted)} side")
    clock = design["pins"].get("core_clk")
    if clock and abs(clock["x"] - (x0 + x1) / 2) > 0.05 * (x1 - x0):
        fail(f"core_clk at x {clock['x']:.1f} is not at the middle of the south edge")


def check_partitions(design, sizes):
    x0, y0, x1, y1 = design["die"]
    placed = {}
    for name, (orient, row, column) in PARTITIONS.items():
        cell = design["cells"].get(name)
        if cell is None or cell["x"] is None:
            fail(f"partition {name} is missing or not placed")
            continue
        if cell["orient"] != orient:
            fail(f"partition {name} is {cell['orient']}, not {orient}")
        placed[name] = box(cell, sizes)
        middle = ((placed[name][0] + placed[name][2]) / 2, (placed[name][1] + placed[name][3]) / 2)
        if (middle[1] > (y0 + y1) / 2) != (row == "north") or (middle[0] > (x0 + x1) / 2) != (column == "east"):
            fail(f"partition {name} is not in the {row}-{column} quarter")
    if len(placed) == 4:
        gaps = {"vertical channel": (placed["u_chan1"][0] - placed["u_chan0"][2], placed["u_chan3"][0] - placed["u_chan2"][2]),
                "horizontal channel": (placed["u_chan0"][1] - placed["u_chan2"][3], placed["u_chan1"][1] - placed["u_chan3"][3])}
        for channel, widths in gaps.items():
            report(f"{channel} {widths[0]:.2f} and {widths[1]:.2f} um")
            if any(not CHANNEL - 0.5 <= width <= CHANNEL for width in widths):
                fail(f"the {channel} is not just under {CHANNEL} um wide")


def follow(design, net, loads_of):
    """The scan inputs, lockup latches and port reached from a net through buffers."""
    found = []
    seen = set()
    queue = [net]
    while queue:
        current = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        for inst, pin in design["nets"].get(current, []):
            if inst == "PIN":
                found.append(("port", pin))
                continue
            master = design["cells"].get(inst, {}).get("master", "")
            if pin == "SCD" and master == SCAN_FLOP:
                found.append(("flop", inst))
            elif pin == "D" and master == LOCKUP_LATCH:
                found.append(("latch", inst))
            elif master in loads_of.get("blocks", ()) and pin.startswith("scan_in"):
                found.append(("block", f"{inst}/{pin}"))
            elif PASS_CELLS.match(master) and pin == "A":
                queue.extend(loads_of["outputs"].get((inst, "X"), []) + loads_of["outputs"].get((inst, "Y"), []))
    return found


def check_chains(design, blocks, chain_count, lockups=None):
    outputs = {}
    for net, members in design["nets"].items():
        for inst, pin in members:
            outputs.setdefault((inst, pin), []).append(net)
    loads_of = {"outputs": outputs, "blocks": blocks}
    flops = {name for name, cell in design["cells"].items() if cell["master"] == SCAN_FLOP}
    block_out = {(inst, pin): net for net, members in design["nets"].items() for inst, pin in members
                 if design["cells"].get(inst, {}).get("master") in blocks and pin.startswith("scan_out")}

    chained = set()
    lengths = []
    for index in range(chain_count):
        port = f"scan_in[{index}]"
        net = next((n for n, members in design["nets"].items() if ("PIN", port) in members or ("PIN", port.replace("[", "\\[").replace("]", "\\]")) in members), None)
        length = 0
        latches = 0
        last = None
        while net is not None:
            steps = [step for step in follow(design, net, loads_of) if step[0] != "port" or step[1].startswith("scan_out")]
            if len(steps) != 1:
                fail(f"chain {index} forks or breaks after {length} flops ({steps[:3]})")
                break
            kind, name = steps[0]
            if kind == "port":
                break
            if kind == "block":
                inst, pin = name.split("/")
                net = next((n for (i, p), n in block_out.items() if i == inst and p == pin.replace("scan_in", "scan_out")), None)
                last = name
                continue
            if kind == "flop":
                if name in chained:
                    fail(f"chain {index} passes {name} twice")
                    break
                chained.add(name)
                length += 1
            else:
                latches += 1
            last = name
            net = next(iter(outputs.get((name, "Q"), [])), None)
        else:
            fail(f"chain {index} does not start at its scan input")
        lengths.append(length)
        if latches != (lockups or {}).get(index, 0):
            fail(f"chain {index} passes {latches} lockup latches, not {(lockups or {}).get(index, 0)}")
        if last and "first_stage" in last:
            fail(f"chain {index} ends on the synchroniser stage {last}")
    report(f"scan chains {len(lengths)}, lengths {lengths}")
    unchained = flops - chained
    if unchained:
        fail(f"{len(unchained)} scan flops are on no chain, such as {sorted(unchained)[0]}")
    return lengths


def check_layers(design, level, limits, flow_script):
    top_layer = limits["routing"]["top_layer"]
    supply_layer = limits["routing"]["top_supply_layer"]
    order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layers"] != {supply_layer}:
                fail(f"supply pin {name} is on {sorted(pin['layers'])}, not {supply_layer}")
        elif any(order.index(layer) > order.index(top_layer) for layer in pin["layers"]):
            fail(f"pin {name} is on {sorted(pin['layers'])}, above {top_layer}")
    setting = re.search(r"set_routing_layers -signal (\S+)-(\S+)", Path(flow_script).read_text())
    if not setting or setting.group(2) != top_layer:
        fail(f"{flow_script} does not route signals up to {top_layer}")
    else:
        report(f"signals route {setting.group(1)} to {setting.group(2)}, supplies on {supply_layer}")


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Holds a placed design to its floorplan and scan targets.")
    parser.add_argument("def_file")
    parser.add_argument("level", choices=["corr_channel", "funen_corr"])
    parser.add_argument("lef", nargs="+")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    design = read_def(args.def_file)
    limits = tomllib.loads(Path(f"signoff/{args.level}.limits.toml").read_text())
    blocks = {name for name in sizes if name.startswith("RM_IHPSG13") or name == "corr_channel"}
    macros = {name: cell for name, cell in design["cells"].items()
              if cell["master"].startswith("RM_IHPSG13")}
    unplaced = [name for name, cell in design["cells"].items() if cell["x"] is None]
    if unplaced:
        fail(f"{len(unplaced)} instances are not placed, such as {unplaced[0]}")
    for name, cell in macros.items():
        if not cell["fixed"]:
            fail(f"macro {name} is not fixed")

    if args.level == "corr_channel":
        check_utilization(design, sizes, blocks)
        check_halos(design, sizes, macros)
        check_macro_pins(design, sizes, macros)
        check_partition_pins(design, sizes, macros)
        lengths = check_chains(design, blocks, 2)
        if len(lengths) == 2 and abs(lengths[0] - lengths[1]) > 1:
            fail(f"the two chains differ by more than one flop: {lengths}")
    else:
        check_partitions(design, sizes)
        check_top_pins(design)
        lengths = check_chains(design, {"corr_channel"}, 11, lockups={10: 2})
        if len(lengths) == 11 and abs(lengths[8] - lengths[9]) > 1:
            fail(f"the two core_clk chains of the top differ by more than one flop: {lengths[8:10]}")
    check_layers(design, args.level, limits, f"flow/{args.level}/floorplan.tcl")

    print(f"{len(failures)} failed" if failures else "floorplan and scan targets met")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
