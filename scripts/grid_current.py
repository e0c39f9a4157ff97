#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_setup import SetupError, special_nets  # noqa: E402

# Node places in the current tables are written to 0.1 nm, so a point within
# this of a shape's edge lies on it.
TOLERANCE = 0.002
BUCKET = 20.0


class CheckError(Exception):
    pass


# TECHNOLOGY LEF
def read_technology(path):
    """Routing and cut layers in order, each with its DC current limit in mA
    per um of width or per cut, or None where the LEF gives none that is read."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError:
        raise CheckError(f"no technology LEF {path}")
    layers = []
    kinds = {}
    limits = {}
    current = None
    for line in lines:
        words = line.split("#")[0].replace(";", " ; ").split()
        if not words:
            continue
        if line.startswith("LAYER ") and current is None and len(words) > 1:
            current = words[1]
            continue
        if current is None:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == current:
            current = None
        elif words[0] == "TYPE" and words[1] in ("ROUTING", "CUT"):
            layers.append(current)
            kinds[current] = words[1]
        elif words[0] == "DCCURRENTDENSITY" and len(words) > 2 and words[1] == "AVERAGE":
            try:
                limits[current] = float(words[2])
            except ValueError:
                # A table by width or cut area is not read
                limits[current] = None
    return layers, kinds, limits


def cut_between(layers, kinds, lower, upper):
    try:
        first, second = sorted((layers.index(lower), layers.index(upper)))
    except ValueError:
        raise CheckError(f"layer {lower} or {upper} is not in the technology LEF")
    cuts = [name for name in layers[first + 1:second] if kinds[name] == "CUT"]
    if second - first != 2 or len(cuts) != 1:
        raise CheckError(f"no single cut layer between {lower} and {upper}")
    return cuts[0]


# ROUTED LAYOUT
def read_vias(text, scale):
    """Each via of the DEF with its cut layer, its cuts' centres and its
    enclosures, all in um from the via's origin."""
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    vias = {}
    for statement in (section.group(1).split(";") if section else []):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        fields = {}
        rects = []
        index = 2
        while index < len(words):
            if words[index] == "+":
                key = words[index + 1]
                if key == "RECT":
                    numbers = [float(word) / scale for word in words[index + 3:index + 11] if word not in "()"]
                    rects.append((words[index + 2], numbers))
                    index += 11
                    continue
                fields[key] = []
                index += 2
                while index < len(words) and words[index] != "+":
                    fields[key].append(words[index])
                    index += 1
            else:
                index += 1
        if "PATTERN" in fields or "POLYGON" in fields:
            raise CheckError(f"via {name}: a pattern or polygon is not read")
        if "VIARULE" in fields:
            bottom, cut, top = fields["LAYERS"]
            width, height = (float(value) / scale for value in fields["CUTSIZE"])
            space_x, space_y = (float(value) / scale for value in fields["CUTSPACING"])
            rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
            enclosure = [float(value) / scale for value in fields["ENCLOSURE"]]
            origin = [float(value) / scale for value in fields.get("ORIGIN", ["0", "0"])]
            span_x = columns * width + (columns - 1) * space_x
            span_y = rows * height + (rows - 1) * space_y
            centres = []
            for row in range(rows):
                for column in range(columns):
                    centres.append((origin[0] - span_x / 2 + width / 2 + column * (width + space_x),
                                    origin[1] - span_y / 2 + height / 2 + row * (height + space_y)))
            metal = {
                bottom: (origin[0] - span_x / 2 - enclosure[0], origin[1] - span_y / 2 - enclosure[1],
                         origin[0] + span_x / 2 + enclosure[0], origin[1] + span_y / 2 + enclosure[1]),
                top: (origin[0] - span_x / 2 - enclosure[2], origin[1] - span_y / 2 - enclosure[3],
                      origin[0] + span_x / 2 + enclosure[2], origin[1] + span_y / 2 + enclosure[3]),
            }
            vias[name] = (bottom, cut, top, centres, metal)
        elif rects:
            vias[name] = rects
        else:
            raise CheckError(f"via {name} not read")
    return vias


