#!/usr/bin/env python3
# Mode switch with routed delays

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from collections import namedtuple
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
]
CORNERS = {"slow": "SS", "fast": "FF"}
TESTBENCH = ROOT / "tests/mode_switch_delays_tb.sv"

# Cut netlist boundary
CLOCK_PORTS = ["clk_wb", "clk_nr", "scan_clk", "test_mode", "rst_n"]
HELD_LOW = ["scan_clk", "test_mode"]
OUTPUT_PORTS = ["core_clk_north", "core_clk_west"]
SELECT_REGISTER = "u_apb.clk_sel$"
MUX_CELL = "u_clock_mux.u_test_mux.u_cell"
PARTITIONS = [f"u_channel{channel}" for channel in range(4)]
PROBES = ["mux_output"] + [f"{name}/core_clk" for name in PARTITIONS] + OUTPUT_PORTS

# Cells whose output follows or inverts every input, for the expected arrival times
FOLLOWING = re.compile(r"^(BUF|HB\d|AND|OR|AO\d|OA\d|ICG)")
INVERTING = re.compile(r"^(INV|NAND|NOR|AOI|OAI)")

Cone = namedtuple("Cone", "cells assigns ports select probe_nets drivers loads")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
FLAVOR = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def stop(reason):
    print(f"FAIL: {reason}")
    print("Mode switch with routed delays: FAIL")
    return 1


def base_cell(cell_type):
    return FLAVOR.sub("_ASAP7_75t_R", cell_type)


def read_cell_models():
    """Module texts and pin directions of the kit's RVT cells, and the primitives they use."""
    home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    modules = {}
    primitives = []
    for file_name in CELL_FILES:
        text = (home / file_name).read_text()
        primitives += re.findall(r"`ifdef _udp_def_\w+.*?`endif", text, flags=re.S)
        for match in re.finditer(r"^module (\w+) \(.*?^endmodule", text, flags=re.S | re.M):
            body = match.group(0)
            pins = {}
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, flags=re.M):
                for name in names.split(","):
                    pins[name.strip()] = direction
            modules[match.group(1)] = (body, pins)
    return modules, primitives


def net_key(tokens, position):
    """Read one net reference; escaped names keep their backslash so that they never meet a bit of a vector."""
    token = tokens[position]
    if token.startswith("\\"):
        return token, position + 1
    if position + 3 < len(tokens) and tokens[position + 1] == "[" and tokens[position + 3] == "]":
        return f"{token}[{tokens[position + 2]}]", position + 4
    return token, position + 1


