#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

KIT_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
SEQUENTIAL_FILE = "asap7sc7p5t_SEQ_RVT_TT_220101.v"
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
PARTITIONS = ("veq_bank", "veq_ring")
WINDOW = 256


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# NETLIST PARSING
# Every net is kept as single bits: a scalar by its name, a bit of a vector as NAME[INDEX]. Assign statements,
# which the linked netlist has at every former partition port, join their two sides into one net.
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[bhdoBHDO][0-9a-fA-FxzXZ_]+|\d+|[(){},.;\[\]:=]")
CONSTANT = re.compile(r"(\d*)'([bhdoBHDO])([0-9a-fA-FxzXZ_]+)")


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise ValueError(f"unparsed text {gap.strip()[:40]!r}")
        position = match.end()
        token = match.group(0)
        yield token[1:] if token.startswith("\\") else token
    if text[position:].strip():
        raise ValueError(f"unparsed text {text[position:].strip()[:40]!r}")


def constant_bits(token):
    width, base, digits = CONSTANT.fullmatch(token).groups()
    digits = digits.replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base.lower())
    if per_digit is None:
        value = format(int(digits), "b")
    else:
        value = "".join(c * per_digit if c in "xz" else format(int(c, 16), f"0{per_digit}b") for c in digits)
    width = int(width) if width else len(value)
    value = value.rjust(width, value[0] if value[0] in "xz" else "0")[-width:]
    return [f"1'b{c}" for c in value]


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        start = re.search(r"\bmodule\s+(\S+?)\s*[(;]", text)
        if start is None:
            raise ValueError(f"no module in {path}")
        self.module = start.group(1).lstrip("\\")
        body = text[text.index(";", start.start()) + 1:text.index("endmodule", start.start())]
        self.ports = {}
        self.vectors = {}
        self.scalars = set()
        self.instances = {}
        self.parent = {}
        statements = body.split(";")
        for statement in statements:
            self.declare(statement)
        for name in self.scalars:
            match = re.fullmatch(r"(.+)\[\d+\]", name)
            if match and match.group(1) in self.vectors:
                raise ValueError(f"net {name} is both a scalar and a bit of a vector")
        for statement in statements:
            if not re.match(r"\s*(input|output|inout|wire)\b", statement) and statement.strip():
                self.connect(list(tokens(statement)))
        for name, (cell, pins) in self.instances.items():
            for pin, bits in pins.items():
                pins[pin] = [self.find(bit) for bit in bits]

    def declare(self, statement):
        match = re.fullmatch(r"\s*(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*?)\s*", statement, re.S)
        if not match:
            return
        kind, msb, lsb, names = match.groups()
        for name in names.split(","):
            name = name.strip().lstrip("\\")
            if msb is not None:
                self.vectors[name] = (int(msb), int(lsb))
            else:
                self.scalars.add(name)
            if kind != "wire":
                self.ports[name] = (kind, abs(int(msb) - int(lsb)) + 1 if msb is not None else 1)

    def bits(self, words):
        result = []
        index = 0
        while index < len(words):
            word = words[index]
            if word in ("{", "}", ","):
                index += 1
                continue
            if CONSTANT.fullmatch(word):
                result += constant_bits(word)
                index += 1
                continue
            select = None
            if index + 2 < len(words) and words[index + 1] == "[":
                if words[index + 3] == ":":
                    select = (int(words[index + 2]), int(words[index + 4]))
                    index += 6
                else:
                    select = (int(words[index + 2]), int(words[index + 2]))
                    index += 4
            else:
                index += 1
            if word in self.vectors:
                msb, lsb = select or self.vectors[word]
                step = -1 if msb >= lsb else 1
                result += [f"{word}[{i}]" for i in range(msb, lsb + step, step)]
            elif word in self.scalars and select is None:
                result.append(word)
            else:
                raise ValueError(f"undeclared net {word}")
        return result

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # A constant or a port names the joined net, so that the chain trace finds scan_out by its name.
        def rank(bit):
            return not bit.startswith("1'b"), bit.split("[")[0] not in self.ports

        if rank(second) < rank(first):
            first, second = second, first
        self.parent[second] = first

    def connect(self, words):
        if words[0] == "assign":
            split = words.index("=")
            left, right = self.bits(words[1:split]), self.bits(words[split + 1:])
            if len(left) != len(right):
                raise ValueError(f"assign of {len(right)} bits to {len(left)} bits at {words[1]}")
            for first, second in zip(left, right):
                self.join(first, second)
            return
        cell, name = words[0], words[1]
        pins = {}
        index = 3
        while index < len(words) - 1:
            if words[index] == ".":
                pin = words[index + 1]
                depth = 0
                expression = []
                index += 2
                while True:
                    word = words[index]
                    if word == "(":
                        depth += 1
                        if depth == 1:
                            index += 1
                            continue
                    elif word == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    expression.append(word)
                    index += 1
                pins[pin] = self.bits(expression)
            index += 1
        self.instances[name] = (cell, pins)

    def reference(self, bit):
        name, index = (re.fullmatch(r"(.+)\[(\d+)\]", bit).groups() if bit not in self.scalars else (bit, None))
        text = name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "
        return text if index is None else f"{text}[{index}]"


