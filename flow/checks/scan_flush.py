#!/usr/bin/env python3
# =============================================================================
# scan_flush.py : scan chain tracing and shift simulation checks
# =============================================================================
"""Scan chains of a placed netlist, traced and then shifted in simulation."""

import argparse
import json
import re
import sys
from pathlib import Path

VTS = ["R", "L", "SL"]
MARGIN_CYCLES = 48
SEED = 0x5A17C0DE


# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------
def write_cells(models, out):
    """One model file with a copy of every cell for each threshold voltage.

    The kit ships RVT models only, and every file repeats the same primitives,
    so each primitive is kept once and the modules are copied under the LVT
    and SLVT names.
    """
    primitives = {}
    modules = []
    for path in models:
        text = Path(path).read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.M | re.S):
            modules.append(match.group(0))

    lines = ["`timescale 1ns/1ps", "`celldefine"]
    lines += primitives.values()
    for vt in VTS:
        for module in modules:
            lines.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", module))
    lines.append("`endcelldefine")
    Path(out).write_text("\n\n".join(lines) + "\n")
    print(f"cells: {len(modules)} cells x {len(VTS)} threshold voltages, {len(primitives)} primitives")


# -----------------------------------------------------------------------------
# Netlist reader
# -----------------------------------------------------------------------------
TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<punct>.)
""", re.S | re.X)


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        yield kind, value


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.assigns = []


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.index = 0

    def peek(self):
        return self.items[self.index][1] if self.index < len(self.items) else None

    def take(self, expected=None):
        value = self.items[self.index][1]
        if expected is not None and value != expected:
            raise SystemExit(f"netlist: expected '{expected}', found '{value}'")
        self.index += 1
        return value

    def skip_statement(self):
        while self.take() != ";":
            pass

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self):
        """A list of bits, most significant first."""
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression()
                if self.take() == "}":
                    return bits
        value = self.take()
        if "'" in value:
            width, digits = value.split("'")
            base = digits[0].lower()
            number = int(digits[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[base])
            count = int(width) if width else 32
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(count))]
        if self.peek() == "[":
            self.take("[")
            bit = self.take()
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                return [f"{value}[{index}]" for index in range(int(bit), low - 1, -1)]
            self.take("]")
            return [f"{value}[{bit}]"]
        return [value]

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                value = self.take()
                if value != ",":
                    module.ports.append(value)
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire"):
                bits = self.range()
                names = []
                while True:
                    names.append(self.take())
                    if self.take() == ";":
                        break
                for name in names:
                    if word != "wire":
                        module.direction[name] = word
                    module.width.setdefault(name, bits)
            elif word == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.assigns.append((left, right))
            elif word in ("supply0", "supply1", "tri", "reg"):
                self.skip_statement()
            else:
                module.instances.append(self.instance(word))

    def instance(self, master):
        if self.peek() == "#":
            raise SystemExit(f"netlist: parameters on an instance of {master}")
        name = self.take()
        pins = {}
        self.take("(")
        while self.peek() != ")":
            if self.take() == ",":
                continue
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression() if self.peek() != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        return master, name, pins


def bits_of(module, name):
    span = module.width.get(name)
    if span is None:
        return [name]
    msb, lsb = span
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def expand(module, bits):
    """Whole-bus names in a connection become their bits."""
    result = []
    for bit in bits:
        if "[" not in bit and module.width.get(bit) is not None:
            result += bits_of(module, bit)
        else:
            result.append(bit)
    return result


# -----------------------------------------------------------------------------
# Connectivity
# -----------------------------------------------------------------------------
class Nets:
    """Bits joined by assignments, with the instance pins on each."""

    def __init__(self, module, modules):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(expand(module, left), expand(module, right)):
                self.join(a, b)
        self.pins = {}
        self.instances = {}
        for master, name, pins in module.instances:
            self.instances[name] = (master, pins)
            sub = modules.get(master)
            for pin, bits in pins.items():
                bits = expand(module, bits)
                if sub is not None:
                    pin_bits = bits_of(sub, pin)
                    if len(pin_bits) != len(bits):
                        raise SystemExit(f"netlist: {name}.{pin} has {len(bits)} bits, {master} has {len(pin_bits)}")
                else:
                    pin_bits = [pin] if len(bits) == 1 else [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
                for pin_bit, bit in zip(pin_bits, bits):
                    self.pins.setdefault(self.find(bit), []).append((name, pin_bit))
        self.ports = {}
        for port in module.ports:
            for bit in bits_of(module, port):
                self.ports.setdefault(self.find(bit), []).append(bit)

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b

    def net_of(self, instance, pin):
        master, pins = self.instances[instance]
        for name, bits in pins.items():
            if name == pin and len(bits) == 1:
                return self.find(expand(self.module, bits)[0])
        match = re.match(r"(\w+)\[(\d+)\]$", pin)
        if match and match.group(1) in pins:
            bits = expand(self.module, pins[match.group(1)])
            return self.find(bits[len(bits) - 1 - int(match.group(2))])
        return None


def is_scan_flop(master):
    return master.startswith("SDFH") or master.startswith("SDFL")


def buffer_kind(master):
    if re.match(r"(BUF|HB\d)", master):
        return 0
    if re.match(r"(INV|CKINV)", master):
        return 1
    return None


# -----------------------------------------------------------------------------
# Tracing
# -----------------------------------------------------------------------------
class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.nets = {}
        self.memo = {}

    def nets_of(self, name):
        if name not in self.nets:
            self.nets[name] = Nets(self.modules[name], self.modules)
        return self.nets[name]

    def reach(self, nets, net, inverted, seen):
        """Chain endpoints behind a net, through buffers and inverters."""
        found = []
        if net in seen:
            return found
        seen.add(net)
        for port in nets.ports.get(net, []):
            if nets.module.direction.get(port.split("[")[0]) == "output" and port.startswith("scan_out"):
                found.append(("port", port, inverted))
        for instance, pin in nets.pins.get(net, []):
            master = nets.instances[instance][0]
            if master in self.modules and pin.startswith("scan_in"):
                found.append(("partition", (instance, pin), inverted))
            elif is_scan_flop(master) and pin == "SI":
                found.append(("flop", instance, inverted))
            elif buffer_kind(master) is not None and pin == "A":
                output = nets.net_of(instance, "Y")
                if output is not None:
                    found += self.reach(nets, output, inverted ^ buffer_kind(master), seen)
        return found

    def clock_root(self, nets, net):
        """The input port behind a clock net, through buffers and clock gates."""
        for _ in range(64):
            if net is None:
                return None
            for port in nets.ports.get(net, []):
                if nets.module.direction.get(port.split("[")[0]) == "input":
                    return port
            for driver, pin in nets.pins.get(net, []):
                master = nets.instances[driver][0]
                if pin == "GCLK" and master.startswith("ICG"):
                    net = nets.net_of(driver, "CLK")
                    break
                if pin == "Y" and buffer_kind(master) is not None:
                    net = nets.net_of(driver, "A")
                    break
            else:
                return None
        return None

    def chain(self, module_name, start_port):
        """Walk one chain from a scan input port to the scan output it reaches."""
        key = (module_name, start_port)
        if key in self.memo:
            return self.memo[key]
        nets = self.nets_of(module_name)
        net = nets.find(start_port)
        inverted = 0
        flops = []
        segments = []
        own = 0
        visited = set()
        while True:
            ends = self.reach(nets, net, inverted, set())
            if len(ends) != 1:
                where = flops[-1] if flops else start_port
                what = "no scan input, scan output or partition" if not ends else \
                    "more than one: " + ", ".join(str(end[1]) for end in ends[:4])
                result = {"error": f"{module_name}: chain from {start_port} forks or stops after {where}: {what}"}
                self.memo[key] = result
                return result
            kind, target, inverted = ends[0]
            if kind == "port":
                break
            if kind == "flop":
                if target in visited:
                    result = {"error": f"{module_name}: chain from {start_port} loops at {target}"}
                    self.memo[key] = result
                    return result
                visited.add(target)
                master = nets.instances[target][0]
                if master.startswith("SDFL"):
                    result = {"error": f"{module_name}: {target} is a falling-edge scan flop ({master})"}
                    self.memo[key] = result
                    return result
                flops.append(target)
                own += 1
                inverted ^= 1
                net = nets.net_of(target, "QN")
                if net is None:
                    result = {"error": f"{module_name}: scan flop {target} drives nothing"}
                    self.memo[key] = result
                    return result
                continue
            instance, pin = target
            master = nets.instances[instance][0]
            inner = self.chain(master, pin)
            if "error" in inner:
                self.memo[key] = inner
                return inner
            clock = str(self.clock_root(nets, nets.net_of(instance, inner["clock"])))
            segments.append({"instance": instance, "scan_in": pin, "scan_out": inner["scan_out"],
                             "length": inner["length"], "clock": clock})
            flops += [f"{instance}/{name}" for name in inner["flops"]]
            inverted ^= inner["inverted"]
            net = nets.net_of(instance, inner["scan_out"])
            if net is None:
                result = {"error": f"{module_name}: {instance}.{inner['scan_out']} is not connected"}
                self.memo[key] = result
                return result

        if not flops:
            result = {"error": f"{module_name}: chain from {start_port} holds no flop"}
            self.memo[key] = result
            return result

        # One clock for the whole chain
        clocks = {str(self.clock_root(nets, nets.net_of(flop, "CLK"))) for flop in flops if "/" not in flop}
        clocks = sorted(clocks | {segment["clock"] for segment in segments})
        if len(clocks) > 1 or "None" in clocks:
            result = {"error": f"{module_name}: chain from {start_port} has flops on clocks {', '.join(clocks)}"}
            self.memo[key] = result
            return result
        result = {"scan_in": start_port, "scan_out": target, "length": len(flops), "own": own,
                  "inverted": inverted, "flops": flops, "partitions": segments,
                  "clock": clocks[0]}
        self.memo[key] = result
        return result

    def scan_flops(self, module_name):
        """Every scan flop below a module, and every plain flop."""
        nets = self.nets_of(module_name)
        scan, plain = [], []
        for instance, (master, _) in nets.instances.items():
            if master in self.modules:
                inner_scan, inner_plain = self.scan_flops(master)
                scan += [f"{instance}/{name}" for name in inner_scan]
                plain += [f"{instance}/{name}" for name in inner_plain]
            elif is_scan_flop(master):
                scan.append(instance)
            elif master.startswith("DFF") or master.startswith("DHL") or master.startswith("DLL"):
                plain.append(instance)
        return scan, plain

    def scan_enable(self, module_name):
        """Scan flops whose SE is not reached from scan_en without inversion."""
        nets = self.nets_of(module_name)
        reached = set()
        stack = [(nets.find("scan_en"), 0)]
        seen = set()
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in nets.pins.get(net, []):
                master = nets.instances[instance][0]
                if is_scan_flop(master) and pin == "SE" and not inverted:
                    reached.add(instance)
                elif buffer_kind(master) is not None and pin == "A":
                    output = nets.net_of(instance, "Y")
                    if output is not None:
                        stack.append((output, inverted ^ buffer_kind(master)))
        return [instance for instance, (master, _) in nets.instances.items()
                if is_scan_flop(master) and instance not in reached]


# -----------------------------------------------------------------------------
# Testbench
# -----------------------------------------------------------------------------
def write_testbench(module, chains, cycles, out):
    inputs = [port for port in module.ports if module.direction.get(port) == "input"]
    outputs = [port for port in module.ports if module.direction.get(port) == "output"]
    count = len(chains)
    clocks = [port for port in inputs if port in ("core_clk", "hclk")]
    held_high = {"scan_en", "test_mode", "rst_n", "core_rst_n", "ahb_resetn"}

    def declaration(kind, port):
        span = module.width.get(port)
        width = f"[{span[0]}:{span[1]}] " if span else ""
        return f"  {kind} {width}{port};"

    lines = [
        "// " + "=" * 75,
        f"// scan_flush_tb.sv : shift through the chains of {module.name}",
        "// " + "=" * 75,
        "`timescale 1ns/1ps",
        "module scan_flush_tb;",
        "",
    ]
    lines += [declaration("logic", port) for port in inputs]
    lines += [declaration("wire", port) for port in outputs]
    lines += ["", f"  logic [{count - 1}:0] pattern;", "  logic [31:0] lfsr;", "  integer cycle;", ""]
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(f"    .{port}({port})" for port in module.ports))
    lines += ["  );", ""]

    lines.append("  // Shift clocks, every domain in phase")
    lines.append("  always begin")
    lines.append("    #5;")
    for clock in clocks:
        lines.append(f"    {clock} = ~{clock};")
    lines += ["  end", ""]

    lines.append("  // Shift mode with resets inactive and the other inputs low")
    lines.append("  // Resets stay inactive, because a reset also opens the clock gates and would hide a gate left shut.")
    lines.append("  // The scan inputs start unknown, so no bit reaches scan_out before the first pattern bit.")
    lines.append("  initial begin")
    for port in inputs:
        value = "'1" if port in held_high else "'x" if port == "scan_in" else "'0"
        lines.append(f"    {port} = {value};")
    lines.append(f"    lfsr = 32'h{SEED:08x};")
    lines.append("    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % cycles)
    lines.append(f"      @(negedge {clocks[0]});")
    lines.append("      pattern = scan_in;")
    lines.append(f"      for (int chain = 0; chain < {count}; chain = chain + 1) begin")
    lines.append("        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};")
    lines.append("        pattern[chain] = lfsr[0];")
    lines.append("      end")
    lines.append('      $display("SHIFT %0d %b %b", cycle, scan_out, pattern);')
    lines.append("      scan_in = pattern;")
    lines.append("    end")
    lines.append('    $display("SHIFT DONE");')
    lines.append("    $finish;")
    lines += ["  end", "", "endmodule"]
    Path(out).write_text("\n".join(lines) + "\n")


# -----------------------------------------------------------------------------
# Commands
# -----------------------------------------------------------------------------
def read_netlists(paths):
    modules = {}
    for path in paths:
        modules.update(Parser(Path(path).read_text()).modules())
    return modules


def trace(args):
    modules = read_netlists(args.netlist)
    if args.top not in modules:
        raise SystemExit(f"trace: module {args.top} is not in the netlists")
    tracer = Tracer(modules)
    top = modules[args.top]
    inputs = sorted(bits_of(top, "scan_in"), key=lambda bit: int(bit.split("[")[1].rstrip("]"))) if "scan_in" in top.ports else []
    if not inputs:
        raise SystemExit(f"trace: {args.top} has no scan_in port")

    failures = []
    chains = []
    for port in inputs:
        chain = tracer.chain(args.top, port)
        if "error" in chain:
            failures.append(chain["error"])
            chains.append({"scan_in": port, "error": chain["error"]})
            continue
        chains.append(chain)

    # Every scan flop on exactly one chain
    scan, plain = tracer.scan_flops(args.top)
    on_chains = {}
    for chain in chains:
        for flop in chain.get("flops", []):
            on_chains[flop] = on_chains.get(flop, 0) + 1
    missing = [flop for flop in scan if flop not in on_chains]
    twice = [flop for flop, times in on_chains.items() if times > 1]
    if missing:
        failures.append(f"{len(missing)} scan flops are on no chain, such as {', '.join(missing[:3])}")
    if twice:
        failures.append(f"{len(twice)} scan flops are on two chains, such as {', '.join(twice[:3])}")
    if plain:
        failures.append(f"{len(plain)} flops or latches without scan, such as {', '.join(plain[:3])}")

    # Scan enable at every flop of this level
    loose = tracer.scan_enable(args.top)
    if loose:
        failures.append(f"{len(loose)} scan flops whose SE is not driven by scan_en, such as {', '.join(loose[:3])}")

    # Scan outputs reached once
    ends = [chain["scan_out"] for chain in chains if "scan_out" in chain]
    for end in sorted(set(ends)):
        if ends.count(end) > 1:
            failures.append(f"{ends.count(end)} chains end at {end}")

    report = [f"{'scan_in':<14} {'scan_out':<14} {'length':>6} {'own':>5} {'clock':<10} {'parity':<8} partitions"]
    for chain in chains:
        if "error" in chain:
            report.append(f"{chain['scan_in']:<14} broken")
            continue
        through = ", ".join(f"{part['instance']}.{part['scan_in']}" for part in chain["partitions"]) or "-"
        parity = "inverts" if chain["inverted"] else "keeps"
        report.append(f"{chain['scan_in']:<14} {chain['scan_out']:<14} {chain['length']:>6} {chain['own']:>5} "
                      f"{chain['clock']:<10} {parity:<8} {through}")
    report.append(f"scan flops {len(scan)}, on chains {len(on_chains)}")
    for failure in failures:
        report.append(f"FAIL {failure}")
    text = "\n".join(report)
    print(text)
    Path(args.report).write_text(text + "\n")

    summary = [{key: chain[key] for key in chain if key != "flops"} for chain in chains]
    Path(args.json).write_text(json.dumps({"top": args.top, "chains": summary, "failures": failures}, indent=1))
    if failures:
        print("SCAN TRACE FAIL")
        return 1
    longest = max(chain["length"] for chain in chains)
    write_testbench(top, chains, longest + MARGIN_CYCLES, args.testbench)
    print(f"testbench: {args.testbench}, {longest + MARGIN_CYCLES} cycles")
    return 0


def judge(args):
    chains = json.loads(Path(args.json).read_text())["chains"]
    count = len(chains)
    outputs, inputs = [], []
    done = False
    for line in Path(args.log).read_text().splitlines():
        fields = line.split()
        if fields[:2] == ["SHIFT", "DONE"]:
            done = True
        elif len(fields) == 4 and fields[0] == "SHIFT":
            outputs.append(fields[2].lower())
            inputs.append(fields[3].lower())
    if not done or not outputs:
        print(f"SCAN FLUSH FAIL: the simulation did not finish ({len(outputs)} cycles in {args.log})")
        return 1

    # Bits are printed most significant first
    def bit(word, index):
        return word[len(word) - 1 - index]

    failures = 0
    print(f"{'scan_in':<14} {'scan_out':<14} {'traced':>6} {'shifted':>7} {'parity':<8} result")
    for chain in chains:
        source = int(re.search(r"\[(\d+)\]", chain["scan_in"]).group(1))
        sink = int(re.search(r"\[(\d+)\]", chain["scan_out"]).group(1))
        length = chain["length"]
        flip = chain["inverted"]
        seen = [bit(word, sink) for word in outputs]
        sent = [bit(word, source) for word in inputs]

        # Known from the cycle that the first pattern bit arrives, and matching
        first_known = next((cycle for cycle, value in enumerate(seen) if value in "01"), None)
        problems = []
        if first_known != length:
            problems.append(f"first known bit at cycle {first_known}")
        checked = 0
        for cycle in range(length, len(seen)):
            expected = str(int(sent[cycle - length]) ^ flip)
            if seen[cycle] != expected:
                problems.append(f"cycle {cycle}: {seen[cycle]}, expected {expected}")
                break
            checked += 1
        if checked < MARGIN_CYCLES // 2:
            problems.append(f"only {checked} bits compared")
        parity = "inverts" if flip else "keeps"
        shifted = first_known if first_known is not None else "-"
        result = "pass" if not problems else "FAIL " + "; ".join(problems[:2])
        failures += bool(problems)
        print(f"{chain['scan_in']:<14} {chain['scan_out']:<14} {length:>6} {shifted!s:>7} {parity:<8} {result}")
    if count == 0 or failures:
        print(f"SCAN FLUSH FAIL: {failures} of {count} chains")
        return 1
    print(f"SCAN FLUSH PASS: {count} chains")
    return 0


def mutate(args):
    """Break one flop of a chain, found by chain and position, as the recipe says.

    clock   the flop's CLK is tied low, so its chain stops shifting
    bypass  the next flop's SI takes this flop's SI net, so the chain forks
    gate    the clock gate in front of the flop loses its scan enable
    """
    recipe = json.loads(Path(args.recipe).read_text())
    text = Path(args.netlist).read_text()
    modules = Parser(text).modules()
    tracer = Tracer(modules)
    chain = tracer.chain(args.top, f"scan_in[{recipe['chain']}]")
    if "error" in chain:
        raise SystemExit(f"mutate: {chain['error']}")
    position = recipe["position"]
    flops = chain["flops"]
    if position + 1 >= len(flops):
        raise SystemExit(f"mutate: chain {recipe['chain']} has only {len(flops)} flops")

    def statement(name):
        master = tracer.nets_of(args.top).instances[name][0]
        match = re.search(re.escape(master) + r"\s+\\?" + re.escape(name) + r"\s*\(.*?\);", text, re.S)
        if match is None:
            raise SystemExit(f"mutate: instance {name} not found in the text")
        return match

    def pin_text(match, pin):
        found = re.search(r"\.%s\((.*?)\)\s*[,)]" % pin, match.group(0), re.S)
        if found is None:
            raise SystemExit(f"mutate: no pin {pin} on {match.group(0)[:60]}")
        return found

    target = statement(flops[position])
    if recipe["action"] == "clock":
        clock = pin_text(target, "CLK")
        start = target.start() + clock.start(1)
        text = text[:start] + "1'b0" + text[target.start() + clock.end(1):]
    elif recipe["action"] == "bypass":
        source = pin_text(target, "SI").group(1)
        after = statement(flops[position + 1])
        scan_input = pin_text(after, "SI")
        text = text[:after.start() + scan_input.start(1)] + source + text[after.start() + scan_input.end(1):]
    elif recipe["action"] == "gate":
        nets = tracer.nets_of(args.top)
        net = nets.net_of(flops[position], "CLK")
        gate = None
        while gate is None and net is not None:
            drivers = [(name, pin) for name, pin in nets.pins.get(net, []) if pin in ("Y", "GCLK")]
            if not drivers:
                break
            name, pin = drivers[0]
            if pin == "GCLK":
                gate = name
            else:
                net = nets.net_of(name, "A")
        if gate is None:
            raise SystemExit(f"mutate: no clock gate in front of {flops[position]}")
        target = statement(gate)
        enable = pin_text(target, "SE")
        text = text[:target.start() + enable.start(1)] + "1'b0" + text[target.start() + enable.end(1):]
        flops[position] = f"{flops[position]} behind {gate}"
    else:
        raise SystemExit(f"mutate: unknown action {recipe['action']}")
    Path(args.out).write_text(text)
    print(f"mutate: {recipe['action']} at {flops[position]}, flop {position} of chain {recipe['chain']}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    cells = commands.add_parser("cells", help="kit cell models for every threshold voltage")
    cells.add_argument("--out", required=True)
    cells.add_argument("models", nargs="+")

    tracing = commands.add_parser("trace", help="chains from each scan input, and a shift testbench")
    tracing.add_argument("--top", required=True)
    tracing.add_argument("--netlist", action="append", required=True)
    tracing.add_argument("--report", required=True)
    tracing.add_argument("--json", required=True)
    tracing.add_argument("--testbench", required=True)

    judging = commands.add_parser("judge", help="simulated scan outputs against the traced chains")
    judging.add_argument("--json", required=True)
    judging.add_argument("--log", required=True)

    mutating = commands.add_parser("mutate", help="a netlist broken as a case's recipe says")
    mutating.add_argument("--top", required=True)
    mutating.add_argument("--netlist", required=True)
    mutating.add_argument("--recipe", required=True)
    mutating.add_argument("--out", required=True)

    args = parser.parse_args()
    if args.command == "mutate":
        return mutate(args)
    if args.command == "cells":
        write_cells(args.models, args.out)
        return 0
    if args.command == "trace":
        return trace(args)
    return judge(args)


if __name__ == "__main__":
    sys.exit(main())