def resolve_rect_vias(vias, layers, kinds):
    for name, value in list(vias.items()):
        if isinstance(value, tuple):
            continue
        cuts = [(layer, box) for layer, box in value if kinds.get(layer) == "CUT"]
        metals = [(layer, box) for layer, box in value if kinds.get(layer) == "ROUTING"]
        cut_layers = {layer for layer, _ in cuts}
        if len(cut_layers) != 1:
            raise CheckError(f"via {name} has no single cut layer")
        cut = cut_layers.pop()
        index = layers.index(cut)
        bottom, top = layers[index - 1], layers[index + 1]
        centres = [((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for _, box in cuts]
        metal = {}
        for layer, box in metals:
            old = metal.get(layer, box)
            metal[layer] = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
        vias[name] = (bottom, cut, top, centres, metal)


def net_geometry(words, scale, vias):
    """The net's wires as rectangles by layer, each with its drawn width, and
    its vias as (name, x, y)."""
    wires = defaultdict(list)
    placed = []
    index = 0
    while index < len(words):
        if words[index] not in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD"):
            index += 1
            continue
        layer = words[index + 1]
        width = float(words[index + 2]) / scale
        index += 3
        path = []
        x = y = None
        while index < len(words) and words[index] not in ("NEW", ";"):
            word = words[index]
            if word == "+":
                if words[index + 1] in ("SHAPE", "MASK"):
                    index += 3
                    continue
                if words[index + 1] in ("STYLE", "POLYGON", "RECT"):
                    raise CheckError(f"{words[index + 1]} on {layer} is not read")
                break
            if word == "(":
                end = words.index(")", index)
                values = words[index + 1:end]
                x = x if values[0] == "*" else float(values[0]) / scale
                y = y if values[1] == "*" else float(values[1]) / scale
                path.append((x, y))
                index = end + 1
                continue
            if word in vias:
                placed.append((word, x, y))
                index += 1
                continue
            if word == "DO":
                raise CheckError(f"a via array (DO) on {layer} is not read")
            index += 1
        half = width / 2
        for (x0, y0), (x1, y1) in zip(path, path[1:]):
            wires[layer].append((min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half,
                                 width, "wire"))
    for name, x, y in placed:
        bottom, cut, top, centres, metal = vias[name]
        for layer, box in metal.items():
            wires[layer].append((x + box[0], y + box[1], x + box[2], y + box[3],
                                 min(box[2] - box[0], box[3] - box[1]), "via"))
    return wires, placed


def read_macros(paths):
    """Supply pin rectangles of each macro by pin, and each macro's size."""
    macros = {}
    for path in paths:
        try:
            lines = Path(path).read_text().splitlines()
        except OSError:
            raise CheckError(f"no macro LEF {path}")
        macro = pin = layer = None
        supply = False
        for line in lines:
            words = line.split("#")[0].replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                macros[macro] = {"size": None, "pins": defaultdict(list)}
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macros[macro]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN" and (float(words[1]) != 0 or float(words[2]) != 0):
                raise CheckError(f"{path}: {macro} has an origin off (0, 0)")
            elif words[0] == "PIN":
                pin, supply = words[1], False
            elif words[0] == "USE" and pin is not None:
                supply = words[1] in ("POWER", "GROUND")
            elif words[0] == "LAYER" and pin is not None:
                layer = words[1]
            elif words[0] == "RECT" and pin is not None and supply:
                numbers = [float(word) for word in words[1:] if word not in ("MASK", ";")][-4:]
                macros[macro]["pins"][pin].append((layer, tuple(numbers)))
            elif words[0] == "POLYGON" and pin is not None and supply:
                raise CheckError(f"{path}: a polygon of {macro} {pin} is not read")
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return macros


def macro_pins(text, scale, macros, words):
    """Rectangles by layer of the placed macros' pins that the net joins, and
    the outline of each placed macro."""
    joined = set()
    for index, word in enumerate(words[:-3]):
        if word == "(" and words[index + 1] == "*" and words[index + 3] == ")":
            joined.add(words[index + 2])
    shapes = defaultdict(list)
    outlines = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    pattern = r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)"
    for match in re.finditer(pattern, section.group(1) if section else "", re.M):
        master = match.group(2)
        if master not in macros:
            continue
        left, bottom = float(match.group(3)) / scale, float(match.group(4)) / scale
        orientation = match.group(5)
        width, height = macros[master]["size"]
        if orientation not in ("N", "S", "FN", "FS"):
            raise CheckError(f"{match.group(1)}: orientation {orientation} is not handled")
        outlines.append((left, bottom, left + width, bottom + height, master))
        for pin, rects in macros[master]["pins"].items():
            if pin not in joined:
                continue
            for layer, (x0, y0, x1, y1) in rects:
                if orientation in ("S", "FN"):
                    x0, x1 = width - x1, width - x0
                if orientation in ("S", "FS"):
                    y0, y1 = height - y1, height - y0
                shapes[layer].append((left + x0, bottom + y0, left + x1, bottom + y1,
                                      min(x1 - x0, y1 - y0), f"{master} pin {pin}"))
    return shapes, outlines


def bucketed(items, box_of):
    table = defaultdict(list)
    for item in items:
        x0, y0, x1, y1 = box_of(item)
        for i in range(math.floor(x0 / BUCKET), math.floor(x1 / BUCKET) + 1):
            for j in range(math.floor(y0 / BUCKET), math.floor(y1 / BUCKET) + 1):
                table[(i, j)].append(item)
    return table


def near(table, x, y):
    return table.get((math.floor(x / BUCKET), math.floor(y / BUCKET)), [])


def inside(box, x, y):
    return box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE


# CURRENTS
def read_currents(path):
    rows = []
    try:
        file = open(path, newline="")
    except OSError:
        raise CheckError(f"no currents {path}; the grid analysis did not write them")
    with file:
        reader = csv.reader(file)
        header = next(reader, None)
        if not header or len(header) != 7 or header[-1] != "Current":
            raise CheckError(f"{path}: header not understood")
        for number, row in enumerate(reader, 2):
            try:
                values = (row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]), float(row[6]))
            except (ValueError, IndexError):
                raise CheckError(f"{path}:{number}: line not parsed: {','.join(row)[:80]}")
            if not math.isfinite(values[6]):
                raise CheckError(f"{path}:{number}: current {row[6]}")
            rows.append(values)
    if not rows:
        raise CheckError(f"{path}: no currents")
    return rows


