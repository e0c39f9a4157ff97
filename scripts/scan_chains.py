#!/usr/bin/env python3
import argparse
import random
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.=#]|\S")
CONSTANT = re.compile(r"\d+'[bBhHdDoO]")


class Failure(Exception):
    pass


# LIBERTY
def read_liberty(path):
    """Returns {cell: {pin: (direction, function)}} and the sets of flop and latch cells."""
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    cells = {}
    flops = set()
    latches = set()
    for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        body = group_body(text, match.end())
        pins = {}
        for pin in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", body):
            pin_body = group_body(body, pin.end())
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
            pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                  function.group(1).replace(" ", "") if function else "")
        cells[name] = pins
        if re.search(r"\bff\s*\(", body):
            flops.add(name)
        if re.search(r"\blatch\s*\(", body):
            latches.add(name)
    return cells, flops, latches


def group_body(text, start):
    depth = 1
    index = start
    while depth:
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
        index += 1
    return text[start:index - 1]


# NETLIST
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []            # declared order
        self.directions = {}       # port -> input or output
        self.ranges = {}           # port or wire -> (msb, lsb)
        self.instances = []        # (cell, name, {pin: [bits, msb first]})
        self.assigns = []          # (left bit, right bit)

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


def read_netlist(path):
    tokens = TOKEN.findall(re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S))
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(name_of(tokens[position + 1]))
        position = tokens.index(";", position) + 1
        while tokens[position] != "endmodule":
            end = tokens.index(";", position)
            statement = tokens[position:end]
            position = end + 1
            read_statement(module, statement)
        modules[module.name] = module
        position += 1
    return modules


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def read_statement(module, words):
    keyword = words[0]
    if keyword in ("input", "output", "inout", "wire"):
        declared = None
        rest = words[1:]
        if rest and rest[0] == "[":
            declared = (int(rest[1]), int(rest[3]))
            rest = rest[5:]
        for word in rest:
            if word == ",":
                continue
            name = name_of(word)
            if declared:
                module.ranges[name] = declared
            if keyword != "wire":
                module.ports.append(name)
                module.directions[name] = keyword
        return
    if keyword == "assign":
        equal = words.index("=")
        left = expression_bits(module, words[1:equal])
        right = expression_bits(module, words[equal + 1:])
        if len(left) != len(right):
            raise Failure(f"{module.name}: unequal widths in assign {' '.join(words)}")
        module.assigns.extend(zip(left, right))
        return
    if len(words) > 2 and words[2] == "(":
        connections = {}
        index = 3
        while words[index] == ".":
            pin = name_of(words[index + 1])
            depth = 0
            start = index + 3
            index = start
            while not (words[index] == ")" and depth == 0):
                depth += words[index] == "{"
                depth -= words[index] == "}"
                index += 1
            connections[pin] = expression_bits(module, words[start:index])
            index += 1
            if words[index] == ",":
                index += 1
        module.instances.append((words[0], name_of(words[1]), connections))
        return
    raise Failure(f"{module.name}: statement not read: {' '.join(words[:8])}")


def expression_bits(module, words):
    if not words:
        return []
    if words[0] == "{":
        bits = []
        parts = split_concatenation(words[1:-1])
        for part in parts:
            bits.extend(expression_bits(module, part))
        return bits
    if CONSTANT.match(words[0]):
        width, value = words[0].split("'")
        base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
        digits = value[1:].replace("_", "")
        if any(c in "xXzZ" for c in digits):
            return ["1'bx"] * int(width)
        number = int(digits, base)
        return [f"1'b{(number >> i) & 1}" for i in range(int(width) - 1, -1, -1)]
    name = name_of(words[0])
    if len(words) == 1:
        return module.bits(name)
    if words[1] == "[" and words[3] == "]":
        return [f"{name}[{words[2]}]"]
    if words[1] == "[" and words[3] == ":":
        msb, lsb = int(words[2]), int(words[4])
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
    raise Failure(f"{module.name}: expression not read: {' '.join(words)}")


def split_concatenation(words):
    parts = [[]]
    depth = 0
    for word in words:
        if word == "," and depth == 0:
            parts.append([])
            continue
        depth += word == "{"
        depth -= word == "}"
        parts[-1].append(word)
    return parts


