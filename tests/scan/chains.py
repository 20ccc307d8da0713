#!/usr/bin/env python3
"""Trace the scan chains of a routed netlist and write a shift testbench for them."""

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
# Buffers and inverters followed from one scan output to the next scan input.
# A shift path across the top's strip to a spare flop took nine.
MAX_DEPTH = 32


class NetlistError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0]
    return text


def parse_connection(text, width):
    """Bits of one pin connection, index 0 first."""
    text = text.strip()
    if text.startswith("{"):
        parts = [net_name(part) for part in text[1:-1].split(",")]
        if len(parts) != width:
            raise NetlistError(f"concatenation of {len(parts)} bits on a {width}-bit pin")
        return list(reversed(parts))
    if width == 1:
        return [net_name(text)]
    base = net_name(text)
    return [f"{base}[{bit}]" for bit in range(width)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []

    def port_bits(self, name):
        direction, width = self.ports[name]
        if width == 1:
            return [name]
        return [f"{name}[{bit}]" for bit in range(width)]


def parse_netlist(path, modules):
    with open(path) as handle:
        text = strip_comments(handle.read())
    module = None
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = re.match(r"module\s+(\w+)", statement)
        if match:
            module = Module(match.group(1))
            modules[module.name] = module
            continue
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
            module = None
            match = re.match(r"module\s+(\w+)", statement)
            if match:
                module = Module(match.group(1))
                modules[module.name] = module
            continue
        if module is None:
            continue
        match = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)", statement)
        if match:
            width = abs(int(match.group(3)) - int(match.group(4))) + 1 if match.group(2) else 1
            for name in match.group(5).split(","):
                module.ports[name.strip()] = (match.group(1), width)
            continue
        if statement.startswith("wire ") or statement.startswith("assign "):
            if statement.startswith("assign "):
                raise NetlistError(f"{path}: assign statements are not handled: {statement[:60]}")
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
        if not match:
            raise NetlistError(f"{path}: cannot read '{statement[:80]}'")
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", match.group(3)))
        module.instances.append((match.group(1), net_name(match.group(2)), pins))


class Tracer:
    def __init__(self, modules, name):
        self.modules = modules
        self.module = modules[name]
        self.loads = {}
        self.drives = {}
        for master, inst, pins in self.module.instances:
            block = modules.get(master)
            for pin, text in pins.items():
                if block is not None:
                    direction, width = block.ports[pin]
                    bits = parse_connection(text, width)
                    names = block.port_bits(pin)
                else:
                    direction = "output" if pin in OUTPUT_PINS else "input"
                    bits = [net_name(text)]
                    names = [pin]
                for net, bit_name in zip(bits, names):
                    if direction == "input":
                        self.loads.setdefault(net, []).append((master, inst, bit_name))
                    else:
                        self.drives[(inst, bit_name)] = net
        self.flops = {inst for master, inst, pins in self.module.instances if master.startswith("SDFH")}
        self.block_chains = {}

    def next_targets(self, net):
        """Scan inputs reached from a net through buffers and inverters."""
        targets = []
        frontier = [(net, 0)]
        for depth in range(MAX_DEPTH):
            following = []
            for current, inverted in frontier:
                if current.startswith("scan_out["):
                    targets.append(("port", current, inverted))
                for master, inst, pin in self.loads.get(current, []):
                    if master.startswith("SDFH") and pin == "SI":
                        targets.append(("flop", inst, inverted))
                    elif master in self.modules and pin.startswith("scan_in["):
                        targets.append(("block", (master, inst, pin), inverted))
                    elif re.match(r"(BUF|HB)", master) and pin == "A":
                        following.append((self.drives.get((inst, "Y")), inverted))
                    elif master.startswith("INV") and pin == "A":
                        following.append((self.drives.get((inst, "Y")), inverted ^ 1))
            frontier = [item for item in following if item[0] is not None]
            if not frontier:
                break
        return targets

    def trace(self, chain, seen):
        """Length and inversion of one chain, from scan_in[chain] to scan_out[chain]."""
        net = f"scan_in[{chain}]"
        length = 0
        inverted = 0
        while True:
            targets = self.next_targets(net)
            if len(targets) != 1:
                state = "stops" if not targets else f"forks to {len(targets)} scan inputs"
                raise NetlistError(f"{self.module.name} chain {chain} {state} after {length} flops")
            kind, target, path_inverted = targets[0]
            inverted ^= path_inverted
            if kind == "port":
                if target != f"scan_out[{chain}]":
                    raise NetlistError(f"{self.module.name} chain {chain} ends at {target}")
                return length, inverted
            if kind == "flop":
                if target in seen:
                    raise NetlistError(f"{self.module.name} chain {chain} meets {target} twice")
                seen.add(target)
                length += 1
                inverted ^= 1
                net = self.drives.get((target, "QN"))
            else:
                master, inst, pin = target
                index = int(re.search(r"\[(\d+)\]", pin).group(1))
                block_length, block_inverted = self.block_chain(master, index)
                length += block_length
                inverted ^= block_inverted
                net = self.drives.get((inst, f"scan_out[{index}]"))
            if net is None:
                raise NetlistError(f"{self.module.name} chain {chain} stops at {target}")

    def block_chain(self, master, index):
        if (master, index) not in self.block_chains:
            inner = Tracer(self.modules, master)
            self.block_chains[(master, index)] = inner.trace(index, set())
        return self.block_chains[(master, index)]

    def trace_all(self):
        chains = self.module.ports["scan_in"][1]
        seen = set()
        results = [self.trace(chain, seen) for chain in range(chains)]
        missing = self.flops - seen
        if missing:
            example = sorted(missing)[0]
            raise NetlistError(f"{self.module.name}: {len(missing)} scan flops on no chain, such as {example}")
        return results


