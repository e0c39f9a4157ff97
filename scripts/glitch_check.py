#!/usr/bin/env python3
import argparse
import json
import os
import sys
import tomllib
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_breakdown as breakdown  # noqa: E402

# A cell whose power moved by less than this share is taken as unchanged.
CHANGE = 1e-3


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def dynamic(figures):
    return figures[0] + figures[1]


def write_rows(title, first, groups, zero_total):
    header = [first, "Zero delay (mW)", "With delays (mW)", "Glitches (mW)", "Glitch share (%)"]
    rows = []
    for name, zero, timed in groups:
        share = 100 * (timed - zero) / timed if timed else 0.0
        rows.append([name, f"{zero * 1e3:.3f}", f"{timed * 1e3:.3f}", f"{(timed - zero) * 1e3:.3f}", f"{share:.1f}"])
    breakdown.write_table(title, header, rows, zero_total)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, choices=sorted(breakdown.UNITS))
    parser.add_argument("--timed", required=True, help="folder of the estimate with delays")
    parser.add_argument("--zero", required=True, help="folder of the zero-delay estimate of the same window")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--min-changed-pct", type=float, default=10.0)
    parser.add_argument("--signoff", help="the level's sign-off report, whose power the glitches are added to")
    parser.add_argument("--partition", nargs=2, metavar=("SUMMARY", "COUNT"),
                        help="the partition's glitch summary and its number of places")
    parser.add_argument("--limits", help="the level's limits, whose power goal the figure is held to")
    arguments = parser.parse_args()

    try:
        timed = breakdown.read_table(os.path.join(arguments.timed, "instances.tsv"))
        zero = breakdown.read_table(os.path.join(arguments.zero, "instances.tsv"))
        clock_only = breakdown.read_table(os.path.join(arguments.timed, "registers_clock_only.tsv"))
        cells = breakdown.read_liberty(arguments.liberty)
        instances, aliases = breakdown.read_netlist(os.path.join(arguments.timed, "netlist.v"))
    except OSError as error:
        fail(f"cannot read {error.filename}")

    if set(timed) != set(zero):
        fail(f"the tables name different instances, {len(set(timed) ^ set(zero))} in one only")

    # DELAYS SEEN
    # Without delays the timed run repeats the zero-delay one, and every cell
    # draws what it drew there.
    drivers, loads, resolve = breakdown.build_graph(instances, aliases, cells)
    clock_network, _ = breakdown.trace_clock_network(instances, cells, loads, resolve)
    logic = [name for name in timed if name not in clock_network and dynamic(timed[name][1]) + dynamic(zero[name][1]) > 0]
    changed = [name for name in logic
               if abs(dynamic(timed[name][1]) - dynamic(zero[name][1])) > CHANGE * max(dynamic(timed[name][1]), dynamic(zero[name][1]))]
    changed_pct = 100 * len(changed) / max(len(logic), 1)
    print(f"{len(changed)} of {len(logic)} cells outside the clock network ({changed_pct:.1f}%) draw another power "
          f"with delays than without.")
    print()
    if changed_pct < arguments.min_changed_pct:
        fail(f"only {changed_pct:.1f}% of the cells changed, under {arguments.min_changed_pct:.0f}%: "
             f"the delays were not applied")

    # BY KIND
    registers = {name for name, (cell, _) in instances.items()
                 if cells.get(cell, {}).get("sequential") and not cells[cell]["gate"]}
    kinds = defaultdict(lambda: [0.0, 0.0])
    for name in timed:
        cell = timed[name][0]
        if cell.startswith("RM_IHPSG13"):
            kind = "SRAMs"
        elif cell == "corr_channel":
            kind = "partitions"
        elif name in clock_network:
            kind = "clock network"
        elif name in registers:
            kind = "registers"
        else:
            kind = "combinational logic"
        kinds[kind][0] += zero[name][1][3]
        kinds[kind][1] += timed[name][1][3]
    zero_total = sum(figures[3] for _, figures in zero.values())
    timed_total = sum(figures[3] for _, figures in timed.values())
    order = [kind for kind in ("clock network", "registers", "combinational logic", "SRAMs", "partitions") if kind in kinds]
    groups = [(kind, *kinds[kind]) for kind in order] + [("total", zero_total, timed_total)]
    write_rows("Glitch power by kind", "Kind", groups, zero_total)

    # BY UNIT
    units = breakdown.UNITS[arguments.design]
    labels = breakdown.label_units(instances, cells, drivers, loads, resolve, units, clock_network, units[-1][0])
    by_unit = defaultdict(lambda: [0.0, 0.0])
    for name in timed:
        if name in clock_network:
            unit = "clock network"
        elif timed[name][0] == "corr_channel":
            unit = "partitions"
        else:
            unit = labels[name]
        by_unit[unit][0] += zero[name][1][3]
        by_unit[unit][1] += timed[name][1][3]
    order = [unit for unit, _ in units] + ["clock network"] + (["partitions"] if "partitions" in by_unit else [])
    groups = [(unit, *by_unit[unit]) for unit in order] + [("total", zero_total, timed_total)]
    write_rows("Glitch power by unit", "Unit", groups, zero_total)

    # SIGN-OFF SCALE
    clock_pins = sum(figures[0] for _, figures in clock_only.values())
    print(f"Register clock pins once more: {clock_pins * 1e3:.3f} mW.")
    print(f"GLITCH {arguments.design} zero delay {(zero_total + clock_pins) * 1e3:.3f} mW, with delays "
          f"{(timed_total + clock_pins) * 1e3:.3f} mW, glitches {(timed_total - zero_total) * 1e3:.3f} mW "
          f"(sign-off scale)")

    # AGAINST THE GOAL
    # The level's figure with glitches is sign-off's figure with the glitches
    # of its own logic added, and at the top those of each partition too.
    glitches_mw = (timed_total - zero_total) * 1e3
    with open(os.path.join(arguments.timed, "glitch_mw.txt"), "w") as summary:
        summary.write(f"{glitches_mw:.6f}\n")
    if arguments.signoff is None:
        return
    try:
        with open(arguments.signoff) as report:
            signoff_mw = json.load(report)["figures"]["power_mw"]
    except (OSError, ValueError, KeyError):
        fail(f"no power figure in {arguments.signoff}")
    partition_mw = 0.0
    if arguments.partition:
        try:
            with open(arguments.partition[0]) as summary:
                partition_mw = float(summary.read()) * int(arguments.partition[1])
        except (OSError, ValueError):
            fail(f"no partition glitch summary in {arguments.partition[0]}")
    figure_mw = signoff_mw + glitches_mw + partition_mw
    print(f"POWER {arguments.design} with glitches {figure_mw:.3f} mW: sign-off {signoff_mw:.3f} mW, own glitches "
          f"{glitches_mw:.3f} mW, partitions' glitches {partition_mw:.3f} mW")
    if arguments.limits is None:
        return
    try:
        with open(arguments.limits, "rb") as limits:
            goals = [goal for goal in tomllib.load(limits).get("goal", []) if goal.get("figure") == "power_mw"]
        goal_mw = float(goals[0]["max"])
    except (OSError, tomllib.TOMLDecodeError, IndexError, KeyError, ValueError):
        fail(f"no power goal in {arguments.limits}")
    if figure_mw > goal_mw:
        fail(f"{arguments.design} power with glitches {figure_mw:.3f} mW is over its goal of {goal_mw} mW")
    print(f"PASS {arguments.design} power with glitches {figure_mw:.3f} mW, goal {goal_mw} mW, "
          f"margin {goal_mw - figure_mw:.3f} mW")


if __name__ == "__main__":
    main()