# FLAT GRAPH
class Design:
    """The flat netlist: nets by hierarchical bit name, with their drivers and loads."""

    def __init__(self, modules, top, cells):
        self.cells = cells
        self.loads = {}            # net -> [(instance, cell, pin)]
        self.outputs = {}          # (instance, pin) -> net
        self.inputs = {}           # (instance, pin) -> net
        self.cell_of = {}          # instance -> cell
        self.top = modules[top]
        self.alias = {}
        self.flatten(modules, self.top, "", {})

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            if b.startswith("1'b"):
                a, b = b, a
            self.alias[b] = a

    def flatten(self, modules, module, prefix, bound):
        local = {}

        def net(bit):
            if bit.startswith("1'b"):
                return bit
            if bit in bound:
                return bound[bit]
            return local.setdefault(bit, prefix + bit)

        for left, right in module.assigns:
            self.join(net(left), net(right))
        for cell, name, connections in module.instances:
            path = prefix + name
            if cell in modules:
                child = modules[cell]
                inner = {}
                for pin, bits in connections.items():
                    ports = child.bits(pin)
                    if len(ports) != len(bits):
                        raise Failure(f"{path}: {len(bits)} bits on pin {pin} of {len(ports)}")
                    for port, bit in zip(ports, bits):
                        inner[port] = net(bit)
                self.flatten(modules, child, path + "/", inner)
                continue
            if cell not in self.cells:
                raise Failure(f"{path}: cell {cell} is not in the library")
            self.cell_of[path] = cell
            for pin, bits in connections.items():
                direction = self.cells[cell].get(pin, ("input", ""))[0]
                key = "outputs" if direction == "output" else "inputs"
                names = [pin] if len(bits) == 1 else [f"{pin}[{i}]" for i in range(len(bits) - 1, -1, -1)]
                for name, bit in zip(names, bits):
                    getattr(self, key)[(path, name)] = net(bit)

    def build(self):
        for (instance, pin), net in self.inputs.items():
            self.loads.setdefault(self.find(net), []).append((instance, self.cell_of[instance], pin))
        self.scan_outputs = {}
        for bit in self.top.bits("scan_out"):
            self.scan_outputs.setdefault(self.find(bit), []).append(bit)

    def output_net(self, instance, pin):
        return self.find(self.outputs[(instance, pin)])


# TRACING
def single_input_function(function):
    """Returns (input, inverted) for a buffer or inverter function, else None."""
    match = re.fullmatch(r"\(?(!?)\(?([A-Za-z_]\w*)\)?\)?('?)", function)
    if not match:
        return None
    inverted = (match.group(1) == "!") != (match.group(3) == "'")
    return match.group(2), inverted


def successors(design, net, flops, latches, depth=0):
    """Chain elements that a net reaches through buffers and inverters."""
    found = []
    for port in design.scan_outputs.get(net, []):
        found.append(("port", port, None, False))
    for instance, cell, pin in design.loads.get(net, []):
        if cell in flops and pin == "SCD":
            found.append(("flop", instance, cell, False))
        elif cell in latches and pin == "D":
            found.append(("latch", instance, cell, False))
        elif cell not in flops and cell not in latches:
            for out_pin, (direction, function) in design.cells[cell].items():
                if direction != "output" or (instance, out_pin) not in design.outputs:
                    continue
                single = single_input_function(function)
                if single and single[0] == pin and depth < 32:
                    for kind, name, element_cell, inverted in successors(
                            design, design.output_net(instance, out_pin), flops, latches, depth + 1):
                        found.append((kind, name, element_cell, inverted != single[1]))
    return found


def enable_nets(design, port):
    """Nets that carry the scan enable, not inverted, through buffers and inverter pairs."""
    reached = set()
    pending = [(design.find(port), False)]
    while pending:
        net, inverted = pending.pop()
        if (net, inverted) in reached:
            continue
        reached.add((net, inverted))
        for instance, cell, pin in design.loads.get(net, []):
            for out_pin, (direction, function) in design.cells[cell].items():
                single = single_input_function(function) if direction == "output" else None
                if single and single[0] == pin and (instance, out_pin) in design.outputs:
                    pending.append((design.output_net(instance, out_pin), inverted != single[1]))
    return {net for net, inverted in reached if not inverted}


def trace(design, scan_in, flops, latches):
    chain = []
    visited = set()
    inverted = False
    net = design.find(scan_in)
    while True:
        found = successors(design, net, flops, latches)
        if len(found) != 1:
            names = ", ".join(name for _, name, _, _ in found) or "nothing"
            where = chain[-1] if chain else scan_in
            raise Failure(f"chain from {scan_in} forks or stops after {where}: reaches {names}")
        kind, name, cell, flip = found[0]
        inverted ^= flip
        if kind == "port":
            return chain, name, inverted
        if name in visited:
            raise Failure(f"chain from {scan_in} loops at {name}")
        visited.add(name)
        if kind == "flop":
            chain.append(name)
        outputs = [pin for pin, (direction, _) in design.cells[cell].items()
                   if direction == "output" and (name, pin) in design.outputs]
        if len(outputs) != 1:
            raise Failure(f"{name} drives {len(outputs)} outputs")
        net = design.output_net(name, outputs[0])