def segment_width(shapes, layer, x0, y0, x1, y1):
    """The width across the segment of the widest wire or via enclosure that
    holds both of its ends, or None."""
    best = None
    for box in near(shapes, x0, y0):
        if not (inside(box, x0, y0) and inside(box, x1, y1)):
            continue
        if abs(y1 - y0) <= TOLERANCE:
            across = box[3] - box[1]
        elif abs(x1 - x0) <= TOLERANCE:
            across = box[2] - box[0]
        else:
            across = min(box[2] - box[0], box[3] - box[1])
        if best is None or across > best[0]:
            best = (across, box[5])
    return best


def split_cuts(points, places):
    """Counts of the cuts at each place, where the places lie in a row along x
    or y and each takes a run of the via's columns or rows whose centre it is."""
    for axis in (0, 1):
        other = 1 - axis
        if max(p[other] for p in places) - min(p[other] for p in places) > TOLERANCE:
            continue
        lines = defaultdict(int)
        for point in points:
            lines[round(point[axis], 4)] += 1
        lines = sorted(lines.items())
        counts = {}
        start = 0
        for place in sorted(places, key=lambda p: p[axis]):
            total = weight = 0
            for end in range(start, len(lines)):
                total += lines[end][1]
                weight += lines[end][0] * lines[end][1]
                if abs(weight / total - place[axis]) <= TOLERANCE:
                    counts[place] = total
                    start = end + 1
                    break
            else:
                break
        if len(counts) == len(places) and start == len(lines):
            return counts
    return None


