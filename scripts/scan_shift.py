#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
THRESHOLD_FLAVORS = ["R", "L", "SL"]
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
LATCH = re.compile(r"^DLL")
FALLING_FLOP = re.compile(r"^SDFL")

TOKEN = re.compile(
    r"\\(?P<escaped>\S+)"
    r"|(?P<constant>\d+'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+)"
    r"|(?P<number>\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<symbol>[()\[\]{}:;,.=#])"
)


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            yield "name", "\\" + value
        else:
            yield kind, value


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.ports = []
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self):
        if self.position < len(self.items):
            return self.items[self.position][1]
        return None

    def take(self, expected=None):
        kind, value = self.items[self.position]
        if expected is not None and value != expected:
            raise ValueError(f"expected {expected}, found {value}")
        self.position += 1
        return value

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        while self.take() != ";":
            pass
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module, word != "wire")
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            else:
                self.instance(module, word)

    def declaration(self, module, is_port):
        span = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            span = (msb, lsb)
        while True:
            name = self.take()
            if span:
                module.ranges[name] = span
            if is_port:
                module.ports.append(name)
            if self.take() == ";":
                return

    def instance(self, module, cell):
        name = self.take().lstrip("\\")
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        kind, value = self.items[self.position]
        self.position += 1
        if kind == "constant":
            digits = value.split("'")[1][1:].replace("_", "")
            width = int(value.split("'")[0])
            if value.split("'")[1][0] in "hH":
                digits = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4
                                 for digit in digits)
            digits = digits.rjust(width, "0")[-width:]
            return [f"constant {digit.lower()}" for digit in digits]
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            last = first
            if self.peek() == ":":
                self.take(":")
                last = int(self.take())
            self.take("]")
            step = -1 if first >= last else 1
            return [f"{value}[{index}]" for index in range(first, last + step, step)]
        return module.bits(value)


class Netlist:
    """Leaf cells of a hierarchy, with every net named by its root."""

    def __init__(self, modules, top):
        self.modules = modules
        self.parent = {}
        self.cells = {}
        self.flatten(modules[top], "", {})
        self.loads = {}
        for name, (cell, pins) in self.cells.items():
            for pin, net in pins.items():
                pins[pin] = self.find(net)
                self.loads.setdefault(pins[pin], []).append((name, pin))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            if second.startswith("constant"):
                first, second = second, first
            self.parent[second] = first

    def flatten(self, module, prefix, binding):
        def global_name(bit):
            if bit.startswith("constant"):
                return bit
            return binding.get(bit, prefix + bit)

        for left, right in module.assigns:
            for left_bit, right_bit in zip(left, right):
                self.join(global_name(left_bit), global_name(right_bit))
        for cell, name, pins in module.instances:
            if cell in self.modules:
                child = self.modules[cell]
                child_binding = {}
                for pin, bits in pins.items():
                    for port_bit, bit in zip(child.bits(pin), bits):
                        child_binding[port_bit] = global_name(bit)
                self.flatten(child, f"{prefix}{name}/", child_binding)
            else:
                self.cells[prefix + name] = (cell, {pin: global_name(bits[0])
                                                    for pin, bits in pins.items() if bits})

    def net(self, name):
        return self.find(name)


def read_chains(path, prefix=""):
    chains = []
    for line in Path(path).read_text().splitlines():
        if line.startswith("chain "):
            chains.append([])
        elif line.startswith("  ") and chains:
            chains[-1].append(prefix + line.strip().replace("\\[", "[").replace("\\]", "]"))
    return chains


def follow(netlist, start_net, target):
    """Walk from a net through buffers and inverters to a target (cell, pin).

    Returns the inverters and latches passed, or None when the target is not
    reached."""
    queue = [(start_net, 0, [])]
    seen = set()
    while queue:
        net, inverters, latches = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        if target[1] is None and net == target[0]:
            return inverters, latches
        for name, pin in netlist.loads.get(net, []):
            if (name, pin) == target:
                return inverters, latches
            cell, pins = netlist.cells[name]
            if pin == "A" and "Y" in pins and (BUFFER.match(cell) or INVERTER.match(cell)):
                queue.append((pins["Y"], inverters + bool(INVERTER.match(cell)), latches))
            elif pin == "D" and LATCH.match(cell):
                queue.append((pins["Q"], inverters, latches + [name]))
    return None


