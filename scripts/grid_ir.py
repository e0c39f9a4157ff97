#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_setup import SetupError, layer_shapes, special_nets  # noqa: E402

# A partition's supply stripes, and the cut that joins the top's straps to them
STRIPE_LAYER = "TopMetal1"
FEED_CUT = "TopVia2"


class CheckError(Exception):
    pass


# POWER TABLES
def read_table(path):
    rows = {}
    try:
        table = open(path)
    except OSError:
        raise CheckError(f"no power table {path}")
    with table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise CheckError(f"{path}: header not understood")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                figures = [float(value) for value in fields[2:]]
            except ValueError:
                raise CheckError(f"{path}:{number}: line not parsed: {line.strip()[:80]}")
            rows[fields[0].replace("\\", "")] = (fields[1], figures)
    if not rows:
        raise CheckError(f"{path}: no rows")
    return rows


def instance_power(instances_path, clock_only_path):
    """Watts by instance, with each register's clock-pin internal power counted
    twice, and the router's own watts by instance."""
    rows = read_table(instances_path)
    clock_only = read_table(clock_only_path)
    power = {}
    for name, (cell, figures) in rows.items():
        power[name] = (cell, figures[3] + (clock_only[name][1][0] if name in clock_only else 0.0))
    missing = [name for name in clock_only if name not in rows]
    if missing:
        raise CheckError(f"{clock_only_path}: register {missing[0]} is not in {instances_path}")
    router = {name: figures[3] for name, (_, figures) in rows.items()}
    return power, router


# SOURCES OF THE TOP
def strap_width(shapes, x, y):
    for x0, y0, x1, y1, width in shapes:
        half = width / 2
        if x0 - half <= x <= x1 + half and y0 - half <= y <= y1 + half:
            return width
    return None


def top_sources(toml_path, def_path, nets):
    try:
        settings = tomllib.loads(Path(toml_path).read_text())
    except OSError:
        raise CheckError(f"no sources file {toml_path}")
    except tomllib.TOMLDecodeError as error:
        raise CheckError(f"{toml_path}: not read ({error})")
    listed = settings.get("power", {}).get("sources", {})
    scale, _, special = special_nets(def_path)
    found = {}
    for net in nets:
        if net not in listed:
            raise CheckError(f"{toml_path} has no power.sources.{net}")
        if net not in special:
            raise CheckError(f"{def_path} has no special net {net}")
        points = []
        for entry in listed[net]:
            if not (isinstance(entry, list) and len(entry) == 3 and isinstance(entry[0], str)
                    and all(isinstance(value, (int, float)) for value in entry[1:])):
                raise CheckError(f"{toml_path}: source of {net} not understood: {entry}")
            layer, x, y = entry
            width = strap_width(layer_shapes(special[net], layer, scale), x, y)
            if width is None:
                raise CheckError(f"{net} source at ({x}, {y}) lies on no {layer} strap of the net")
            points.append((x, y, width))
        found[net] = {"top": points}
    return found


# SOURCES OF A PARTITION
def placements(def_text, master, scale):
    found = {}
    pattern = r"^\s*-\s+(\S+)\s+" + re.escape(master) + r"\s.*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)"
    for match in re.finditer(pattern, def_text, re.M):
        found[match.group(1)] = (float(match.group(2)) / scale, float(match.group(3)) / scale, match.group(4))
    return found


def feed_vias(def_text):
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", def_text, re.S | re.M)
    names = set()
    for statement in (section.group(1).split(";") if section else []):
        layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement)
        name = re.match(r"\s*-\s+(\S+)", statement)
        if name and layers and layers.group(2) == FEED_CUT:
            names.add(name.group(1))
    return names


def to_partition(x, y, origin, size):
    left, bottom, orientation = origin
    width, height = size
    dx, dy = x - left, y - bottom
    if orientation not in ("N", "FN", "FS", "S"):
        raise CheckError(f"orientation {orientation} not handled")
    px = width - dx if orientation in ("FN", "S") else dx
    py = height - dy if orientation in ("FS", "S") else dy
    return px, py