def via_cuts(connections, placed, vias):
    """Cuts behind each via connection of the analysis. The analysis splits a
    via's columns (or rows) of cuts into runs and joins each run at its centre
    on one of the two layers, so each connection gets the run whose centre is
    its own node there."""
    by_pair = defaultdict(list)
    for number, (lower, x0, y0, upper, x1, y1) in connections.items():
        by_pair[(lower, upper)].append((number, x0, y0, x1, y1))
    tables = {pair: bucketed(items, lambda item: (min(item[1], item[3]), min(item[2], item[4]),
                                                  max(item[1], item[3]), max(item[2], item[4])))
              for pair, items in by_pair.items()}
    cuts = defaultdict(int)
    unmatched = []
    for name, x, y in placed:
        bottom, cut, top, centres, metal = vias[name]
        table = tables.get((bottom, top), {})
        box_bottom = [value + offset for value, offset in zip(metal[bottom], (x, y, x, y))]
        box_top = [value + offset for value, offset in zip(metal[top], (x, y, x, y))]
        candidates = {}
        for corner_x, corner_y in ((box_bottom[0], box_bottom[1]), (box_bottom[2], box_bottom[3]),
                                   (box_top[0], box_top[1]), (box_top[2], box_top[3]), (x, y)):
            for item in near(table, corner_x, corner_y):
                if inside(box_bottom, item[1], item[2]) or inside(box_top, item[3], item[4]):
                    candidates[item[0]] = item
        points = [(x + dx, y + dy) for dx, dy in centres]
        if len(candidates) == 1:
            cuts[next(iter(candidates))] += len(points)
            continue
        groups = None
        for side in (0, 1):
            places = {}
            for number, item in candidates.items():
                places.setdefault((item[1 + 2 * side], item[2 + 2 * side]), []).append(number)
            if candidates and len(places) == len(candidates):
                counts = split_cuts(points, list(places))
                if counts:
                    groups = {places[place][0]: count for place, count in counts.items()}
                    break
        if groups is None:
            unmatched.append((name, x, y))
            continue
        for number, count in groups.items():
            cuts[number] += count
    return cuts, unmatched


