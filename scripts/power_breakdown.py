#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict, deque

UNITS = {
    "corr_channel": [
        ("lag bank", ["u_lag_bank"]),
        ("dump path", ["u_dump"]),
        ("reflected path", ["u_ref_carrier", "u_ref_code", "u_ref_pcode", "u_tracker"]),
        ("direct path", ["u_dir_carrier", "u_dir_code", "u_dir_pcode", "u_integrator"]),
        ("delay line", ["u_delay_line"]),
        ("channel registers", ["u_regs", ""]),
    ],
    "funen_corr": [
        ("link receivers and FIFOs", ["u_dir_rx", "u_ref_rx", "u_dir_fifo", "u_ref_fifo"]),
        ("register port and bank", ["u_reg_port", "u_reg_bank"]),
        ("delay model", ["u_delay_model"]),
        ("stream mux", ["u_stream_mux"]),
        ("pairer", ["u_pairer"]),
        ("resets and port registers", [""]),
    ],
}
CLOCK_PORTS = ["core_clk", "dir_fclk", "ref_fclk", "reg_clk", "scan_clk"]
TOLERANCE = 0.01


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        starts = [match for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text)]
        for index, match in enumerate(starts):
            name = match.group(1)
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = {}
            clocks = set()
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", body):
                window = body[pin.end():pin.end() + 600]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", window)
                pins[pin.group(2)] = direction.group(1) if direction else "input"
                if re.search(r"^\s*clock\s*:\s*true", window[:window.find("}")], re.M):
                    clocks.add(pin.group(2))
            sequential = bool(re.search(r"\b(ff|latch|ff_bank)\s*\(", body))
            gate = "clock_gating_integrated_cell" in body
            cells[name] = {"pins": pins, "clocks": clocks, "sequential": sequential, "gate": gate}
    return cells


# NETLIST
def clean(name):
    return name.strip().lstrip("\\").strip()


def read_netlist(path):
    text = open(path).read()
    instances = {}
    aliases = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("wire", "input", "output", "module", "endmodule", "//")):
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=", 1)
            aliases[clean(left)] = clean(right)
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail(f"netlist statement not understood: {statement[:80]}")
        cell, name, body = match.group(1), clean(match.group(2)), match.group(3)
        connections = {}
        for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
            expression = pin.group(2).strip().strip("{}")
            nets = [clean(net) for net in re.findall(r"\\\S+\s|[^,\s]+", expression) if clean(net)]
            connections[pin.group(1)] = nets
        instances[name] = (cell, connections)
    return instances, aliases