def partition_sources(top_def, partition_def, design, nets):
    if not Path(top_def).is_file():
        raise CheckError(f"no top layout {top_def}")
    top_text = Path(top_def).read_text()
    scale_top, _, top_special = special_nets(top_def)
    scale, die, special = special_nets(partition_def)
    size = (die[2] - die[0], die[3] - die[1])
    copies = placements(top_text, design, scale_top)
    if not copies:
        raise CheckError(f"{top_def} places no {design}")
    via_names = feed_vias(top_text)
    if not via_names:
        raise CheckError(f"{top_def} defines no {FEED_CUT} via")

    found = {}
    for net in nets:
        for where, table in ((top_def, top_special), (partition_def, special)):
            if net not in table:
                raise CheckError(f"{where} has no special net {net}")
        stripes = layer_shapes(special[net], STRIPE_LAYER, scale)
        if not stripes:
            raise CheckError(f"{partition_def}: {net} has no {STRIPE_LAYER} stripe")
        words = top_special[net]
        vias = []
        for index, word in enumerate(words):
            if word in via_names:
                if index < 4 or words[index - 1] != ")" or "*" in words[index - 3:index - 1]:
                    raise CheckError(f"{top_def}: position of a {word} on {net} not read")
                vias.append((float(words[index - 3]) / scale_top, float(words[index - 2]) / scale_top))
        found[net] = {}
        for instance, origin in sorted(copies.items()):
            points = []
            for x, y in vias:
                px, py = to_partition(x, y, origin, size)
                if not (0 <= px <= size[0] and 0 <= py <= size[1]):
                    continue
                width = strap_width(stripes, px, py)
                if width is not None:
                    points.append((round(px, 3), round(py, 3), width))
            if not points:
                raise CheckError(f"no {FEED_CUT} of the top lands on {net} of {instance}")
            found[net][instance] = points
    return found


# SET-UP
def setup(arguments):
    out = Path(arguments.out)
    if not Path(arguments.database).is_file():
        raise CheckError(f"no database {arguments.database}")
    power, router = instance_power(arguments.instances, arguments.clock_only)

    # The figures in mW, with the router's own in brackets
    if arguments.partition:
        name, instances_path, clock_only_path = arguments.partition
        partition, partition_router = instance_power(instances_path, clock_only_path)
        each = sum(watts for _, watts in partition.values())
        each_router = sum(partition_router.values())
        copies = [instance for instance, (cell, _) in power.items() if cell == name]
        if not copies:
            raise CheckError(f"{arguments.instances} has no instance of {name}")
        own = sum(watts for cell, watts in power.values() if cell != name)
        own_router = sum(router[instance] for instance, (cell, _) in power.items() if cell != name)
        for instance in copies:
            power[instance] = (name, each)
        block = own + len(copies) * each
        block_router = own_router + len(copies) * each_router
        print(f"POWER {arguments.design} own {own * 1e3:.3f} ({own_router * 1e3:.3f}), "
              f"{len(copies)} x {name} {each * 1e3:.3f} ({each_router * 1e3:.3f}), "
              f"block {block * 1e3:.3f} ({block_router * 1e3:.3f}) mW")
    else:
        total = sum(watts for _, watts in power.values())
        print(f"POWER {arguments.design} {total * 1e3:.3f} ({sum(router.values()) * 1e3:.3f}) mW")

    if arguments.sources:
        sources = top_sources(arguments.sources, arguments.defn, arguments.nets)
    elif arguments.top_def:
        sources = partition_sources(arguments.top_def, arguments.defn, arguments.design, arguments.nets)
    else:
        raise CheckError("no sources given")

    with open(out / "power.tsv", "w") as table:
        for instance, (_, watts) in sorted(power.items()):
            table.write(f"{instance}\t{watts:.6e}\n")
    runs = []
    for net in arguments.nets:
        volts = arguments.volts if net in arguments.supply else 0.0
        for placement, points in sources[net].items():
            stem = f"{net}_{placement}"
            with open(out / f"{stem}.vsrc", "w") as file:
                for x, y, width in points:
                    file.write(f"{x:.3f}, {y:.3f}, {width:.3f}, {volts}\n")
            runs.append(f"{net} {volts} {stem}")
            print(f"{net} {placement}: {len(points)} sources")
    (out / "runs.txt").write_text("\n".join(runs) + "\n")