def pin_net(pins, pin):
    bits = pins.get(pin, [])
    return bits[0] if len(bits) == 1 else None


def cell_kind(cell):
    if cell.startswith("SDFH"):
        return "scan"
    if cell.startswith(("INV", "CKINV")):
        return "inverter"
    if cell.startswith(("BUF", "HB")):
        return "buffer"
    return "other"


# CHAIN GROUPS
# CHAINS is the level's own chain count, followed for a linked netlist by INSTANCE:COUNT for each partition
# in chain order (4,u_ring:4 puts chains 4 to 7 through u_ring). A chain may hold only its group's flops.
def chain_groups(text, netlist):
    fields = text.split(",")
    groups = [(None, int(fields[0]))] + [(field.split(":")[0], int(field.split(":")[1])) for field in fields[1:]]
    prefixes = [f"{instance}." for instance, _ in groups[1:]]
    members = {instance: [] for instance, _ in groups}
    for name, (cell, _) in netlist.instances.items():
        if cell_kind(cell) == "scan":
            owner = next((p[:-1] for p in prefixes if name.startswith(p)), None)
            members[owner].append(name)
    plan = []
    for instance, count in groups:
        flops = len(members[instance])
        for c in range(count):
            plan.append({"group": instance or netlist.module,
                         "prefix": f"{instance}." if instance else None,
                         "expected": (c + 1) * flops // count - c * flops // count})
    return plan, prefixes


# CHAIN TRACE
def trace_chains(netlist, plan, prefixes):
    instances = netlist.instances
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, bits in pins.items():
            if len(bits) == 1 and pin not in OUTPUT_PINS:
                loads.setdefault(bits[0], []).append((name, pin))

    def endpoints(net, parity, seen):
        found = []
        if net.startswith("scan_out["):
            found.append((net, parity))
        for name, pin in loads.get(net, []):
            cell, pins = instances[name]
            kind = cell_kind(cell)
            if kind == "scan" and pin == "SI":
                found.append((name, parity))
            elif kind in ("buffer", "inverter") and pin == "A" and name not in seen:
                seen.add(name)
                found += endpoints(pin_net(pins, "Y"), parity ^ (kind == "inverter"), seen)
        return found

    traced = []
    on_chain = set()
    for chain, group in enumerate(plan):
        net = netlist.find(f"scan_in[{chain}]")
        parity = 0
        order = []
        end = None
        problem = None
        while True:
            found = endpoints(net, parity, set())
            if not found:
                problem = f"broken after {len(order)} flops at net {net}"
                break
            if len(found) > 1:
                problem = f"net {net} reaches {len(found)} chain inputs: {', '.join(n for n, _ in found[:4])}"
                break
            name, parity = found[0]
            if name.startswith("scan_out["):
                end = name
                break
            if name in on_chain:
                problem = f"returns to {name} after {len(order)} flops"
                break
            on_chain.add(name)
            order.append(name)
            parity ^= 1
            net = pin_net(instances[name][1], "QN")
            if net is None:
                problem = f"{name} has no QN net"
                break
        if end is not None and end != f"scan_out[{chain}]":
            problem = f"ends at {end}"
        if group["prefix"]:
            strangers = [name for name in order if not name.startswith(group["prefix"])]
        else:
            strangers = [name for name in order if name.startswith(tuple(prefixes))]
        if strangers and problem is None:
            problem = f"holds {len(strangers)} flops outside {group['group']}, first {strangers[0]}"
        traced.append({"chain": chain, "length": len(order), "inversions": parity, "order": order,
                       "end": end, "problem": problem})
    return traced


# SIMULATION MODELS
def kit_modules(kit_dir, files):
    modules = {}
    for file_name in files:
        with open(os.path.join(kit_dir, file_name)) as handle:
            text = handle.read()
        for match in re.finditer(r"module\s+(\w+)\s*(?:\(|;).*?endmodule", text, re.S):
            modules[match.group(1)] = match.group(0)
    return modules


def kit_model(kit, cell):
    flavor = re.match(r"(\w+_ASAP7_75t_)(R|L|SL)$", cell)
    source = kit.get(flavor.group(1) + "R") if flavor else None
    if source is None:
        fail(f"no model for cell {cell}")
    return source.replace(flavor.group(1) + "R", cell, 1)


# Each flop captures on the rising edge and shows the value on QN at the falling edge. Every gate here has
# zero delay, so a flop behind a deeper clock buffer would otherwise take the value that its neighbour has just
# loaded. A delay on QN would do the same, but Verilator builds a timed process for every delayed flop, which
# takes most of the build time of a linked netlist.
def sequential_model(cell):
    if cell.startswith("SDFH"):
        return (f"module {cell} (output reg QN, input D, input SE, input SI, input CLK);\n"
                "  reg captured;\n  always @(posedge CLK) captured <= ~(SE ? SI : D);\n"
                "  always @(negedge CLK) QN <= captured;\nendmodule\n")
    if cell.startswith("DFFHQN"):
        return (f"module {cell} (output reg QN, input D, input CLK);\n"
                "  reg captured;\n  always @(posedge CLK) captured <= ~D;\n"
                "  always @(negedge CLK) QN <= captured;\nendmodule\n")
    if cell.startswith("DFFASRHQN"):
        return (f"module {cell} (output reg QN, input D, input RESETN, input SETN, input CLK);\n"
                "  reg captured;\n  always @(posedge CLK) captured <= ~D;\n"
                "  always @(negedge CLK or negedge RESETN or negedge SETN)\n"
                "    if (!RESETN) QN <= 1'b1;\n    else if (!SETN) QN <= 1'b0;\n"
                "    else if (!CLK) QN <= captured;\nendmodule\n")
    if cell.startswith("ICG"):
        return (f"module {cell} (output GCLK, input ENA, input SE, input CLK);\n"
                "  reg open;\n  always_latch if (!CLK) open = ENA | SE;\n"
                "  assign GCLK = CLK & open;\nendmodule\n")
    return None


def read_macros(macro_file):
    macros = {}
    with open(macro_file) as handle:
        for line in handle:
            master, pin, direction = line.split()
            base = pin.split("[")[0]
            bit = int(pin[pin.index("[") + 1:-1]) if "[" in pin else None
            entry = macros.setdefault(master, {}).setdefault(base, [direction, -1])
            if bit is not None:
                entry[1] = max(entry[1], bit)
    return macros


def write_models(netlist, macros, kit_dir, path):
    kit = kit_modules(kit_dir, KIT_FILES)
    text = []
    for cell in sorted({cell for cell, _ in netlist.instances.values()}):
        if cell in macros:
            ports = []
            for base, (direction, top) in sorted(macros[cell].items()):
                width = f"[{top}:0] " if top >= 0 else ""
                ports.append(f"  {'input' if direction == 'INPUT' else 'output'} wire {width}{base}")
            assigns = [f"  assign {base} = '0;" for base, (direction, _) in sorted(macros[cell].items())
                       if direction != "INPUT"]
            text.append(f"module {cell} (\n" + ",\n".join(ports) + "\n);\n" + "\n".join(assigns) + "\nendmodule\n")
            continue
        text.append(sequential_model(cell) or kit_model(kit, cell))
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/10ps\n" + "\n".join(text))


def write_bench(netlist, chains, cycles, path):
    lines = ["`timescale 1ns/10ps", "module scan_shift_tb;", "  reg clk = 0;"]
    connections = []
    for name, (direction, width) in netlist.ports.items():
        declared = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            value = {"scan_en": "1'b1", "test_mode": "1'b1", "rst_n": "1'b1"}.get(name, "'0")
            if name == "clk":
                connections.append(f"    .clk(clk)")
                continue
            if name == "scan_in":
                lines.append(f"  reg {declared}scan_in = '0;")
            else:
                lines.append(f"  wire {declared}{name} = {value};")
        else:
            lines.append(f"  wire {declared}{name};")
        connections.append(f"    .{name}({name})")
    lines += [f"  {netlist.module} dut (", ",\n".join(connections), "  );",
              f"  reg [31:0] state [0:{chains - 1}];",
              "  integer cycle;", "  integer chain;",
              "  initial begin",
              f"    for (chain = 0; chain < {chains}; chain = chain + 1) state[chain] = 32'h9e3779b9 ^ (chain * 32'h01000193);",
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              f"      for (chain = 0; chain < {chains}; chain = chain + 1) begin",
              "        state[chain] = state[chain] ^ (state[chain] << 13);",
              "        state[chain] = state[chain] ^ (state[chain] >> 17);",
              "        state[chain] = state[chain] ^ (state[chain] << 5);",
              "        scan_in[chain] = state[chain][0];",
              "      end",
              "      #5 clk = 1;",
              "      #4 clk = 0;",
              "      #1 $display(\"S %0d %b %b\", cycle, scan_in, scan_out);",
              "    end",
              "    $display(\"S END\");",
              "    $finish;",
              "  end",
              "endmodule"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# FOUR-STATE MODELS
# The kit's own models keep their X behaviour. Flop outputs change 50 ps after the clock edge, since with
# zero-delay gates a flop behind a deeper clock buffer would take the value that its neighbour has just loaded.
# Renamed copies serve the LVT and SLVT flavours, whose function is that of the RVT cell.
def write_four_state_models(netlist, kit_dir, path):
    kit = kit_modules(kit_dir, KIT_FILES + [SEQUENTIAL_FILE])
    primitives = {}
    for file_name in KIT_FILES + [SEQUENTIAL_FILE]:
        with open(os.path.join(kit_dir, file_name)) as handle:
            for match in re.finditer(r"primitive\s+(\w+).*?endprimitive", handle.read(), re.S):
                primitives.setdefault(match.group(1), match.group(0))
    text = list(primitives.values())
    for cell in sorted({cell for cell, _ in netlist.instances.values()}):
        if cell in PARTITIONS:
            fail(f"partition {cell} is an empty macro in this netlist")
        if not cell.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")):
            continue
        model = kit_model(kit, cell)
        if re.search(r"\b(altos_dff\w*)\s*\(", model):
            model, count = re.subn(r"buf \((Q|QN), int_fwire_(IQ|IQN)\);", r"buf #0.05 (\1, int_fwire_\2);", model)
            if count == 0:
                fail(f"no flop output found in the model of {cell}")
        text.append(model)
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/10ps\n`celldefine\n" + "\n".join(text) + "\n`endcelldefine\n")


# COMMANDS
def load(path):
    try:
        return Netlist(path)
    except (ValueError, IndexError) as error:
        fail(f"netlist {path} not read: {error}")


def prepare(args):
    netlist = load(args.netlist)
    plan, prefixes = chain_groups(args.chains, netlist)
    scan_count = sum(1 for cell, _ in netlist.instances.values() if cell_kind(cell) == "scan")
    scan_inputs = netlist.ports.get("scan_in", (None, 0))[1]
    if scan_inputs < len(plan):
        fail(f"{netlist.module} has {scan_inputs} scan inputs, not {len(plan)}")
    if scan_inputs > len(plan):
        print(f"SCAN {netlist.module}: chains {len(plan)} to {scan_inputs - 1} lead into the partitions' empty "
              f"views and are followed only in the linked netlist")
    traced = trace_chains(netlist, plan, prefixes)
    expected = [group["expected"] for group in plan]
    max_lag = 2 * max(expected) + 16
    write_models(netlist, read_macros(args.macros), args.kit, os.path.join(args.out, "cells.v"))
    write_bench(netlist, scan_inputs, max_lag + WINDOW, os.path.join(args.out, "scan_shift_tb.sv"))
    with open(os.path.join(args.out, "chains.json"), "w") as handle:
        json.dump({"module": netlist.module, "scan_flops": scan_count, "expected": expected,
                   "groups": [group["group"] for group in plan], "max_lag": max_lag, "traced": traced},
                  handle, indent=1)
    print(f"SCAN {netlist.module}: {scan_count} scan flops, {len(plan)} chains, {len(netlist.instances)} instances")


def judge(args):
    with open(os.path.join(args.out, "chains.json")) as handle:
        plan = json.load(handle)
    streams_in, streams_out = [], []
    finished = False
    with open(args.log) as handle:
        for line in handle:
            if line.startswith("S END"):
                finished = True
            elif line.startswith("S "):
                words = line.split()
                if len(words) != 4:
                    fail(f"{plan['module']}: unparsed simulation line {line.strip()[:60]!r}")
                _, _, bits_in, bits_out = words
                streams_in.append(bits_in[::-1])
                streams_out.append(bits_out[::-1])
    max_lag = plan["max_lag"]
    if not finished or len(streams_in) != max_lag + WINDOW:
        fail(f"{plan['module']}: simulation ended after {len(streams_in)} of {max_lag + WINDOW} cycles")
    if any(set(bits) - {"0", "1"} for bits in streams_out):
        fail(f"{plan['module']}: scan_out is X or Z in the simulation")
    inputs = ["".join(bits[c] for bits in streams_in) for c in range(len(streams_in[0]))]
    failures = 0
    for trace in plan["traced"]:
        chain = trace["chain"]
        expected = plan["expected"][chain]
        window = "".join(bits[chain] for bits in streams_out[max_lag:])
        inverted = window.translate(str.maketrans("01", "10"))
        shifted = []
        for source, stream in enumerate(inputs):
            for polarity, pattern in (("even", window), ("odd", inverted)):
                start = stream.find(pattern, 0, max_lag + WINDOW)
                while start >= 0:
                    shifted.append((source, max_lag - start + 1, polarity))
                    start = stream.find(pattern, start + 1, max_lag + WINDOW)
        want_polarity = "odd" if trace["inversions"] else "even"
        good = (trace["problem"] is None and trace["length"] == expected
                and shifted == [(chain, expected, want_polarity)])
        seen = ", ".join(f"scan_in[{s}] after {length} edges with {p} inversions"
                         for s, length, p in shifted) or "no shifted copy"
        note = f" ({trace['problem']})" if trace["problem"] else ""
        print(f"{'PASS' if good else 'FAIL'} {plan['module']} chain {chain}: {plan['groups'][chain]}, "
              f"length {expected} expected, {trace['length']} traced with "
              f"{trace['inversions'] and 'odd' or 'even'} inversions{note}; scan_out[{chain}] shows {seen}")
        failures += not good
    chained = sum(t["length"] for t in plan["traced"])
    if chained != plan["scan_flops"]:
        print(f"FAIL {plan['module']}: {chained} of {plan['scan_flops']} scan flops are on a chain")
        failures += 1
    if failures:
        sys.exit(1)
    print(f"PASS {plan['module']}: {plan['scan_flops']} scan flops in {len(plan['traced'])} chains")


def swap(args):
    netlist = load(args.netlist)
    plan, prefixes = chain_groups(args.chains, netlist)
    traced = trace_chains(netlist, plan, prefixes)
    links = []
    with open(args.case) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if words:
                if words[0] != "swap" or len(words) != 3:
                    fail(f"unparsed case line {line.strip()!r}")
                links.append([tuple(int(v) for v in word.split(":")) for word in words[1:]])
    with open(args.netlist) as handle:
        text = handle.read()
    for first, second in links:
        names = [traced[chain]["order"][position - 1] for chain, position in (first, second)]
        nets = [netlist.reference(netlist.instances[name][1]["SI"][0]) for name in names]
        for name, new in zip(names, reversed(nets)):
            written = name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "
            pattern = re.compile(r"(\s" + re.escape(written) + r"\s*\((?:[^;]*?))\.SI\([^)]*\)")
            text, count = pattern.subn(lambda m: m.group(1) + f".SI({new})", text, count=1)
            if count != 1:
                fail(f"instance {name} not found in {args.netlist}")
        print(f"SCAN swaps the chain inputs of {names[0]} and {names[1]}")
    with open(args.output, "w") as handle:
        handle.write(text)


def ports(args):
    in_view = set()
    with open(args.macros) as handle:
        for line in handle:
            master, pin, direction = line.split()
            if master == args.partition:
                in_view.add((pin, direction))
    if not in_view:
        fail(f"the top has no view of {args.partition}")
    netlist = load(args.netlist)
    if netlist.module != args.partition:
        fail(f"{args.netlist} holds {netlist.module}, not {args.partition}")
    in_netlist = set()
    for name, (direction, width) in netlist.ports.items():
        in_netlist |= {(bit, direction.upper()) for bit in netlist.bits([name])}
    only_view = sorted(f"{bit} {direction.lower()}" for bit, direction in in_view - in_netlist)
    only_netlist = sorted(f"{bit} {direction.lower()}" for bit, direction in in_netlist - in_view)
    if only_view or only_netlist:
        print(f"FAIL {args.partition} netlist ports differ from the top's view of it: "
              f"{len(only_view)} pins only in the view ({', '.join(only_view[:8]) or 'none'}), "
              f"{len(only_netlist)} only in the netlist ({', '.join(only_netlist[:8]) or 'none'})")
        sys.exit(1)
    print(f"PASS {args.partition} netlist has the {len(in_view)} pins of the top's view")


def four_state(args):
    write_four_state_models(load(args.netlist), args.kit, args.output)


def main():
    parser = argparse.ArgumentParser(description="Scan shift and four-state checks of gate netlists: prepare writes "
                                     "models, chain trace and bench, judge reads the simulation, swap writes a "
                                     "netlist with chain links exchanged as a case file lists them, ports compares "
                                     "a partition netlist with the top's view of it, four-state writes the kit's "
                                     "models of the cells that a netlist uses.")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("prepare")
    command.add_argument("--netlist", required=True)
    command.add_argument("--macros", required=True)
    command.add_argument("--kit", required=True)
    command.add_argument("--chains", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("judge")
    command.add_argument("--out", required=True)
    command.add_argument("--log", required=True)
    command = commands.add_parser("swap")
    command.add_argument("--netlist", required=True)
    command.add_argument("--chains", required=True)
    command.add_argument("--case", required=True)
    command.add_argument("--output", required=True)
    command = commands.add_parser("ports")
    command.add_argument("--partition", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--macros", required=True)
    command = commands.add_parser("four-state")
    command.add_argument("--netlist", required=True)
    command.add_argument("--kit", required=True)
    command.add_argument("--output", required=True)
    args = parser.parse_args()
    {"prepare": prepare, "judge": judge, "swap": swap, "ports": ports, "four-state": four_state}[args.command](args)


if __name__ == "__main__":
    main()