def chain_expectation(netlist, flops, scan_in, scan_out):
    """Latency in cycles, inversion and netlist faults of one chain."""
    faults = []
    stages = []
    inverters = 0
    net = netlist.net(scan_in)
    targets = [(name, "SI") for name in flops] + [(netlist.net(scan_out), None)]
    for target in targets:
        if target[1] is not None and target[0] not in netlist.cells:
            faults.append(f"{target[0]} is not in the netlist")
            break
        found = follow(netlist, net, target)
        if found is None:
            where = target[0] if target[1] else scan_out
            faults.append(f"no path through buffers to {where}")
        else:
            inverters += found[0]
            stages += [("latch", latch) for latch in found[1]]
        if target[1] is None:
            break
        cell, pins = netlist.cells[target[0]]
        stages.append(("falling" if FALLING_FLOP.match(cell) else "rising", target[0]))
        inverters += "QN" in pins
        net = pins.get("QN", pins.get("Q"))

    # Time in half periods: rising edges at even, falling at odd numbers.
    # A bit driven after rising edge 0 is read by the strobe before the
    # first rising edge that follows its last capture.
    time = 0.2
    for kind, name in stages:
        if kind == "rising":
            time = 2 * (int(time // 2) + 1)
        elif kind == "falling":
            time = 2 * int((time - 1) // 2 + 1) + 1
        elif int(time) % 2 == 0:
            time = int(time) + 1
    latency = int((time - 1.5) // 2) + 1
    return latency, inverters % 2, faults


def cell_library(path):
    """The kit's cell models in every threshold flavor, with a flop delay.

    The flops get 10 ps from clock to output. With zero delay, a flop deeper
    in the clock tree can take its neighbour's new value in the same step."""
    home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    parts = []
    for file_name in CELL_FILES:
        text = (home / file_name).read_text()
        if "SEQ" in file_name:
            text = re.sub(r"\bbuf \((QN?), int_fwire_(IQN?)\);", r"buf #(0.01) (\1, int_fwire_\2);", text)
        for flavor in THRESHOLD_FLAVORS:
            parts.append(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavor}"))
    path.write_text("\n".join(parts))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top", choices=["cal_channel", "weaver_cal"])
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--database", action="append", default=[],
                        help="database whose netlist is written and simulated")
    parser.add_argument("--chains", required=True, help="stitch record of the top level")
    parser.add_argument("--partition-chains", help="stitch record of the partition, for the top")
    parser.add_argument("--work", required=True)
    parser.add_argument("--bits", type=int, default=96)
    arguments = parser.parse_args()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    for path in arguments.database + arguments.netlist + [arguments.chains] + [arguments.partition_chains or arguments.chains]:
        if not Path(path).is_file():
            print(f"FAIL: {path or 'a database'} is missing")
            return 1

    # Write the netlist of each database
    for database in arguments.database:
        netlist = work / f"{Path(database).parent.parent.name}_{Path(database).stem}.v"
        print(f"Writing {netlist} from {database}")
        netlist.unlink(missing_ok=True)
        script = work / "write_netlist.tcl"
        script.write_text(f"read_db {{{database}}}\nwrite_verilog {{{netlist}}}\n")
        written = subprocess.run(["openroad", "-no_init", "-exit", str(script)], capture_output=True, text=True)
        if written.returncode != 0 or not netlist.is_file():
            print(written.stdout[-2000:] + written.stderr[-2000:])
            print(f"FAIL: no netlist from {database}")
            return 1
        arguments.netlist.append(str(netlist))
    if not arguments.netlist:
        print("FAIL: no netlist or database given")
        return 1

    # Expected chains from the stitch records
    chains = read_chains(arguments.chains)
    if arguments.top == "weaver_cal":
        if not arguments.partition_chains:
            print("FAIL: the top needs the partition's stitch record")
            return 1
        for channel in range(4):
            chains += read_chains(arguments.partition_chains, f"u_channel{channel}/")
    print(f"Reading {' '.join(arguments.netlist)}")
    modules = {}
    for path in arguments.netlist:
        modules.update(Parser(Path(path).read_text()).modules())
    netlist = Netlist(modules, arguments.top)
    print(f"{len(netlist.cells)} cells, {len(chains)} chains in the stitch records")
    ports = len(modules[arguments.top].bits("scan_in"))
    if ports != len(chains):
        print(f"FAIL: {ports} scan ports and {len(chains)} chains in the stitch records")
        return 1

    expected = []
    failures = 0
    for index, flops in enumerate(chains):
        latency, inversion, faults = chain_expectation(
            netlist, flops, f"scan_in[{index}]", f"scan_out[{index}]")
        expected.append((len(flops), latency, inversion, faults))
        for fault in faults:
            print(f"FAIL: chain {index}: {fault}")
            failures += 1

    # Compile and shift
    print("Writing cell models")
    library = work / "cells.v"
    cell_library(library)
    image = work / "scan_shift.vvp"
    defines = [f"-DSCAN_CHAINS={len(chains)}"]
    sources = [str(ROOT / "tests/scan_shift_tb.sv")] + arguments.netlist + [str(library)]
    if arguments.top == "weaver_cal":
        defines.append("-DTOP_LEVEL")
        sources.append(str(ROOT / "tb/fakeram_256x64.sv"))
    print("Compiling with Icarus")
    compiled = subprocess.run(["iverilog", "-g2012", "-o", str(image), "-s", "scan_shift_tb", *defines, *sources],
                              capture_output=True, text=True)
    (work / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        print(f"FAIL: iverilog stopped, see {work / 'compile.log'}")
        print("\n".join(line for line in compiled.stderr.splitlines() if "error" in line.lower())[:2000])
        return 1

    plusargs = [f"+bits={arguments.bits}"]
    for index, (length, latency, inversion, faults) in enumerate(expected):
        plusargs += [f"+latency{index}={latency}", f"+invert{index}={inversion}"]
    print("Simulating")
    results = {}
    verdict = None
    with open(work / "simulation.log", "w") as log:
        process = subprocess.Popen(["vvp", "-n", str(image), *plusargs], stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            line = line.rstrip()
            match = re.match(r"chain (\d+) (PASS|FAIL)", line)
            if match:
                results[int(match.group(1))] = match.group(2)
            elif line.startswith("SCAN SHIFT"):
                verdict = line
            elif line.startswith(("chain", "cycle", "Shifting", "FAIL")):
                print(f"  {line}")
        process.wait()

    # Report
    print(f"{'chain':>5} {'flops':>6} {'cycles':>6} {'inverted':>8}  result")
    for index, (length, latency, inversion, faults) in enumerate(expected):
        result = results.get(index, "FAIL")
        if result != "PASS":
            failures += 1
        print(f"{index:>5} {length:>6} {latency:>6} {'yes' if inversion else 'no':>8}  {result}")
    if verdict is None or process.returncode != 0:
        print(f"FAIL: the simulation did not finish, see {work / 'simulation.log'}")
        failures += 1
    if failures:
        print(f"Scan shift {arguments.top}: FAIL")
        return 1
    print(f"Scan shift {arguments.top}: PASS, {len(chains)} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
