#!/usr/bin/env python3
import argparse
import json
import pathlib

ROOT = pathlib.Path(__file__).resolve().parent.parent
MACROS = ["RM_IHPSG13_1P_1024x16_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist",
          "RM_IHPSG13_2P_256x32_c2_bm_bist"]
RUNS = ["+test=workload", "+test=max_rate", "+test=late_link", "+test=outage",
        "+test=ref_reset", "+test=saturate", "+test=resets", "+test=random_start +verilator+rand+reset+2 +verilator+seed+7",
        "+test=delay_clamp", "+test=dll", "+test=registers", "+test=delay_step"]


def expand(list_file):
    files = []
    for line in (ROOT / list_file).read_text().splitlines():
        line = line.split("//")[0].strip()
        if not line:
            continue
        if line.startswith("-f "):
            files += expand(line[3:].strip())
        else:
            files.append(line)
    return files


def common(top, files, clocks, reset, more_resets, bench, sdc, macros):
    return {
        "top": top,
        "files": files,
        "inc": [],
        "clocks": clocks,
        "reset": reset,
        "more_resets": more_resets,
        "bench": bench,
        "spec": "doc/specification.rst",
        "model": "model/channel.py",
        "macros": macros,
        "platform": "ihp-sg13g2",
        "flow": {"config": "Makefile", "sdc": sdc},
        "goal": {"figure": "bench_channel_msps", "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    }


# A patched copy of the sources, given as a folder below the project's root,
# gets design files of its own that name the copy. The bench reads the cases
# written for the core period of the level.
parser = argparse.ArgumentParser(description="Write the design files of the partition and the top.")
parser.add_argument("source", nargs="?", default="", help="folder of a patched copy of rtl/ and tb/")
parser.add_argument("--period-ns", type=float, default=8.0, help="core_clk period")
parser.add_argument("--out", help="folder for the design files (default: SOURCE/designs)")
args = parser.parse_args()
source = args.source + "/" if args.source else ""
CORE_PERIOD_NS = args.period_ns
top_files = expand(source + "rtl/top/top.f")
chan_files = expand(source + "rtl/chan/chan.f")
bench_files = expand(source + "tb/bench.f")
cases = f"tests/cases/core_{round(CORE_PERIOD_NS * 1000)}ps"
bench_top = {"top": "funen_corr_tb", "files": bench_files, "inc": [], "data": [cases],
             "seconds": 40, "plusargs": RUNS}

top = common(
    "funen_corr", top_files,
    [{"port": "core_clk", "period_ns": CORE_PERIOD_NS, "target_ns": CORE_PERIOD_NS},
     {"port": "dir_fclk", "period_ns": 24.4379, "target_ns": 24.4379},
     {"port": "ref_fclk", "period_ns": 24.4379, "target_ns": 24.4379},
     {"port": "reg_clk", "period_ns": 20.0, "target_ns": 20.0},
     {"port": "scan_clk", "period_ns": 40.0, "target_ns": 40.0}],
    {"port": "core_rst_n", "active": "low", "sync": False},
    [{"port": "dir_rst_n", "active": "low", "sync": False},
     {"port": "ref_rst_n", "active": "low", "sync": False},
     {"port": "reg_rst_n", "active": "low", "sync": False}],
    bench_top,
    ["constraints/funen_corr.func.sdc", "constraints/funen_corr.shift.sdc"],
    MACROS + ["corr_channel"])

rest = [f for f in top_files if f not in chan_files]
chan_bench = dict(bench_top)
chan_bench["files"] = rest + bench_files
chan_bench["instance"] = "dut.u_chan0"
chan = common(
    "corr_channel", chan_files,
    [{"port": "core_clk", "period_ns": CORE_PERIOD_NS, "target_ns": CORE_PERIOD_NS}],
    {"port": "rst_n", "active": "low", "sync": False},
    [],
    chan_bench,
    ["constraints/corr_channel.func.sdc", "constraints/corr_channel.shift.sdc"],
    MACROS)

for name, data in (("funen_corr", top), ("corr_channel", chan)):
    path = pathlib.Path(args.out) / f"{name}.json" if args.out else ROOT / source / "designs" / f"{name}.json"
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(json.dumps(data, indent=2) + "\n")
