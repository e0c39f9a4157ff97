import argparse
import sys

# LAYERS
# Metal fill of scripts/fill.py lies on datatype 22 of each metal layer.
# Activ fill is left out, since the extraction rules start at Metal1.
METALS = [
    ("Metal1", 8),
    ("Metal2", 10),
    ("Metal3", 30),
    ("Metal4", 50),
    ("Metal5", 67),
    ("TopMetal1", 126),
    ("TopMetal2", 134),
]
FILL_DATATYPE = 22
GROUNDED_NET = "metal_fill"


def write_def(args):
    import klayout.db as db

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    scale = round(layout.dbu * 1000)
    boxes = {}
    for name, number in METALS:
        index = layout.find_layer(number, FILL_DATATYPE)
        if index is None:
            continue
        found = [shape.bbox() for shape in top.shapes(index).each()]
        if found:
            boxes[name] = found
    count = sum(len(found) for found in boxes.values())
    for name, found in boxes.items():
        print(f"{name:10} {len(found):8d} boxes")
    if count == 0:
        sys.exit(f"FAIL no metal fill in the top cell {top.name} of {args.gds}")

    # The routed DEF is copied with the fill before its special nets, as a
    # FILLS section or, grounded, as the shapes of one more special net.
    def rect(box):
        return f"( {box.left * scale} {box.bottom * scale} ) ( {box.right * scale} {box.top * scale} )"

    placed = False
    with open(args.routed) as source, open(args.out, "w") as out:
        for line in source:
            if line.startswith("SPECIALNETS") and not placed:
                if args.grounded:
                    out.write(f"SPECIALNETS {int(line.split()[1]) + 1} ;\n")
                    out.write(f"    - {GROUNDED_NET} + USE GROUND\n")
                    for name, found in boxes.items():
                        for box in found:
                            out.write(f"      + RECT {name} {rect(box)}\n")
                    out.write("      ;\n")
                    placed = True
                    continue
                out.write(f"FILLS {count} ;\n")
                for name, found in boxes.items():
                    for box in found:
                        out.write(f"- LAYER {name} RECT {rect(box)} ;\n")
                out.write("END FILLS\n")
                placed = True
            out.write(line)
    if not placed:
        sys.exit(f"FAIL no SPECIALNETS section in {args.routed}")
    with open(args.out + ".count", "w") as out:
        out.write(f"{count}\n")
    print(f"{args.out}: {count} fill boxes of {top.name}")


def read_report(path):
    figures = {}
    endpoints = []
    with open(path) as report:
        for line in report:
            words = line.split()
            if words[0] == "endpoint":
                endpoints.append((words[1], float(words[2]), words[3]))
            else:
                figures[words[0]] = float(words[1])
    return figures, endpoints


def compare(args):
    plain, plain_ends = read_report(args.plain)
    filled, filled_ends = read_report(args.filled)
    check = "setup" if "setup_wns_ns" in plain else "hold"
    plain_slack = {pin: slack for pin, slack, _ in plain_ends}
    filled_slack = {pin: slack for pin, slack, _ in filled_ends}

    def slack_text(table, pin):
        return f"{table[pin]:8.3f}" if pin in table else "       -"

    print(f"{args.title}: {check}")
    print(f"  {'':28} {'no fill':>10} {'fill':>10} {'change':>10}")
    for key, label in [(f"{check}_wns_ns", "worst slack (ns)"), (f"{check}_tns_ns", "total negative (ns)"),
                       ("net_capacitance_pf", "net capacitance (pF)")]:
        print(f"  {label:28} {plain[key]:10.3f} {filled[key]:10.3f} {filled[key] - plain[key]:+10.3f}")
    print(f"  fill shapes read: {int(plain['fill_shapes'])} and {int(filled['fill_shapes'])}")
    for title, ends in [("without fill", plain_ends), ("with fill", filled_ends)]:
        print(f"  ten worst endpoints {title} (slack without, with fill, change)")
        for pin, _, start in ends[: args.count]:
            change = ""
            if pin in plain_slack and pin in filled_slack:
                change = f"{filled_slack[pin] - plain_slack[pin]:+8.3f}"
            print(f"    {slack_text(plain_slack, pin)} {slack_text(filled_slack, pin)} {change:>8}  {pin}  from {start}")
    if filled["fill_shapes"] == 0:
        sys.exit(f"FAIL {args.filled} was timed without fill")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
def_command = commands.add_parser("def", help="copy the routed DEF with the fill of the filled GDS")
def_command.add_argument("--gds", required=True)
def_command.add_argument("--routed", required=True)
def_command.add_argument("--out", required=True)
def_command.add_argument("--grounded", action="store_true", help="the fill as a ground net, not as FILLS")
def_command.set_defaults(run=write_def)
compare_command = commands.add_parser("compare", help="set the runs without and with fill side by side")
compare_command.add_argument("--title", required=True)
compare_command.add_argument("--plain", required=True)
compare_command.add_argument("--filled", required=True)
compare_command.add_argument("--count", type=int, default=10)
compare_command.set_defaults(run=compare)
arguments = parser.parse_args()
arguments.run(arguments)