# JUDGEMENT
def worst_drop(path, volts):
    worst = None
    try:
        file = open(path, newline="")
    except OSError:
        raise CheckError(f"no voltages {path}; the grid analysis did not finish")
    with file:
        reader = csv.reader(file)
        header = next(reader, None)
        if not header or header[-1] != "Voltage":
            raise CheckError(f"{path}: header not understood")
        for number, row in enumerate(reader, 2):
            try:
                value = float(row[-1])
            except (ValueError, IndexError):
                raise CheckError(f"{path}:{number}: line not parsed: {','.join(row)[:80]}")
            if not math.isfinite(value):
                raise CheckError(f"{path}:{number}: voltage {row[-1]}")
            drop = abs(volts - value)
            if worst is None or drop > worst[0]:
                worst = (drop, row[0], row[3], row[4])
    if worst is None:
        raise CheckError(f"{path}: no voltages")
    return worst


def judge(arguments):
    folder = Path(arguments.dir)
    try:
        lines = (folder / "runs.txt").read_text().split("\n")
    except OSError:
        raise CheckError(f"no {folder / 'runs.txt'}; run the set-up first")
    by_net = {}
    for line in filter(None, lines):
        fields = line.split()
        if len(fields) != 3:
            raise CheckError(f"runs.txt: line not parsed: {line}")
        net, volts, stem = fields[0], float(fields[1]), fields[2]
        drop, instance, x, y = worst_drop(folder / f"{stem}.voltage.csv", volts)
        print(f"{stem}: worst drop {drop * 1e3:.3f} mV at {instance} ({x}, {y}) um")
        if net not in by_net or drop > by_net[net][0]:
            by_net[net] = (drop, stem)
    if not by_net:
        raise CheckError("runs.txt lists no run")

    # The solver must have drawn the table's power in every run
    table = 0.0
    for number, line in enumerate((folder / "power.tsv").read_text().splitlines(), 1):
        try:
            table += float(line.split("\t")[1])
        except (IndexError, ValueError):
            raise CheckError(f"power.tsv:{number}: line not parsed: {line[:80]}")
    drawn = [float(value) for value in
             re.findall(r"^Total power\s*:\s*(\S+) W", (folder / "grid.log").read_text(), re.M)]
    if len(drawn) != len(list(filter(None, lines))):
        raise CheckError(f"grid.log reports {len(drawn)} runs of {len(list(filter(None, lines)))}")
    for watts in drawn:
        if abs(watts - table) > 0.01 * table:
            raise CheckError(f"the solver drew {watts * 1e3:.3f} mW against {table * 1e3:.3f} mW in power.tsv")

    limit = arguments.volts * arguments.limit_pct / 100
    failed = 0
    for net, (drop, stem) in by_net.items():
        percent = 100 * drop / arguments.volts
        verdict = "PASS" if drop <= limit else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict} {net} drop {drop * 1e3:.3f} mV ({percent:.3f}%) in {stem}, "
              f"limit {limit * 1e3:.1f} mV ({arguments.limit_pct}%)")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("setup")
    first.add_argument("--design", required=True)
    first.add_argument("--database", required=True)
    first.add_argument("--instances", required=True)
    first.add_argument("--clock-only", required=True)
    first.add_argument("--partition", nargs=3, metavar=("NAME", "INSTANCES", "CLOCK_ONLY"))
    first.add_argument("--sources")
    first.add_argument("--top-def")
    first.add_argument("--def", dest="defn", required=True)
    first.add_argument("--nets", nargs="+", required=True)
    first.add_argument("--supply", nargs="+", required=True, help="the nets of --nets at --volts, the others at 0")
    first.add_argument("--volts", type=float, required=True)
    first.add_argument("--out", required=True)
    second = commands.add_parser("judge")
    second.add_argument("--dir", required=True)
    second.add_argument("--volts", type=float, required=True)
    second.add_argument("--limit-pct", type=float, required=True)
    arguments = parser.parse_args()

    try:
        if arguments.command == "setup":
            setup(arguments)
            return 0
        return judge(arguments)
    except (CheckError, SetupError, OSError) as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