def read_netlist(path):
    """Instances, assigns and ports of a flat netlist written by OpenROAD."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    tokens = TOKEN.findall(text)
    instances = {}
    assigns = {}
    ports = {}
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in ("module", "wire"):
            position = tokens.index(";", position) + 1
        elif token in ("input", "output", "inout"):
            end = tokens.index(";", position)
            names = [name for name in tokens[position + 1:end] if name not in "[]:," and not name.isdigit()]
            for name in names:
                ports[name] = token
            position = end + 1
        elif token == "assign":
            target, position = net_key(tokens, position + 1)
            if tokens[position] != "=":
                raise ValueError(f"unexpected assign near {target}")
            source, position = net_key(tokens, position + 1)
            if tokens[position] != ";":
                raise ValueError(f"unexpected assign to {target}")
            assigns[target] = source
            position += 1
        elif token == "endmodule":
            position += 1
        else:
            cell_type = token
            name = tokens[position + 1].lstrip("\\")
            if tokens[position + 2] != "(":
                raise ValueError(f"unexpected statement at {cell_type} {name}")
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    raise ValueError(f"unexpected pin list of {name}")
                pin = tokens[position + 1]
                position += 3
                nets = []
                depth = 0
                while depth > 0 or tokens[position] != ")":
                    if tokens[position] == "{":
                        depth += 1
                        position += 1
                    elif tokens[position] == "}":
                        depth -= 1
                        position += 1
                    elif tokens[position] == ",":
                        position += 1
                    elif re.match(r"\d", tokens[position]):
                        nets.append(tokens[position])
                        position += 1
                    else:
                        key, position = net_key(tokens, position)
                        nets.append(key)
                position += 1
                pins[pin] = nets
            position += 1
            if tokens[position] != ";":
                raise ValueError(f"unexpected end of {name}")
            position += 1
            instances[name] = (cell_type, pins)
    return instances, assigns, ports


def trace_cone(instances, assigns, ports, models):
    """Kit cells in the fan-in cones of the probes, from the probe nets back to the cut."""
    drivers = {}
    loads = {}
    for name, (cell_type, pins) in instances.items():
        model = models.get(base_cell(cell_type))
        for pin, nets in pins.items():
            for net in nets:
                if model and model[1].get(pin) == "output":
                    drivers[net] = (name, pin)
                else:
                    loads.setdefault(net, []).append((name, pin))

    mux = instances.get(MUX_CELL)
    if mux is None or "Y" not in mux[1]:
        raise ValueError(f"no {MUX_CELL} with a Y pin")
    probe_nets = {"mux_output": mux[1]["Y"][0]}
    for partition in PARTITIONS:
        if partition not in instances or "core_clk" not in instances[partition][1]:
            raise ValueError(f"no {partition} with a core_clk pin")
        probe_nets[f"{partition}/core_clk"] = instances[partition][1]["core_clk"][0]
    for port in OUTPUT_PORTS:
        probe_nets[port] = port

    cells = set()
    used_assigns = {}
    used_ports = set()
    select = None
    pending = list(probe_nets.values())
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen or re.match(r"\d", net):
            continue
        seen.add(net)
        if net in drivers:
            name, pin = drivers[net]
            if name.startswith(SELECT_REGISTER):
                select = (name, pin, net)
                continue
            cells.add(name)
            cell_type, pins = instances[name]
            for input_pin, nets in pins.items():
                if models[base_cell(cell_type)][1].get(input_pin) == "input":
                    pending += nets
        elif net in assigns:
            used_assigns[net] = assigns[net]
            pending.append(assigns[net])
        elif ports.get(net) == "input":
            if net not in CLOCK_PORTS:
                raise ValueError(f"the cone reaches the input port {net}, outside the clock path")
            used_ports.add(net)
        else:
            macros = [f"{name}/{pin}" for name, pin in loads.get(net, []) if base_cell(instances[name][0]) not in models]
            raise ValueError(f"net {net} has no kit cell or port driving it" + (f" (on {', '.join(macros)})" if macros else ""))
    if select is None:
        raise ValueError(f"the cone never reaches a register named {SELECT_REGISTER}*")
    return Cone(cells, used_assigns, used_ports, select, probe_nets, drivers, loads)


def safe_name(name, taken):
    safe = re.sub(r"\W", "_", name)
    while safe in taken:
        safe += "_"
    taken.add(safe)
    return safe


def write_cut_netlist(path, instances, cone):
    """The cone as a module of its own, with the select register's output as an input port."""
    cells, used_assigns, probe_nets = cone.cells, cone.assigns, cone.probe_nets
    taken = set(CLOCK_PORTS + OUTPUT_PORTS + ["clk_sel", "mux_output"])
    cell_names = {name: safe_name(name, taken) for name in sorted(cells)}
    net_names = {port: port for port in CLOCK_PORTS + OUTPUT_PORTS}

    def net(key):
        if re.match(r"\d", key):
            return key
        if key not in net_names:
            net_names[key] = safe_name("n_" + key.lstrip("\\"), taken)
        return net_names[key]

    lines = []
    for name in sorted(cells):
        cell_type, pins = instances[name]
        connections = ", ".join(f".{pin}({net(nets[0])})" for pin, nets in pins.items() if len(nets) == 1)
        lines.append(f"  {cell_type} {cell_names[name]} ({connections});")
    for partition in PARTITIONS:
        lines.append(f"  partition_clock_pin {partition} (.core_clk({net(probe_nets[partition + '/core_clk'])}), "
                     f".probe({partition.replace('u_', '')}_core_clk));")
    for target, source in sorted(used_assigns.items()):
        lines.append(f"  assign {net(target)} = {net(source)};")

    # The select register drives QN, so the port takes the register's value and is inverted here
    _, pin, select_net = cone.select
    lines.append(f"  assign {net(select_net)} = {'~' if pin == 'QN' else ''}clk_sel;")
    lines.append(f"  assign mux_output = {net(probe_nets['mux_output'])};")

    wires = sorted(set(net_names.values()) - set(CLOCK_PORTS + OUTPUT_PORTS))
    header = [
        "`timescale 1ps/1fs",
        "",
        "module partition_clock_pin (input core_clk, output probe);",
        "  assign probe = core_clk;",
        "endmodule",
        "",
        "module weaver_cal_clock_path (",
        "  " + ", ".join(f"input {port}" for port in CLOCK_PORTS + ["clk_sel"]) + ",",
        "  output mux_output, " + ", ".join(f"output {partition.replace('u_', '')}_core_clk" for partition in PARTITIONS)
        + ", " + ", ".join(f"output {port}" for port in OUTPUT_PORTS),
        ");",
    ]
    header += [f"  wire {wire};" for wire in wires]
    Path(path).write_text("\n".join(header + lines + ["endmodule", ""]))
    return cell_names


def write_cell_models(path, instances, cells, models, primitives):
    """Kit models of the cells in the cut, each flavour a copy of the RVT model, on a 1 ps time unit."""
    parts = ["`timescale 1ps/1fs", ""] + primitives
    for cell_type in sorted({instances[name][0] for name in cells}):
        body = models[base_cell(cell_type)][0]
        parts.append("`celldefine\n" + body.replace(base_cell(cell_type), cell_type, 1) + "\n`endcelldefine")
    Path(path).write_text("\n\n".join(parts) + "\n")