# POWER TABLE
def read_table(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or len(header) != 6:
            fail(f"{path}: header not understood")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: line not parsed: {line.strip()[:80]}")
            try:
                figures = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: line not parsed: {line.strip()[:80]}")
            if abs(sum(figures[:3]) - figures[3]) > 1e-9 + 1e-6 * abs(figures[3]):
                fail(f"{path}:{number}: total is not the sum of its parts")
            rows[fields[0].replace("\\", "")] = (fields[1], figures)
    return rows


def read_report_total(path):
    for line in open(path):
        if line.startswith("Total") and len(line.split()) >= 5:
            return float(line.split()[4])
    fail(f"{path}: no total line")


# CONNECTIVITY
def build_graph(instances, aliases, cells):
    drivers = {}
    loads = defaultdict(list)

    def resolve(net):
        seen = 0
        while net in aliases and seen < 100:
            net = aliases[net]
            seen += 1
        return net

    for name, (cell, connections) in instances.items():
        library = cells.get(cell)
        for pin, nets in connections.items():
            direction = library["pins"].get(pin, "input") if library else "input"
            for net in nets:
                net = resolve(net)
                if direction == "output":
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
    return drivers, loads, resolve


def trace_clock_network(instances, cells, loads, resolve):
    network = set()
    clock_pins = set()
    queue = deque(resolve(port) for port in CLOCK_PORTS)
    seen = set(queue)
    while queue:
        net = queue.popleft()
        for name, pin in loads.get(net, []):
            cell, connections = instances[name]
            library = cells.get(cell, {"pins": {}, "clocks": set(), "sequential": False, "gate": False})
            if library["gate"]:
                if pin not in library["clocks"]:
                    continue
            elif library["sequential"] or cell.startswith("RM_IHPSG13") or cell == "corr_channel" or not library["pins"]:
                clock_pins.add((name, pin))
                continue
            network.add(name)
            for output, nets in connections.items():
                if library["pins"].get(output) == "output":
                    for following in nets:
                        following = resolve(following)
                        if following not in seen:
                            seen.add(following)
                            queue.append(following)
    return network, clock_pins


def gated_registers(gates, instances, cells, loads, resolve, registers):
    reached = {}
    for gate in gates:
        cell, connections = instances[gate]
        queue = deque(resolve(net) for net in connections.get("GCLK", []))
        seen = set(queue)
        found = set()
        while queue:
            net = queue.popleft()
            for name, pin in loads.get(net, []):
                if name in registers:
                    found.add(name)
                    continue
                load_cell, load_connections = instances[name]
                library = cells.get(load_cell)
                if not library or library["sequential"] or load_cell.startswith("RM_IHPSG13") or load_cell == "corr_channel":
                    continue
                for output, nets in load_connections.items():
                    if library["pins"].get(output) == "output":
                        for following in nets:
                            following = resolve(following)
                            if following not in seen:
                                seen.add(following)
                                queue.append(following)
        reached[gate] = found
    return reached


def unit_of(name, units):
    head = name.split(".")[0] if "." in name else ""
    for unit, prefixes in units:
        if head in prefixes and head:
            return unit
    return None


def label_units(instances, cells, drivers, loads, resolve, units, clock_network, default_unit):
    labels = {}
    for name in instances:
        if name in clock_network:
            continue
        if "." in name:
            labels[name] = unit_of(name, units) or default_unit
    # Cells without a hierarchical name take the unit of the nearest named
    # cell that they feed, and failing that of the nearest one feeding them.
    queue = deque(name for name in labels)
    while queue:
        name = queue.popleft()
        cell, connections = instances[name]
        library = cells.get(cell, {"pins": {}})
        for pin, nets in connections.items():
            if library["pins"].get(pin, "input") == "output":
                continue
            for net in nets:
                driver = drivers.get(resolve(net))
                if driver and driver[0] not in labels and driver[0] not in clock_network:
                    labels[driver[0]] = labels[name]
                    queue.append(driver[0])
    queue = deque(name for name in labels)
    while queue:
        name = queue.popleft()
        cell, connections = instances[name]
        library = cells.get(cell, {"pins": {}})
        for pin, nets in connections.items():
            if library["pins"].get(pin, "input") != "output":
                continue
            for net in nets:
                for load, _ in loads.get(resolve(net), []):
                    if load not in labels and load not in clock_network:
                        labels[load] = labels[name]
                        queue.append(load)
    for name in instances:
        if name not in labels and name not in clock_network:
            labels[name] = default_unit
    return labels


# DUMP
def scan_dump(path, scope, wanted):
    """Counts, at each rising edge of a clock, how often the listed signals are high."""
    identifiers = defaultdict(list)
    stack = []
    prefix = scope.split(".")
    with open(path, "rb") as dump:
        for raw in dump:
            line = raw.decode(errors="replace").strip()
            if line.startswith("$scope"):
                stack.append(line.split()[2])
            elif line.startswith("$upscope"):
                stack.pop()
            elif line.startswith("$var"):
                fields = line.split()
                if stack[:len(prefix)] != prefix:
                    continue
                instance = ".".join(stack[len(prefix):])
                key = (instance, fields[4])
                if key in wanted:
                    identifiers[fields[3]].append(key)
            elif line.startswith("$enddefinitions"):
                break
        missing = set(wanted) - {key for keys in identifiers.values() for key in keys}
        if missing:
            fail(f"{path}: no value changes for {sorted(missing)[0]}")
        values = {key: "x" for key in wanted}
        before = dict(values)
        rising = []
        edges = defaultdict(int)
        samples = defaultdict(int)
        clocks = {key for key in wanted if wanted[key] is None}

        def close_step():
            for clock in rising:
                edges[clock] += 1
                for key, sampled_by in wanted.items():
                    if sampled_by != clock or before[key] != "1":
                        continue
                    enable = (key[0], key[1][:2] + "MEN")
                    if key[1].endswith("MEN") or before[enable] == "1":
                        samples[key] += 1
            rising.clear()

        for raw in dump:
            first = raw[:1]
            if first == b"#":
                close_step()
                before.update(values)
                continue
            if first in (b"0", b"1", b"x", b"z", b"X", b"Z"):
                identifier = raw[1:].strip().decode()
                keys = identifiers.get(identifier)
                if keys:
                    value = first.decode().lower()
                    for key in keys:
                        if key in clocks and values[key] == "0" and value == "1":
                            rising.append(key)
                        values[key] = value
        close_step()
    return edges, samples


# TABLES
def write_table(title, header, rows, total):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(title)
    print("-" * len(title))
    print()
    print(rule)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)))
    print(rule)
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    print(rule)
    print()