# JUDGEMENT
def judge_run(label, rows, wires, placed, outlines, vias, layers, kinds, limits, worst, problems):
    shapes = {layer: bucketed(boxes, lambda box: box[:4]) for layer, boxes in wires.items()}
    connections = {}
    for number, (layer0, x0, y0, layer1, x1, y1, _) in enumerate(rows):
        if layer0 != layer1:
            lower, upper = sorted((layer0, layer1), key=layers.index)
            ends = (x0, y0, x1, y1) if lower == layer0 else (x1, y1, x0, y0)
            connections[number] = (lower, ends[0], ends[1], upper, ends[2], ends[3])
    cuts, unmatched_vias = via_cuts(connections, placed, vias)

    # How the analysis split the vias, by cut layer
    split = defaultdict(list)
    for number, count in cuts.items():
        split[cut_between(layers, kinds, connections[number][0], connections[number][3])].append(count)
    placed_by_cut = defaultdict(int)
    for name, _, _ in placed:
        placed_by_cut[vias[name][1]] += 1
    for layer in [name for name in layers if name in split]:
        counts = split[layer]
        print(f"CUTS {label} {layer}: {placed_by_cut[layer]} vias as {len(counts)} connections "
              f"of {min(counts)} to {max(counts)} cuts, {sum(counts)} cuts in all")
    if unmatched_vias:
        name, x, y = unmatched_vias[0]
        problems.append(f"{label}: {len(unmatched_vias)} vias not matched to the analysis, "
                        f"{name} at ({x:.3f}, {y:.3f}) first")

    missing = defaultdict(int)
    offgrid = []
    for number, (layer0, x0, y0, layer1, x1, y1, amperes) in enumerate(rows):
        milliamps = abs(amperes) * 1e3
        if number in connections:
            lower, cx0, cy0, upper, cx1, cy1 = connections[number]
            layer = cut_between(layers, kinds, lower, upper)
            count = cuts.get(number)
            if not count:
                offgrid.append(f"{lower}-{upper} connection ({cx0:.3f}, {cy0:.3f}) to ({cx1:.3f}, {cy1:.3f}) "
                               f"lies on no via")
                continue
            size, unit, place, shape = count, "cuts", (cx1, cy1), "via"
        else:
            layer = layer0
            found = segment_width(shapes.get(layer, {}), layer, x0, y0, x1, y1)
            if found is None:
                offgrid.append(f"{layer} segment ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f}) "
                               f"lies on no wire of the net")
                continue
            size, unit, place, shape = found[0], "um", ((x0 + x1) / 2, (y0 + y1) / 2), found[1]
        limit = limits.get(layer)
        if limit is None:
            missing[layer] += 1
            continue
        ratio = milliamps / size / limit
        region = next((box[4] for box in near(outlines, *place)
                       if box[0] < place[0] < box[2] and box[1] < place[1] < box[3]), "")
        key = (layer, region)
        if key not in worst or ratio > worst[key][0]:
            worst[key] = (ratio, label, milliamps, size, unit, place, limit, shape)
    for layer, count in missing.items():
        problems.append(f"{label}: {layer} has no DC current limit read from the technology LEF "
                        f"({count} pieces not judged)")
    if offgrid:
        problems.append(f"{label}: {len(offgrid)} pieces not placed on the layout, {offgrid[0]} first")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--def", dest="defn", required=True, help="routed layout of the level")
    parser.add_argument("--macro-lef", nargs="*", default=[], help="LEFs of the macros whose supply pins the grid joins")
    parser.add_argument("--over", nargs="*", default=[], help="macros whose outlines get worst pieces of their own")
    parser.add_argument("--run", nargs=3, action="append", required=True, metavar=("NET", "LABEL", "CURRENTS"))
    arguments = parser.parse_args()

    try:
        layers, kinds, limits = read_technology(arguments.lef)
        for layer in layers:
            shown = "none read" if limits.get(layer) is None else f"{limits[layer]:g} mA/{'cut' if kinds[layer] == 'CUT' else 'um'}"
            print(f"LIMIT {layer} {shown}")
        try:
            text = Path(arguments.defn).read_text()
        except OSError:
            raise CheckError(f"no layout {arguments.defn}")
        scale, _, special = special_nets(arguments.defn)
        vias = read_vias(text, scale)
        resolve_rect_vias(vias, layers, kinds)
        macros = read_macros(arguments.macro_lef)
        geometry = {}
        worst = {}
        problems = []
        for net, label, path in arguments.run:
            if net not in special:
                raise CheckError(f"{arguments.defn} has no special net {net}")
            if net not in geometry:
                wires, placed = net_geometry(special[net], scale, vias)
                pins, outlines = macro_pins(text, scale, macros, special[net])
                for layer, rects in pins.items():
                    wires[layer].extend(rects)
                outlines = [box for box in outlines if box[4] in arguments.over]
                geometry[net] = (wires, placed, bucketed(outlines, lambda box: box[:4]))
            wires, placed, outlines = geometry[net]
            rows = read_currents(path)
            judge_run(label, rows, wires, placed, outlines, vias, layers, kinds, limits,
                      worst.setdefault(net, {}), problems)
    except (CheckError, SetupError, OSError) as error:
        print(f"FAIL {error}")
        return 1

    failed = 0
    # The worst piece of each layer, first over the whole level and then over
    # each macro of --over, which the piece counts to when its place lies
    # inside the macro's outline
    for net, by_key in worst.items():
        for layer in [name for name in layers if any(key[0] == name for key in by_key)]:
            overall = max((value for key, value in by_key.items() if key[0] == layer), key=lambda value: value[0])
            regions = [("", overall)] + sorted((key[1], value) for key, value in by_key.items()
                                               if key[0] == layer and key[1])
            for region, (ratio, label, milliamps, size, unit, (x, y), limit, shape) in regions:
                verdict = "PASS" if ratio <= 1 else "FAIL"
                failed += verdict == "FAIL" and not region
                per = "um" if unit == "um" else "cut"
                where = f" over {region}" if region else ""
                print(f"{verdict} {net} {layer}{where} ratio {ratio:.4f} in {label} at ({x:.3f}, {y:.3f}) um "
                      f"on {shape}: {milliamps:.4f} mA over {size:g} {unit}, limit {limit:g} mA/{per}")
    for problem in problems:
        print(f"FAIL {problem}")
    return 1 if failed or problems else 0


if __name__ == "__main__":
    sys.exit(main())