def sdf_value(text, pick):
    """One number of an SDF triple, or None where the triple is empty."""
    values = text.strip("()").split(":")
    if len(values) == 1:
        values = values * 3
    value = values[0] if pick == "min" else values[-1]
    return float(value) if value != "" else None


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(reference):
    """Split an SDF pin reference at its last unescaped divider."""
    match = re.match(r"^(.*[^\\])\.([^.\\]+)$", reference)
    if match is None:
        return None, unescape(reference)
    return unescape(match.group(1)), match.group(2)


def evaluate_condition(condition, values):
    """Value of a Liberty condition where every pin in it is held, else None."""
    names = set(re.findall(r"[A-Za-z_]\w*", condition))
    if not names <= set(values) or re.search(r"[^\w\s~&|()]", condition):
        return None
    expression = condition.replace("~", " not ").replace("&", " and ").replace("|", " or ")
    return eval(expression, {}, {name: bool(values[name]) for name in names})


def held_values(instances, cells):
    """Pins held by the tie cells, the ports held low and the buffers behind them."""
    nets = {port: 0 for port in HELD_LOW}
    for name in cells:
        cell_type, pins = instances[name]
        if cell_type.startswith("TIEHI"):
            nets[pins["H"][0]] = 1
        elif cell_type.startswith("TIELO"):
            nets[pins["L"][0]] = 0
    changed = True
    while changed:
        changed = False
        for name in cells:
            cell_type, pins = instances[name]
            if re.match(r"^(INV|BUF|HB)", cell_type) and pins["A"][0] in nets and pins["Y"][0] not in nets:
                value = nets[pins["A"][0]]
                nets[pins["Y"][0]] = 1 - value if cell_type.startswith("INV") else value
                changed = True
    held = {}
    for name in cells:
        cell_type, pins = instances[name]
        held[name] = {pin: nets[found[0]] for pin, found in pins.items() if len(found) == 1 and found[0] in nets}
    return held