def power_rows(groups, total):
    rows = []
    for name, figures in groups:
        rows.append([name] + [f"{value * 1e3:.3f}" for value in figures] + [f"{100 * figures[3] / total:.1f}"])
    return rows


def check_sum(title, groups, total):
    added = sum(figures[3] for _, figures in groups)
    if abs(added - total) > TOLERANCE * total:
        fail(f"{title}: rows add up to {added * 1e3:.3f} mW against a total of {total * 1e3:.3f} mW")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, choices=sorted(UNITS))
    parser.add_argument("--instances", required=True)
    parser.add_argument("--clock-only", required=True)
    parser.add_argument("--report")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--dump", required=True)
    parser.add_argument("--scope", required=True)
    parser.add_argument("--clock", default="core_clk")
    arguments = parser.parse_args()

    try:
        rows = read_table(arguments.instances)
        clock_only = read_table(arguments.clock_only)
        cells = read_liberty(arguments.liberty)
        instances, aliases = read_netlist(arguments.netlist)
        open(arguments.dump).close()
    except OSError as error:
        fail(f"cannot read {error.filename}")

    for name in instances:
        if name not in rows:
            fail(f"missing row {name}")
    for name in rows:
        if name not in instances:
            fail(f"row {name} is not in the netlist")
    total = sum(figures[3] for _, figures in rows.values())
    if arguments.report:
        reported = read_report_total(arguments.report)
        if abs(reported - total) > TOLERANCE * reported:
            fail(f"table total {total * 1e3:.3f} mW against {reported * 1e3:.3f} mW reported")

    drivers, loads, resolve = build_graph(instances, aliases, cells)
    clock_network, clock_pins = trace_clock_network(instances, cells, loads, resolve)
    registers = {name for name, (cell, _) in instances.items()
                 if cells.get(cell, {}).get("sequential") and not cells[cell]["gate"]}
    memories = sorted(name for name, (cell, _) in instances.items() if cell.startswith("RM_IHPSG13"))
    partitions = sorted(name for name, (cell, _) in instances.items() if cell == "corr_channel")
    gates = sorted(name for name in clock_network if cells.get(instances[name][0], {}).get("gate"))

    # BY KIND
    zero = [0.0, 0.0, 0.0, 0.0]
    kinds = defaultdict(lambda: list(zero))

    def add(kind, figures):
        kinds[kind] = [a + b for a, b in zip(kinds[kind], figures)]

    for name, (cell, figures) in rows.items():
        if name in memories:
            add(f"SRAM {name}", figures)
        elif name in partitions:
            add("partitions", figures)
        elif name in clock_network:
            add("clock gates" if name in gates else "clock tree buffers", figures)
        elif name in registers:
            clock_part = clock_only[name][1][0] if name in clock_only else 0.0
            add("register clock pins", [clock_part, 0.0, 0.0, clock_part])
            add("register data", [figures[0] - clock_part, figures[1], figures[2], figures[3] - clock_part])
        else:
            add("combinational logic", figures)
    order = ["clock tree buffers", "clock gates", "register clock pins", "register data", "combinational logic"]
    order += [f"SRAM {name}" for name in memories] + (["partitions"] if partitions else [])
    groups = [(kind, kinds[kind]) for kind in order]
    check_sum("by kind", groups, total)
    header = ["Kind", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)", "Share (%)"]
    write_table("Power by kind", header, power_rows(groups, total) + [["total", "", "", "", f"{total * 1e3:.3f}", "100.0"]], total)

    # BY UNIT
    units = UNITS[arguments.design]
    default_unit = units[-1][0]
    labels = label_units(instances, cells, drivers, loads, resolve, units, clock_network, default_unit)
    by_unit = defaultdict(lambda: list(zero))
    for name, (cell, figures) in rows.items():
        if name in clock_network:
            unit = "clock network"
        elif name in partitions:
            unit = "partitions"
        elif name in memories:
            unit = f"{labels[name]}: SRAM {name}"
        else:
            unit = labels[name]
        by_unit[unit] = [a + b for a, b in zip(by_unit[unit], figures)]
    unit_order = []
    for unit, _ in units:
        unit_order.append(unit)
        unit_order += sorted(key for key in by_unit if key.startswith(unit + ": "))
    unit_order += ["clock network"] + (["partitions"] if partitions else [])
    groups = [(unit, by_unit[unit]) for unit in unit_order]
    check_sum("by unit", groups, total)
    header = ["Unit", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)", "Share (%)"]
    write_table("Power by unit", header, power_rows(groups, total) + [["total", "", "", "", f"{total * 1e3:.3f}", "100.0"]], total)

    # CLOCK GATES AND SRAM ENABLES
    wanted = {("", arguments.clock): None}
    for gate in gates:
        wanted[(gate, "GCLK")] = None
    ports = {}
    for memory in memories:
        connections = instances[memory][1]
        for port in ("A", "B"):
            if f"{port}_CLK" in connections:
                ports[(memory, port)] = True
                wanted[(memory, f"{port}_CLK")] = None
                for signal in ("MEN", "WEN", "REN"):
                    wanted[(memory, f"{port}_{signal}")] = (memory, f"{port}_CLK")
    edges, samples = scan_dump(arguments.dump, arguments.scope, wanted)
    cycles = edges[("", arguments.clock)]
    if cycles == 0:
        fail(f"{arguments.clock} never rises in {arguments.dump}")

    gated = gated_registers(gates, instances, cells, loads, resolve, registers)
    behind = set().union(*gated.values()) if gated else set()
    print(f"{len(behind)} of {len(registers)} registers ({100 * len(behind) / max(len(registers), 1):.1f}%) "
          f"are behind a clock gate, over {cycles} cycles of {arguments.clock}.")
    print()
    rows_out = [[gate, str(len(gated[gate])), f"{100 * edges[(gate, 'GCLK')] / cycles:.1f}"] for gate in gates]
    if rows_out:
        write_table("Clock gates", ["Gate", "Registers", "Enabled cycles (%)"], rows_out, total)

    rows_out = []
    for (memory, port) in sorted(ports):
        clock = (memory, f"{port}_CLK")
        enable = samples[(memory, f"{port}_MEN")]
        write = samples[(memory, f"{port}_WEN")]
        read = samples[(memory, f"{port}_REN")]
        rows_out.append([f"{memory} {port}", f"{100 * edges[clock] / cycles:.1f}", f"{100 * enable / cycles:.1f}",
                         f"{100 * write / cycles:.1f}", f"{100 * read / cycles:.1f}"])
    if rows_out:
        write_table("SRAM enables", ["SRAM port", "Clocked (%)", "Enabled (%)", "Writes (%)", "Reads (%)"],
                    rows_out, total)


if __name__ == "__main__":
    main()