# BENCH
def write_bench(path, top, clock, high, chains, cycles, seed):
    generator = random.Random(seed)
    lines = ["`timescale 1ns/1ps", "", "module scan_bench;", ""]
    for port in top.ports:
        width = ""
        if port in top.ranges:
            width = "[{}:{}] ".format(*top.ranges[port])
        kind = "wire" if top.directions[port] == "output" else "reg"
        lines.append(f"  {kind} {width}{port};")
    lines.append("")
    connections = ",\n".join(f"    .{port}({port})" for port in top.ports)
    lines += [f"  {top.name} dut (", connections, "  );", ""]
    for index, chain in enumerate(chains):
        bits = "".join(generator.choice("01") for _ in range(cycles))
        lines.append(f"  localparam [0:{cycles - 1}] PATTERN_{index} = {cycles}'b{bits};")
    lines += ["", "  integer cycle;", f"  integer errors [0:{len(chains) - 1}];", "  integer failed;", ""]
    lines += ["  initial begin"]
    for port in top.ports:
        if top.directions[port] == "input":
            value = "1" if port in high else "0"
            width = top.ranges[port][0] - top.ranges[port][1] + 1 if port in top.ranges else 1
            lines.append(f"    {port} = {{{width}{{1'b{value}}}}};")
    lines += [f"    for (cycle = 0; cycle < {len(chains)}; cycle = cycle + 1) errors[cycle] = 0;"]

    # A bit goes in after the falling edge and comes out in the same phase of
    # the cycle, so falling-edge flops at the head of a chain count one cycle
    # each, as the rising-edge ones do.
    lines += [f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin", "      #5;"]
    for index, chain in enumerate(chains):
        lines.append(f"      {chain['input']} = PATTERN_{index}[cycle];")
    lines.append("      #5;")
    for index, chain in enumerate(chains):
        length = chain["length"]
        expected = f"PATTERN_{index}[cycle - {length}]" + (" ^ 1'b1" if chain["inverted"] else "")
        lines += [f"      if (cycle >= {length} && {chain['output']} !== ({expected})) begin",
                  f"        if (errors[{index}] < 5)",
                  f"          $display(\"{chain['input']}: bit %0d came out as %b\", cycle - {length}, {chain['output']});",
                  f"        errors[{index}] = errors[{index}] + 1;",
                  "      end"]
    lines += [f"      #10 {clock} = 1;", f"      #20 {clock} = 0;", "    end", "    failed = 0;"]
    for index, chain in enumerate(chains):
        lines.append(f"    $display(\"{chain['input']} to {chain['output']}: {chain['length']} flops, "
                     f"%0d of {cycles - chain['length']} bits wrong\", errors[{index}]);")
        lines.append(f"    if (errors[{index}] != 0) failed = failed + 1;")
    lines += ["    if (failed != 0)",
              "      $fatal(1, \"SCAN FAIL %0d chains\", failed);",
              f"    $display(\"SCAN PASS {len(chains)} chains\");",
              "    $finish;", "  end", "", "endmodule", ""]
    with open(path, "w") as bench:
        bench.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--high", default="")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--extra", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    cells, flops, latches = {}, set(), set()
    for liberty in arguments.liberty:
        more_cells, more_flops, more_latches = read_liberty(liberty)
        cells.update(more_cells)
        flops |= more_flops
        latches |= more_latches
    modules = {}
    for netlist in arguments.netlist:
        modules.update(read_netlist(netlist))
    if arguments.top not in modules:
        raise Failure(f"no module {arguments.top} in the netlists")
    design = Design(modules, arguments.top, cells)
    design.build()
    scan_flops = {instance for instance, cell in design.cell_of.items()
                  if cell in flops and "SCD" in cells[cell]}

    # CHAINS
    chains = []
    chained = set()
    for scan_in in sorted(design.top.bits("scan_in"), key=lambda bit: int(bit[8:-1])):
        flop_list, scan_out, inverted = trace(design, scan_in, flops, latches)
        chains.append({"input": scan_in, "output": scan_out, "length": len(flop_list),
                       "inverted": inverted})
        chained.update(flop_list)
        first = flop_list[0] if flop_list else "-"
        last = flop_list[-1] if flop_list else "-"
        print(f"{scan_in} -> {scan_out}: {len(flop_list)} flops{' inverted' if inverted else ''}, "
              f"from {first} to {last}")
    if not chains:
        raise Failure("the top module has no scan_in port")

    # ENABLES
    problems = []
    enable = enable_nets(design, "scan_en")
    for instance in sorted(scan_flops):
        if design.find(design.inputs.get((instance, "SCE"), "")) not in enable:
            problems.append(f"{instance} takes SCE from another net than scan_en")
        if instance not in chained:
            problems.append(f"{instance} is on no chain")
    for problem in problems[:20]:
        print("FAIL", problem)
    if problems:
        raise Failure(f"{len(problems)} scan flops are off their chains or their enable")
    print(f"{len(chained)} scan flops on {len(chains)} chains, all enabled by scan_en")

    cycles = max(chain["length"] for chain in chains) + arguments.extra
    high = set(arguments.high.split(",")) if arguments.high else set()
    write_bench(arguments.bench, design.top, arguments.clock, high, chains, cycles, arguments.seed)


if __name__ == "__main__":
    try:
        main()
    except (Failure, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