def filter_sdf(source, target, corner, instances, cone, cell_names):
    """Keep the cut's cells and wires, one number a delay, with held conditions resolved."""
    cells, drivers, loads = cone.cells, cone.drivers, cone.loads
    if cone.assigns:
        raise ValueError(f"the clock path holds {len(cone.assigns)} assigns, which have no SDF wire")
    pick = "max" if corner == "slow" else "min"
    held = held_values(instances, cells)
    text = Path(source).read_text()
    blocks = re.split(r"\n \(CELL\n", text)
    header = blocks[0]
    if "(TIMESCALE 1ps)" not in header:
        raise ValueError(f"{source} is not written in ps")

    # Wires of the cut, from the driver pin to each load pin
    wanted = {}
    for net_key, (name, pin) in drivers.items():
        if name not in cells or instances[name][0].startswith("TIE"):
            continue
        for load_name, load_pin in loads.get(net_key, []):
            if load_name in cells or (load_name in PARTITIONS and load_pin == "core_clk"):
                wanted[(name, pin, load_name, load_pin)] = None
        if net_key in OUTPUT_PORTS:
            wanted[(name, pin, None, net_key)] = None
    for port in cone.ports:
        for load_name, load_pin in loads.get(port, []):
            if load_name in cells:
                wanted[(None, port, load_name, load_pin)] = None

    kept = []
    counts = {"iopath": 0, "interconnect": 0, "cond_resolved": 0, "cond_dropped": 0, "cells": 0}
    arcs = {}
    wires = {}
    seen_cells = set()
    for block in blocks[1:]:
        match = re.match(r'\s*\(CELLTYPE "([^"]*)"\)\s*\(INSTANCE ?(.*)\)\n', block)
        if match is None:
            raise ValueError("a CELL of the SDF has no CELLTYPE and INSTANCE")
        instance = unescape(match.group(2))
        if instance == "":
            out = ['  (CELLTYPE "weaver_cal_clock_path")', "  (INSTANCE)", "  (DELAY", "   (ABSOLUTE"]
            for line in block.splitlines():
                wire = re.match(r"^\s*\(INTERCONNECT (\S+) (\S+) (\([^)]*\)) (\([^)]*\))\)$", line)
                if wire is None:
                    continue
                driver_name, driver_pin = split_pin(wire.group(1))
                load_name, load_pin = split_pin(wire.group(2))
                key = (driver_name, driver_pin, load_name, load_pin)
                if key not in wanted:
                    continue
                rise = sdf_value(wire.group(3), pick)
                fall = sdf_value(wire.group(4), pick)
                wanted[key] = (rise, fall)
                driver = driver_pin if driver_name is None else f"{cell_names[driver_name]}.{driver_pin}"
                load = load_pin if load_name is None else f"{cell_names.get(load_name, load_name)}.{load_pin}"
                out.append(f"    (INTERCONNECT {driver} {load} ({rise:.3f}) ({fall:.3f}))")
                counts["interconnect"] += 1
                wires[key] = (rise, fall)
            out += ["   )", "  )"]
            kept.append("\n".join(out))
            continue
        if instance not in cells:
            continue
        seen_cells.add(instance)
        cell_type = match.group(1)
        if cell_type != instances[instance][0]:
            raise ValueError(f"{instance} is a {instances[instance][0]} in the netlist and a {cell_type} in the SDF")

        # Read the arcs, the unconditional ones first
        default = {}
        conditional = []
        lines = block.splitlines()
        index = 0
        while index < len(lines):
            line = lines[index]
            if "(TIMINGCHECK" in line:
                break
            arc = re.match(r"^\s*\(IOPATH (\S+) (\S+) (\([^)]*\))(?: (\([^)]*\)))?\)$", line)
            cond = re.match(r"^\s*\(COND (.*)$", line)
            if arc:
                rise = sdf_value(arc.group(3), pick)
                fall = sdf_value(arc.group(4), pick) if arc.group(4) else rise
                values = default.setdefault((arc.group(1), arc.group(2)), [None, None])
                if rise is not None:
                    values[0] = rise
                if fall is not None:
                    values[1] = fall
            elif cond:
                inner = re.match(r"^\s*\(IOPATH (\S+) (\S+) (\([^)]*\))(?: (\([^)]*\)))?\)\)$", lines[index + 1])
                if inner is None:
                    raise ValueError(f"unparsed COND of {instance}: {lines[index + 1].strip()}")
                rise = sdf_value(inner.group(3), pick)
                fall = sdf_value(inner.group(4), pick) if inner.group(4) else rise
                conditional.append((cond.group(1).strip(), (inner.group(1), inner.group(2)), rise, fall))
                index += 1
            elif re.match(r"^\s*(\(DELAY|\(ABSOLUTE|\)|\))\s*$", line) or line.strip() in ("", ")"):
                pass
            elif index > 1:
                raise ValueError(f"unparsed SDF line of {instance}: {line.strip()}")
            index += 1

        # Take the arc whose condition holds with the held pins, because the
        # simulator applies only unconditional entries
        for condition, ports, rise, fall in conditional:
            if ports not in default:
                raise ValueError(f"{instance} has only conditional arcs from {ports[0]} to {ports[1]}")
            if evaluate_condition(condition, held[instance]):
                if rise is not None:
                    default[ports][0] = rise
                if fall is not None:
                    default[ports][1] = fall
                counts["cond_resolved"] += 1
            else:
                counts["cond_dropped"] += 1
        out = [f'  (CELLTYPE "{cell_type}")', f"  (INSTANCE {cell_names[instance]})", "  (DELAY", "   (ABSOLUTE"]
        for (start, end), (rise, fall) in default.items():
            if rise is None or fall is None:
                raise ValueError(f"{instance} has no {'rise' if rise is None else 'fall'} delay from {start} to {end}")
            out.append(f"    (IOPATH {start} {end} ({rise:.3f}) ({fall:.3f}))")
            counts["iopath"] += 1
            arcs[(instance, start, end)] = (rise, fall)
        out += ["   )", "  )"]
        kept.append("\n".join(out))
        counts["cells"] += 1

    missing_cells = sorted(name for name in cells - seen_cells if not instances[name][0].startswith("TIE"))
    if missing_cells:
        raise ValueError(f"{len(missing_cells)} cells of the cut have no SDF entry, {missing_cells[0]} first")
    missing_wires = [key for key, value in wanted.items() if value is None]
    if missing_wires:
        raise ValueError(f"{len(missing_wires)} wires of the cut have no INTERCONNECT, {missing_wires[0]} first")
    header = re.sub(r'\(DESIGN "[^"]*"\)', '(DESIGN "weaver_cal_clock_path")', header)
    header = re.sub(r"\((VOLTAGE|TEMPERATURE) ([\d.]*:[\d.]*:[\d.]*)\)",
                    lambda item: f"({item.group(1)} {sdf_value(item.group(2), pick):.3f})", header)
    Path(target).write_text(header + "\n" + "\n".join(f" (CELL\n{block}\n )" for block in kept) + "\n)\n")
    return counts, arcs, wires


