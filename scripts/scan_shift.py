#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

KIT_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
WINDOW = 256


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# NETLIST PARSING
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\d+(?::\d+)?\])?|\d+'[bhd][0-9a-fA-FxzXZ_]+|\d+|[(){},.;\[\]:]")


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise ValueError(f"unparsed text {gap.strip()[:40]!r}")
        position = match.end()
        token = match.group(0)
        yield token[1:] if token.startswith("\\") else re.sub(r"\s+", "", token)
    if text[position:].strip():
        raise ValueError(f"unparsed text {text[position:].strip()[:40]!r}")


def parse_netlist(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    module = re.search(r"module\s+(\S+)", text).group(1)
    ports = {}
    instances = {}
    for statement in body.split(";"):
        declaration = re.fullmatch(r"\s*(input|output|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*?)\s*", statement, re.S)
        if declaration:
            kind, msb, lsb, names = declaration.groups()
            width = int(msb) - int(lsb) + 1 if msb else 1
            if kind != "wire":
                for name in names.split(","):
                    ports[name.strip().lstrip("\\")] = (kind, width)
            continue
        words = list(tokens(statement))
        if not words:
            continue
        if words[0] == "assign":
            raise ValueError("assign statements are not handled")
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
                pins[pin] = expression[0] if len(expression) == 1 else expression
            index += 1
        instances[name] = (cell, pins)
    return module, ports, instances


def cell_kind(cell):
    if cell.startswith("SDFH"):
        return "scan"
    if cell.startswith(("INV", "CKINV")):
        return "inverter"
    if cell.startswith(("BUF", "HB")):
        return "buffer"
    return "other"


# CHAIN TRACE
def trace_chains(ports, instances, chains):
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if isinstance(net, str) and pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append((name, pin))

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
                found += endpoints(pins["Y"], parity ^ (kind == "inverter"), seen)
        return found

    traced = []
    on_chain = set()
    for chain in range(chains):
        net = f"scan_in[{chain}]"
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
            net = instances[name][1].get("QN")
            if not isinstance(net, str):
                problem = f"{name} has no QN net"
                break
        if end is not None and end != f"scan_out[{chain}]":
            problem = f"ends at {end}"
        traced.append({"chain": chain, "length": len(order), "inversions": parity, "order": order,
                       "end": end, "problem": problem})
    return traced


# SIMULATION MODELS
def kit_modules(kit_dir):
    modules = {}
    for file_name in KIT_FILES:
        with open(os.path.join(kit_dir, file_name)) as handle:
            text = handle.read()
        for match in re.finditer(r"module\s+(\w+)\s*(?:\(|;).*?endmodule", text, re.S):
            modules[match.group(1)] = match.group(0)
    return modules


# QN changes 50 ps after the edge. Without that delay, a flop behind a deeper clock buffer would take the
# value that its neighbour has just loaded, because every gate here has zero delay.
def sequential_model(cell):
    if cell.startswith("SDFH"):
        return (f"module {cell} (output reg QN, input D, input SE, input SI, input CLK);\n"
                "  always @(posedge CLK) QN <= #0.05 ~(SE ? SI : D);\nendmodule\n")
    if cell.startswith("DFFHQN"):
        return (f"module {cell} (output reg QN, input D, input CLK);\n"
                "  always @(posedge CLK) QN <= #0.05 ~D;\nendmodule\n")
    if cell.startswith("DFFASRHQN"):
        return (f"module {cell} (output reg QN, input D, input RESETN, input SETN, input CLK);\n"
                "  always @(posedge CLK or negedge RESETN or negedge SETN)\n"
                "    if (!RESETN) QN <= #0.05 1'b1;\n    else if (!SETN) QN <= #0.05 1'b0;\n"
                "    else QN <= #0.05 ~D;\nendmodule\n")
    if cell.startswith("ICG"):
        return (f"module {cell} (output GCLK, input ENA, input SE, input CLK);\n"
                "  reg open;\n  always_latch if (!CLK) open = ENA | SE;\n"
                "  assign GCLK = CLK & open;\nendmodule\n")
    return None


def write_models(instances, macro_file, kit_dir, path):
    kit = kit_modules(kit_dir)
    macros = {}
    with open(macro_file) as handle:
        for line in handle:
            master, pin, direction = line.split()
            base = pin.split("[")[0]
            bit = int(pin[pin.index("[") + 1:-1]) if "[" in pin else None
            entry = macros.setdefault(master, {}).setdefault(base, [direction, -1])
            if bit is not None:
                entry[1] = max(entry[1], bit)
    text = []
    for cell in sorted({cell for cell, _ in instances.values()}):
        if cell in macros:
            ports = []
            for base, (direction, top) in sorted(macros[cell].items()):
                width = f"[{top}:0] " if top >= 0 else ""
                ports.append(f"  {'input' if direction == 'INPUT' else 'output'} wire {width}{base}")
            assigns = [f"  assign {base} = '0;" for base, (direction, _) in sorted(macros[cell].items())
                       if direction != "INPUT"]
            text.append(f"module {cell} (\n" + ",\n".join(ports) + "\n);\n" + "\n".join(assigns) + "\nendmodule\n")
            continue
        model = sequential_model(cell)
        if model is None:
            flavor = re.match(r"(\w+_ASAP7_75t_)(R|L|SL)$", cell)
            source = kit.get(flavor.group(1) + "R") if flavor else None
            if source is None:
                fail(f"no model for cell {cell}")
            model = source.replace(flavor.group(1) + "R", cell, 1)
        text.append(model)
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/10ps\n" + "\n".join(text))


def write_bench(module, ports, chains, cycles, path):
    lines = ["`timescale 1ns/10ps", "module scan_shift_tb;", "  reg clk = 0;"]
    connections = []
    for name, (direction, width) in ports.items():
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
    lines += [f"  {module} dut (", ",\n".join(connections), "  );",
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
              "      #1 $display(\"S %0d %b %b\", cycle, scan_in, scan_out);",
              "      #4 clk = 0;",
              "    end",
              "    $display(\"S END\");",
              "    $finish;",
              "  end",
              "endmodule"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# COMMANDS
def prepare(args):
    module, ports, instances = parse_netlist(args.netlist)
    scan_count = sum(1 for cell, _ in instances.values() if cell_kind(cell) == "scan")
    expected = [(c + 1) * scan_count // args.chains - c * scan_count // args.chains for c in range(args.chains)]
    traced = trace_chains(ports, instances, args.chains)
    max_lag = 2 * max(expected) + 16
    write_models(instances, args.macros, args.kit, os.path.join(args.out, "cells.v"))
    write_bench(module, ports, ports["scan_in"][1], max_lag + WINDOW, os.path.join(args.out, "scan_shift_tb.sv"))
    with open(os.path.join(args.out, "chains.json"), "w") as handle:
        json.dump({"module": module, "scan_flops": scan_count, "expected": expected, "max_lag": max_lag,
                   "traced": traced}, handle, indent=1)
    print(f"SCAN {module}: {scan_count} scan flops, {args.chains} chains, {len(instances)} instances")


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
                _, _, bits_in, bits_out = line.split()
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
        print(f"{'PASS' if good else 'FAIL'} {plan['module']} chain {chain}: length {expected} expected, "
              f"{trace['length']} traced with {trace['inversions'] and 'odd' or 'even'} inversions{note}; "
              f"scan_out[{chain}] shows {seen}")
        failures += not good
    chained = sum(t["length"] for t in plan["traced"])
    if chained != plan["scan_flops"]:
        print(f"FAIL {plan['module']}: {chained} of {plan['scan_flops']} scan flops are on a chain")
        failures += 1
    if failures:
        sys.exit(1)
    print(f"PASS {plan['module']}: {plan['scan_flops']} scan flops in {len(plan['traced'])} chains")


def swap(args):
    module, ports, instances = parse_netlist(args.netlist)
    traced = trace_chains(ports, instances, args.chains)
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
        nets = [instances[name][1]["SI"] for name in names]
        nets = [net if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", net) else f"\\{net} " for net in nets]
        for name, new in zip(names, reversed(nets)):
            pattern = re.compile(r"(\s" + re.escape("\\" + name if not re.fullmatch(r"\w+", name) else name)
                                 + r"\s*\((?:[^;]*?))\.SI\([^)]*\)")
            text, count = pattern.subn(lambda m: m.group(1) + f".SI({new})", text, count=1)
            if count != 1:
                fail(f"instance {name} not found in {args.netlist}")
        print(f"SCAN swaps the chain inputs of {names[0]} and {names[1]}")
    with open(args.output, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description="Scan shift check of one level's placed netlist: prepare writes "
                                     "models, chain trace and bench, judge reads the simulation, swap writes a "
                                     "netlist with chain links exchanged as a case file lists them.")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("prepare")
    command.add_argument("--netlist", required=True)
    command.add_argument("--macros", required=True)
    command.add_argument("--kit", required=True)
    command.add_argument("--chains", type=int, required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("judge")
    command.add_argument("--out", required=True)
    command.add_argument("--log", required=True)
    command = commands.add_parser("swap")
    command.add_argument("--netlist", required=True)
    command.add_argument("--chains", type=int, required=True)
    command.add_argument("--case", required=True)
    command.add_argument("--output", required=True)
    args = parser.parse_args()
    {"prepare": prepare, "judge": judge, "swap": swap}[args.command](args)


if __name__ == "__main__":
    main()