def testbench(module, results, extra_cycles):
    held = {"scan_en": 1, "scan_mode": 1}
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", ""]
    chains = len(results)
    longest = max(length for length, inverted in results)
    lines.append(f"  localparam int CHAINS = {chains};")
    lines.append(f"  localparam int CYCLES = {longest + extra_cycles};")
    lengths = ", ".join(str(length) for length, inverted in results)
    inversions = ", ".join(str(inverted) for length, inverted in results)
    lines.append(f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};")
    lines.append(f"  localparam bit INVERT [CHAINS] = '{{{inversions}}};")
    lines += ["", "  logic clk = 1'b0;", ""]
    connections = []
    for name, (direction, width) in module.ports.items():
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "output":
            lines.append(f"  wire {vector}{name};")
        elif name.startswith("clk_"):
            lines.append(f"  wire {name} = clk;")
        elif name == "scan_in":
            lines.append(f"  logic {vector}{name} = '0;")
        elif name.startswith("rst_"):
            lines.append(f"  logic {vector}{name} = 1'b1;")
        else:
            lines.append(f"  logic {vector}{name} = {held.get(name, 0)};")
        connections.append(f".{name}({name})")
    lines += ["", f"  {module.name} dut ({', '.join(connections)});", ""]
    lines += [
        "  bit pattern [CHAINS][CYCLES];",
        "  int errors = 0;",
        "",
        "  always #5 clk = ~clk;",
        "",
        "  initial begin",
        "    foreach (pattern[chain, cycle])",
        "      pattern[chain][cycle] = $urandom;",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      @(negedge clk);",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        if (cycle >= LENGTH[chain] && scan_out[chain] !== (pattern[chain][cycle - LENGTH[chain]] ^ INVERT[chain])) begin",
        "          if (errors < 10)",
        "            $display(\"chain %0d at cycle %0d: scan_out %b, expected %b\", chain, cycle, scan_out[chain],",
        "                     pattern[chain][cycle - LENGTH[chain]] ^ INVERT[chain]);",
        "          errors++;",
        "        end",
        "        scan_in[chain] = pattern[chain][cycle];",
        "      end",
        "    end",
        "    if (errors == 0)",
        f"      $display(\"scan {module.name}: PASS, %0d chains shifted %0d cycles\", CHAINS, CYCLES);",
        "    else",
        f"      $error(\"scan {module.name}: FAIL, %0d wrong bits\", errors);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def clock_gate_models(modules):
    """Latch-based models of the ICG cells in the netlists, which the Liberty import leaves out."""
    masters = sorted({master for module in modules.values() for master, inst, pins in module.instances
                      if master.startswith("ICG")})
    text = []
    for master in masters:
        text.append(f"""module {master} (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
""")
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--testbench", help="shift testbench to write")
    parser.add_argument("--clock-gates", help="models of the netlists' clock gates to write")
    parser.add_argument("--cycles", type=int, default=64, help="pattern bits checked behind the longest chain")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    modules = {}
    try:
        for path in args.netlists:
            parse_netlist(path, modules)
        if args.top not in modules:
            raise NetlistError(f"no module {args.top} in {' '.join(args.netlists)}")
        if args.testbench:
            results = Tracer(modules, args.top).trace_all()
    except (NetlistError, OSError, KeyError) as error:
        print(f"scan {args.top}: FAIL, {error}")
        return 1

    if args.clock_gates:
        with open(args.clock_gates, "w") as handle:
            handle.write(clock_gate_models(modules))
    if args.testbench:
        with open(args.testbench, "w") as handle:
            handle.write(testbench(modules[args.top], results, args.cycles))
        total = sum(length for length, inverted in results)
        summary = ", ".join(f"{chain}:{length}{'i' if inverted else ''}"
                            for chain, (length, inverted) in enumerate(results))
        print(f"scan {args.top}: {len(results)} chains, {total} flops, lengths {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