def expected_arrivals(instances, cone, models, arcs, wires):
    """Delay from a clock port to each probe along the one combinational path, rise and fall."""
    cells, drivers = cone.cells, cone.drivers
    expected = {}
    for probe, net in cone.probe_nets.items():
        for port in ("clk_wb", "clk_nr"):
            paths = []

            def walk(net, load, total, inverted):
                # Walk back from a net to the port, through cells with a clock arc
                if net == port:
                    rise_fall = wires[(None, port) + load] if load else (0.0, 0.0)
                    paths.append((total, rise_fall, inverted))
                    return
                if net not in drivers or drivers[net][0] not in cells:
                    return
                name, pin = drivers[net]
                cell_type = instances[name][0]
                if cell_type.startswith("TIE") or "CLK" in instances[name][1] and not cell_type.startswith("ICG"):
                    return
                wire = wires[(name, pin) + load] if load else (0.0, 0.0)
                for input_pin, nets in instances[name][1].items():
                    if models[base_cell(cell_type)][1].get(input_pin) != "input" or input_pin in ("ENA", "SE"):
                        continue
                    if (name, input_pin, pin) not in arcs:
                        continue
                    if INVERTING.match(cell_type):
                        sense = True
                    elif FOLLOWING.match(cell_type):
                        sense = False
                    else:
                        raise ValueError(f"{name} ({cell_type}) on a clock path is neither following nor inverting")
                    walk(nets[0], (name, input_pin), total + [(wire, arcs[(name, input_pin, pin)], sense)],
                         inverted ^ sense)

            if probe in OUTPUT_PORTS:
                start_load = (None, probe)
            elif probe != "mux_output":
                start_load = (probe.split("/")[0], "core_clk")
            else:
                start_load = None
            walk(net, None, [], False)
            if len(paths) != 1:
                raise ValueError(f"{len(paths)} paths from {port} to {probe}, expected one")
            total, port_wire, inverted = paths[0]
            if inverted:
                raise ValueError(f"the path from {port} to {probe} inverts the clock")

            # Add the delays from the port on, edge by edge
            result = []
            for rising in (True, False):
                edge = rising
                delay = port_wire[0] if edge else port_wire[1]
                for wire, arc, sense in reversed(total):
                    edge = edge ^ sense
                    delay += arc[0] if edge else arc[1]
                    delay += wire[0] if edge else wire[1]
                if start_load:
                    last = wires[(drivers[net][0], drivers[net][1]) + start_load]
                    delay += last[0] if rising else last[1]
                result.append(delay)
            expected[(probe, port)] = tuple(result)
    return expected


def fingerprint(files, extra):
    digest = hashlib.sha256(extra.encode())
    for path in files:
        digest.update(Path(path).read_bytes())
    return digest.hexdigest()


def run_logged(command, log_path, timeout, environment=None, on_line=None):
    """Run a tool, keep its output, and stop it after the time-out."""
    start = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   env=environment)
        watchdog = threading.Timer(timeout, process.kill)
        watchdog.start()
        lines = []
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if on_line:
                on_line(line.rstrip("\n"))
        process.wait()
        watchdog.cancel()
    seconds = time.time() - start
    timed_out = seconds >= timeout
    return process.returncode, lines, seconds, timed_out


# Lines of the simulator and the testbench
COMPILE_LINES = [
    re.compile(r"^\S+:\d+: warning: Timing checks are not supported\.( Delayed reference and data signals become "
               r"copies of the original reference and data signals\.)?$"),
    re.compile(r"^\S+:\d+: sorry: ifnone with an edge-sensitive path is not supported\.$"),
]
SDF_INFO = re.compile(r"^SDF INFO: (Loading \S+ from \S+|\S+:\d+: (Version|Design|Divider|Timescale|Vendor|Program|"
                      r"Program Version|Voltage|Process|Temperature): .*)$")
SDF_WIRE = re.compile(r"^SDF INFO: \S+:\d+: INTERCONNECT with port1 = \S+ index = 0, port2 = \S+ index = 0$")
SDF_CREATED = re.compile(r"^SDF INFO: \S+:\d+: Created a vpiInterModPath$")
SDF_PUT = re.compile(r"^SDF INFO: \S+:\d+: Putting delay: [\d.]+ for index [01]$")
FINISH = re.compile(r"^\S+:\d+: \$finish called at \d+ \(1fs\)$")
NOTE = re.compile(r"^\s*[\d.]+ ns  (?P<text>.*)$")
PULSES = re.compile(r"^PULSES (?P<probe>\S+) (?P<count>\d+) steady high (?P<steady_high>[\d.e+]+) low "
                    r"(?P<steady_low>[\d.e+]+) switching high (?P<switch_high>[\d.e+]+) low (?P<switch_low>[\d.e+]+)$")
ARRIVAL = re.compile(r"^ARRIVAL (?P<probe>\S+) (?P<clock>\w+) rise (?P<rise_min>-?[\d.e+]+) (?P<rise_max>-?[\d.e+]+) "
                     r"fall (?P<fall_min>-?[\d.e+]+) (?P<fall_max>-?[\d.e+]+)$")
PHASES = re.compile(r"^PHASES (?P<direction>\w+) against (?P<clock>\w+) (?P<covered>\d+) of (?P<bins>\d+) bins$")
SETTLED = re.compile(r"^SETTLED (?P<direction>\w+) within (?P<time>[\d.]+) ns$")
PROGRESS = re.compile(r"^(clk_wb [\d.]+ ps, clk_nr [\d.]+ ps, pulse minimum [\d.]+ ps, \d+ switches, seed \d+"
                      r"|core_clk runs from clk_wb at every probe|SWITCHES \d+ of \d+ done, \d+ short pulses so far)$")
NO_PULSE = 1.0e8


def simulate(corner, arguments, work, netlist, models_file, sdf, wire_count, expected):
    """Compile and run the testbench on one corner's SDF, and judge every line."""
    label = CORNERS[corner]
    build = work / f"{corner}.vvp"
    defines = [f"-DMIN_PULSE_PS={arguments.min_pulse_ps:.3f}", f"-DSWITCHES={arguments.switches}",
               f"-DSEED={arguments.seed}", f'-DSDF_FILE="{sdf}"']
    command = ["iverilog", "-g2012", "-gspecify", "-ginterconnect", "-o", str(build), "-s", "mode_switch_delays_tb",
               *defines, str(TESTBENCH), str(netlist), str(models_file)]
    code, lines, seconds, timed_out = run_logged(command, work / f"{corner}_compile.log", arguments.timeout)
    problems = []
    if code != 0 or timed_out:
        return [f"{label}: iverilog ended with exit code {code}" + (" after the time-out" if timed_out else "")] + \
               [f"{label}: {line}" for line in lines[:10]], None
    sorry = 0
    for line in lines:
        if COMPILE_LINES[1].match(line):
            sorry += 1
        elif not COMPILE_LINES[0].match(line):
            problems.append(f"{label}: unparsed compile line: {line}")
    print(f"  {label}: compiled in {seconds:.1f} s ({sorry} edge paths with ifnone dropped by iverilog)")

    results = {"pulses": {}, "arrival": {}, "phases": {}, "settled": {}, "verdict": None, "failures": []}
    counters = {"wires": 0, "created": 0, "put": 0}

    def on_line(line):
        note = NOTE.match(line)
        text = note.group("text") if note else line
        if SDF_INFO.match(line):
            return
        if SDF_WIRE.match(line):
            counters["wires"] += 1
        elif SDF_CREATED.match(line):
            counters["created"] += 1
        elif SDF_PUT.match(line):
            counters["put"] += 1
        elif line == "BENCH PASS" or line.startswith("BENCH FAIL"):
            results["verdict"] = line
            print(f"  {label}: {line}")
        elif note and text.startswith("BENCH FAIL"):
            results["failures"].append(line.strip())
            print(f"  {label}: {line.strip()}")
        elif FINISH.match(line):
            pass
        elif note and (match := PULSES.match(text)):
            results["pulses"][match.group("probe")] = match
        elif note and (match := ARRIVAL.match(text)):
            results["arrival"][(match.group("probe"), match.group("clock"))] = match
        elif note and (match := PHASES.match(text)):
            results["phases"][(match.group("direction"), match.group("clock"))] = (int(match.group("covered")),
                                                                                 int(match.group("bins")))
        elif note and (match := SETTLED.match(text)):
            results["settled"][match.group("direction")] = float(match.group("time"))
        elif note and PROGRESS.match(text):
            print(f"  {label}: {line.strip()}")
        else:
            problems.append(f"{label}: unparsed line: {line}")

    command = ["stdbuf", "-oL", "vvp", "-n", str(build), "-sdf-verbose"]
    code, lines, seconds, timed_out = run_logged(command, work / f"{corner}_simulation.log", arguments.timeout,
                                                 on_line=on_line)
    print(f"  {label}: simulated in {seconds:.1f} s")
    results["seconds"] = seconds

    # Judge the run
    if code != 0 or timed_out:
        problems.append(f"{label}: vvp ended with exit code {code}" + (" after the time-out" if timed_out else ""))
    if results["verdict"] is None:
        problems.append(f"{label}: the testbench did not finish")
    elif results["verdict"] != "BENCH PASS":
        problems.append(f"{label}: the testbench ended with {results['verdict']}")
    if results["failures"]:
        problems.append(f"{label}: {len(results['failures'])} testbench failures, printed above")
    if not (counters["wires"] == counters["created"] == wire_count and counters["put"] == 2 * wire_count):
        problems.append(f"{label}: iverilog annotated {counters['created']} INTERCONNECT entries "
                        f"({counters['put']} delays) of {wire_count} in the SDF")
    results["annotated_wires"] = counters["created"]
    for probe in PROBES:
        if probe not in results["pulses"]:
            problems.append(f"{label}: no pulse report for {probe}")
            continue
        match = results["pulses"][probe]
        widths = [float(match.group(key)) for key in ("steady_high", "steady_low", "switch_high", "switch_low")]
        if int(match.group("count")) == 0 or max(widths) >= NO_PULSE:
            problems.append(f"{label}: {probe} shows no pulses in steady state or in a switch")
        elif min(widths) < arguments.min_pulse_ps:
            problems.append(f"{label}: {probe} has a pulse of {min(widths):.3f} ps")
        for port in ("clk_wb", "clk_nr"):
            arrival = results["arrival"].get((probe, port))
            if arrival is None:
                problems.append(f"{label}: no arrival at {probe} from {port}")
                continue
            rise, fall = expected[(probe, port)]
            measured = [float(arrival.group(key)) for key in ("rise_min", "rise_max", "fall_min", "fall_max")]
            if max(abs(value - rise) for value in measured[:2]) > 0.005 or \
                    max(abs(value - fall) for value in measured[2:]) > 0.005:
                problems.append(f"{label}: {probe} is reached {measured[0]:.3f} to {measured[1]:.3f} ps (rise) and "
                                f"{measured[2]:.3f} to {measured[3]:.3f} ps (fall) after {port}, the SDF gives "
                                f"{rise:.3f} and {fall:.3f} ps")
    for direction in ("wb_to_nr", "nr_to_wb"):
        for clock in ("clk_wb", "clk_nr"):
            covered, bins = results["phases"].get((direction, clock), (0, 1))
            if covered != bins:
                problems.append(f"{label}: the select changed in {covered} of {bins} phase bins of {clock} ({direction})")
    return problems, results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--min-pulse-ps", type=float, default=470.0)
    parser.add_argument("--switches", type=int, default=400)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600, help="seconds of wall time for each tool run")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--add-delay", action="append", default=[], metavar="INSTANCE/PIN=PS",
                        help="add a delay to the wire into one pin of the cut, to see the check fail")
    arguments = parser.parse_args()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    start = time.time()

    # Check the tools and inputs
    for tool in ["sta", "iverilog", "vvp", "stdbuf"]:
        if shutil.which(tool) is None:
            return stop(f"{tool} is not installed")
    for name, path in [("top netlist", arguments.top_netlist), ("top SPEF", arguments.top_spef),
                       ("testbench", TESTBENCH), ("SDF script", ROOT / "scripts/mode_switch_sdf.tcl")]:
        if not Path(path).is_file():
            return stop(f"the {name} {path} is missing")
    for corner in CORNERS:
        if not os.environ.get(f"{corner.upper()}_LIB_FILES"):
            return stop(f"{corner.upper()}_LIB_FILES is not set, source the top's objects/vars.sh first")
    print(f"Mode switch with routed delays on {arguments.top_netlist} and {arguments.top_spef}")

    # Write the SDF of each corner from the whole routed top
    unannotated = {}
    for corner, label in CORNERS.items():
        sdf = work / f"weaver_cal_{corner}.sdf"
        listing = work / f"unannotated_{corner}.txt"
        stamp = work / f"weaver_cal_{corner}.sha256"
        libraries = os.environ[f"{corner.upper()}_LIB_FILES"].split()
        missing = [lib for lib in libraries if not Path(lib).is_file()]
        if missing:
            return stop(f"{missing[0]} of {corner.upper()}_LIB_FILES is missing")
        digest = fingerprint([arguments.top_netlist, arguments.top_spef, ROOT / "scripts/mode_switch_sdf.tcl"],
                             " ".join(libraries))
        if sdf.is_file() and listing.is_file() and stamp.is_file() and stamp.read_text() == digest:
            print(f"  {label}: reusing {sdf}, its inputs are unchanged")
        else:
            stamp.unlink(missing_ok=True)
            print(f"  {label}: writing {sdf} with OpenSTA")
            environment = dict(os.environ, CORNER=corner, TOP_NETLIST=str(arguments.top_netlist),
                               TOP_SPEF=str(arguments.top_spef), SDF_FILE=str(sdf), UNANNOTATED_FILE=str(listing))
            code, lines, seconds, timed_out = run_logged(
                ["sta", "-no_init", "-threads", str(arguments.threads), "-exit", str(ROOT / "scripts/mode_switch_sdf.tcl")],
                work / f"sdf_{corner}.log", arguments.timeout, environment)
            if code != 0 or timed_out or not any(line.startswith("Wrote ") for line in lines):
                for line in [line for line in lines if "Error" in line or line.startswith("FAIL")][:10]:
                    print(f"  {line}")
                return stop(f"OpenSTA did not write the {label} SDF, see {work / f'sdf_{corner}.log'}")
            print(f"  {label}: written in {seconds:.0f} s")
            stamp.write_text(digest)
        unannotated[corner] = {line.strip() for line in listing.read_text().splitlines()[1:]}

    # Cut the clock path out of the routed top
    models, primitives = read_cell_models()
    try:
        instances, assigns, ports = read_netlist(arguments.top_netlist)
        cone = trace_cone(instances, assigns, ports, models)
    except ValueError as error:
        return stop(f"cutting the clock path: {error}")
    cells, used_ports, select, drivers = cone.cells, cone.ports, cone.select, cone.drivers
    unknown = sorted({base_cell(instances[name][0]) for name in cells} - set(models))
    if unknown:
        return stop(f"no kit model for {', '.join(unknown)}")
    netlist = work / "clock_path.v"
    cell_names = write_cut_netlist(netlist, instances, cone)
    models_file = work / "clock_path_cells.v"
    write_cell_models(models_file, instances, cells, models, primitives)
    types = {}
    for name in cells:
        types[instances[name][0]] = types.get(instances[name][0], 0) + 1
    print(f"Cut {len(cells)} cells of {len(instances)} from the routed top into {netlist}")
    print(f"  ports {', '.join(sorted(used_ports))}, the select cut at {select[0]}/{select[1]}")
    print(f"  cells " + ", ".join(f"{count} {cell_type}" for cell_type, count in sorted(types.items())))

    # Check the parasitics of every wire in the cut
    for corner, label in CORNERS.items():
        bare = sorted(f"{name}/{pin}" for net, (name, pin) in drivers.items()
                      if name in cells and f"{name}/{pin}" in unannotated[corner])
        bare += sorted(port for port in used_ports if port in unannotated[corner])
        if bare:
            return stop(f"{label}: {len(bare)} drivers in the cut have no parasitics, {bare[0]} first")

    # Keep the cut's delays and simulate each corner
    problems = []
    table = {}
    for corner, label in CORNERS.items():
        sdf = work / f"clock_path_{corner}.sdf"
        try:
            counts, arcs, wires = filter_sdf(work / f"weaver_cal_{corner}.sdf", sdf, corner, instances, cone,
                                             cell_names)
            expected = expected_arrivals(instances, cone, models, arcs, wires)
        except ValueError as error:
            return stop(f"{label}: reading the SDF: {error}")
        for change in arguments.add_delay:
            match = re.match(r"^(.+)/(\w+)=([\d.]+)$", change)
            if match is None or match.group(1) not in cell_names:
                return stop(f"--add-delay {change} names no pin of the cut")
            pin = f"{cell_names[match.group(1)]}.{match.group(2)} "
            text = sdf.read_text()
            lines = [line for line in text.splitlines() if "(INTERCONNECT " in line and f" {pin}" in line]
            if len(lines) != 1:
                return stop(f"--add-delay {change} matches {len(lines)} wires")
            values = re.findall(r"\(([\d.]+)\)", lines[0])
            edited = re.sub(r"\([\d.]+\) \([\d.]+\)\)$", "({:.3f}) ({:.3f}))".format(
                *[float(value) + float(match.group(3)) for value in values]), lines[0])
            sdf.write_text(text.replace(lines[0], edited))
            print(f"  {label}: wire into {change.split('=')[0]} delayed by {match.group(3)} ps more, as asked")
        print(f"  {label}: {counts['cells']} cells with {counts['iopath']} IOPATH entries, {counts['interconnect']} "
              f"INTERCONNECT entries, {counts['cond_resolved']} conditional arcs taken for the held pins, "
              f"{counts['cond_dropped']} dropped")
        corner_problems, results = simulate(corner, arguments, work, netlist, models_file, sdf,
                                            counts["interconnect"], expected)
        problems += corner_problems
        table[corner] = (counts, results, expected)

    # Report
    print(f"Pulse widths with routed delays, limit {arguments.min_pulse_ps:.3f} ps")
    print(f"  {'probe':<22}{'corner':>7}{'pulses':>8}{'steady high':>13}{'steady low':>12}"
          f"{'switch high':>13}{'switch low':>12}  result")
    for probe in PROBES:
        for corner, label in CORNERS.items():
            results = table[corner][1]
            match = results["pulses"].get(probe) if results else None
            if match is None:
                print(f"  {probe:<22}{label:>7}  no report  FAIL")
                continue
            widths = [float(match.group(key)) for key in ("steady_high", "steady_low", "switch_high", "switch_low")]
            shown = [f"{width:.3f}" if width < NO_PULSE else "none" for width in widths]
            result = "PASS" if max(widths) < NO_PULSE and min(widths) >= arguments.min_pulse_ps else "FAIL"
            print(f"  {probe:<22}{label:>7}{int(match.group('count')):>8}{shown[0]:>13}{shown[1]:>12}"
                  f"{shown[2]:>13}{shown[3]:>12}  {result}")
    print("Arrival after the port edge, measured in steady state against the SDF sum (rise / fall, ps)")
    for probe in PROBES:
        for corner, label in CORNERS.items():
            counts, results, expected = table[corner]
            row = []
            for port in ("clk_wb", "clk_nr"):
                arrival = results["arrival"].get((probe, port)) if results else None
                rise, fall = expected[(probe, port)]
                if arrival:
                    row.append(f"{port} {float(arrival.group('rise_min')):.3f} / {float(arrival.group('fall_min')):.3f}"
                               f" (SDF {rise:.3f} / {fall:.3f})")
            print(f"  {probe:<22}{label:>4}  " + "  ".join(row))
    for corner, label in CORNERS.items():
        results = table[corner][1]
        if results:
            bins = min((covered for covered, _ in results["phases"].values()), default=0)
            print(f"  {label}: iverilog created {results['annotated_wires']} interconnect delays, "
                  f"select changes in at least {bins} of 8 phase bins of each clock in each direction, "
                  f"longest switch {max(results['settled'].values(), default=0.0):.3f} ns to settle, "
                  f"simulation {results['seconds']:.1f} s")
    print(f"Total {time.time() - start:.0f} s")
    if problems:
        for problem in problems[:30]:
            print(f"FAIL: {problem}")
        print("Mode switch with routed delays: FAIL")
        return 1
    print("Mode switch with routed delays: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
