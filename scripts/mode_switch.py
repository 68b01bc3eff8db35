#!/usr/bin/env python3
# Mode switch simulation

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import threading
import time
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
PROBES = ["mux_output", "u_channel0/core_clk", "core_clk_north", "core_clk_west"]
CHECKPOINTS = ["before_wb_to_nr", "after_wb_to_nr", "after_nr_to_wb"]
MUX_CELL = "\\u_clock_mux.u_test_mux.u_cell"

DELAY_MODEL = (
    "Delays: none. Every cell and wire switches in zero time and every flop takes its input at the\n"
    "clock edge, so each pulse after the mux is exactly as wide as the PLL clock phase it came from.\n"
    "Pulse widths after the mux are not checked against real delays."
)

# State elements that stand in for the kit's primitives. A flop takes
# events only from its clock, set and reset, like an RTL register.
STATE_MODELS = """
module cell_dff (output reg q, input clk, input d);
  always @(posedge clk) q <= d;
endmodule

module cell_dff_sr (output reg q, input clk, input d, input s, input r);
  always @(posedge clk or posedge s or posedge r)
    if (r) q <= 1'b0;
    else if (s) q <= 1'b1;
    else q <= d;
endmodule

module cell_latch (output reg q, input enable, input d);
  always @* if (enable) q = d;
endmodule
"""

# Lines of the simulator itself
TOOL_LINES = [
    re.compile(r"^- \S+: Verilog \$finish$"),
    re.compile(r"^- S i m u l a t i o n   R e p o r t: Verilator "),
    re.compile(r"^- Verilator: \$finish at \S+; walltime [\d.]+ s; speed "),
    re.compile(r"^- Verilator: cpu [\d.]+ s on \d+ threads?; allocated "),
]

# Lines of the testbench
NOTE = re.compile(r"^\s*(?P<time>[\d.]+) ns  (?P<text>.*)$")
PULSES = re.compile(r"^PULSES (?P<probe>\S+) (?P<count>\d+) shortest high (?P<high>[\d.]+) ps low (?P<low>[\d.]+) ps$")
TAPS = re.compile(r"^TAPS (?P<when>\w+) channel (?P<channel>\d)(?P<values>( [0-9a-f]{4})+)$")
TOTALS = re.compile(r"^TOTALS (?P<when>\w+) channel (?P<channel>\d) q(?P<quantity>\d)(?P<values>( -?\d+)+)$")
INTACT = re.compile(r"^INTACT (?P<when>\w+) taps (?P<taps>\d+) of (?P<all_taps>\d+) "
                    r"totals (?P<totals>\d+) of (?P<all_totals>\d+)$")
PROGRESS = re.compile(
    r"^(RTL run|netlist run|clk_wb [\d.]+ ns, clk_nr [\d.]+ ns, pulse minimum [\d.]+ ps|core_clk runs from clk_wb"
    r"|FLOW \w+ channel \d \d+ of \d+ cycles valid|channel \d window held, stamp \d+, marked bad \d"
    r"|WINDOW_COUNT \d+ committed, \d+ discarded|SWITCH \w+ under traffic, channel \d capturing"
    r"|SWITCHED \w+, CLK_STATUS shows the new gate open [\d.]+ ns after the write"
    r"|STATUS 0x[0-9a-f]+ after the switch, FIFO flags are expected here"
    r"|channel \d window across the switch is held and marked bad)$")


def simulation_models(path):
    """The kit's cell models in every threshold flavor, with their timing
    checks dropped and their primitives replaced by plain state elements."""
    home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    parts = [STATE_MODELS]
    for file_name in CELL_FILES:
        text = (home / file_name).read_text()

        # Drop the primitive tables and every timing section
        text = re.sub(r"`ifdef _udp_def_\w+.*?`endif", "", text, flags=re.S)
        text = re.sub(r"\n\s*// Timing\n.*?(?=\nendmodule)", "\n", text, flags=re.S)
        text = re.sub(r"\n\s*reg notifier;", "", text)

        # Take the pins themselves where the timing checks delayed them
        text = re.sub(r"\n\s*wire delayed_[A-Za-z0-9]+(, delayed_[A-Za-z0-9]+)*;", "", text)
        text = re.sub(r"\bdelayed_(\w+)", r"\1", text)

        # Name a state element for each primitive instance
        text = re.sub(r"\n\s*altos_dff(_sr)?_err \([^;]*\);", "", text)
        text = re.sub(r"\n\s*wire xcr_0;", "", text)
        text = re.sub(r", xcr_0;", ";", text)
        text = re.sub(r"\baltos_dff \((\w+), notifier, (\w+), (\w+), xcr_0\);",
                      r"cell_dff u_state (\1, \2, \3);", text)
        text = re.sub(r"\baltos_dff_sr_0 \((\w+), notifier, (\w+), (\w+), (\w+), (\w+), xcr_0\);",
                      r"cell_dff_sr u_state (\1, \2, \3, \4, \5);", text)
        text = re.sub(r"\baltos_latch \((\w+), notifier, (\w+), (\w+)\);",
                      r"cell_latch u_state (\1, \2, \3);", text)
        if re.search(r"\baltos_\w+|\bnotifier\b|\bxcr_0\b", text):
            raise ValueError(f"{file_name}: a primitive is left after the rewrite")
        for flavor in THRESHOLD_FLAVORS:
            parts.append(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavor}"))
    path.write_text("\n".join(parts))


def netlist_probes(top_netlist):
    """Probe lines for the mux cell's output and the net on u_channel0's core_clk pin."""
    text = Path(top_netlist).read_text()
    cell = re.search(re.escape(MUX_CELL) + r"\s+\((?P<pins>.*?)\);", text, flags=re.S)
    if cell is None or ".Y(" not in cell.group("pins"):
        return None, f"no {MUX_CELL[1:]} with a Y pin in {top_netlist}"
    channel = re.search(r"\bcal_channel\s+u_channel0\s+\((?P<pins>.*?)\);", text, flags=re.S)
    if channel is None:
        return None, f"no cal_channel u_channel0 in {top_netlist}"
    pin = re.search(r"\.core_clk\((?P<net>\\\S+ |[A-Za-z_][\w$]*(\[\d+\])?)\s*\)", channel.group("pins"))
    if pin is None:
        return None, f"u_channel0 has no net on core_clk in {top_netlist}"
    lines = [f"wire mux_clock = dut.{MUX_CELL} .Y;",
             f"wire channel_clock = dut.{pin.group('net').rstrip()} ;"]
    return lines, None


def fingerprint(command, files):
    digest = hashlib.sha256(" ".join(command).encode())
    for path in files:
        digest.update(Path(path).read_bytes())
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", action="store_true", help="simulate the RTL of design.json")
    parser.add_argument("--top-netlist")
    parser.add_argument("--partition-netlist")
    parser.add_argument("--work", required=True)
    parser.add_argument("--min-pulse-ps", type=float, default=470.0)
    parser.add_argument("--seed", type=int, default=1, help="seed of the random start state")
    parser.add_argument("--timeout", type=int, default=300, help="seconds of wall time for the simulation")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    level = "RTL" if arguments.rtl else "netlist"

    def stop(reason):
        print(f"FAIL: {reason}")
        print(f"Mode switch {level}: FAIL")
        return 1

    # Check the tools and inputs
    for tool in ["verilator", "make", "c++", "stdbuf"]:
        if shutil.which(tool) is None:
            return stop(f"{tool} is not installed")
    testbench = [ROOT / "tb/fakeram_256x64.sv", ROOT / "tb/clock_pulse_monitor.sv", ROOT / "tests/mode_switch_tb.sv"]
    if arguments.rtl:
        design = json.loads((ROOT / "design.json").read_text())
        sources = [ROOT / name for name in design["files"]]
        print("Mode switch on the RTL of design.json")
    else:
        sources = [ROOT / "rtl/weaver_pkg.sv"]
        for name, path in [("top netlist", arguments.top_netlist), ("partition netlist", arguments.partition_netlist)]:
            if not path or not Path(path).is_file():
                return stop(f"the {name} {path or '(none given)'} is missing")
            sources.append(Path(path).resolve())
        print(f"Mode switch on {arguments.top_netlist} with {arguments.partition_netlist} in every partition")
    for path in sources + testbench:
        if not path.is_file():
            return stop(f"{path} is missing")

    # Write the cell models, and the probes and build settings of a netlist
    models = work / "cells.v"
    simulation_models(models)
    print(f"Cell models from {os.environ.get('FLOW_HOME', '/opt/orfs/flow')}/platforms/asap7/verilog/stdcell")
    options = [f"-DMIN_PULSE_PS={arguments.min_pulse_ps:.3f}"]
    generated = [models]
    if not arguments.rtl:
        probes, problem = netlist_probes(arguments.top_netlist)
        if probes is None:
            return stop(problem)
        (work / "mode_switch_probes.svh").write_text("\n".join(probes) + "\n")
        print(f"Mux output probed at {probes[0].split(' = ')[1].rstrip(';')}, "
              f"u_channel0/core_clk at {probes[1].split(' = ')[1].rstrip(' ;')}")

        # Build the partition once for its four instances
        settings = work / "partition.vlt"
        settings.write_text('`verilator_config\nhier_block -module "cal_channel"\n')
        options += ["-DNETLIST", "--hierarchical", f"-I{work}", str(settings)]
        generated += [settings, work / "mode_switch_probes.svh"]

    # Build, unless the same inputs were built before
    build = work / "obj"
    command = ["verilator", "--binary", "--timing", "-j", str(arguments.threads), "--timescale", "1ns/1fs",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--top-module", "mode_switch_tb",
               "-Mdir", str(build), *options, str(models), *map(str, sources), *map(str, testbench)]
    stamp = work / "build.sha256"
    digest = fingerprint(command, generated + sources + testbench)
    binary = build / "Vmode_switch_tb"
    if binary.is_file() and stamp.is_file() and stamp.read_text() == digest:
        print(f"Reusing the build in {build}, its inputs are unchanged")
    else:
        print(f"Building with Verilator on {arguments.threads} threads")
        stamp.unlink(missing_ok=True)
        shutil.rmtree(build, ignore_errors=True)
        start = time.time()
        with open(work / "build.log", "w") as log:
            built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
        if built.returncode != 0 or not binary.is_file():
            errors = [line for line in (work / "build.log").read_text().splitlines() if "%Error" in line]
            print("\n".join(errors[:20]))
            return stop(f"the build stopped, see {work / 'build.log'}")
        stamp.write_text(digest)
        print(f"Built in {time.time() - start:.0f} s")

    # Simulate and read every line
    print(DELAY_MODEL)
    print(f"Simulating, from a random start state (seed {arguments.seed})")
    pulses = {}
    taps = {}
    totals = {}
    intact = {}
    failures = []
    unparsed = []
    verdict = None
    start = time.time()
    with open(work / "simulation.log", "w") as log:
        # Flush each line, so that the progress shows while the run goes on
        command = ["stdbuf", "-oL", str(binary), "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}"]
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        watchdog = threading.Timer(arguments.timeout, process.kill)
        watchdog.start()
        for line in process.stdout:
            log.write(line)
            line = line.rstrip("\n")
            note = NOTE.match(line)
            text = note.group("text") if note else line
            if line == "BENCH PASS":
                verdict = line
            elif text.startswith("BENCH FAIL"):
                if note is None:
                    verdict = line
                else:
                    failures.append(line.strip())
                print(f"  {line.strip()}")
            elif any(pattern.match(line) for pattern in TOOL_LINES):
                pass
            elif note is None:
                unparsed.append(line)
            elif match := PULSES.match(text):
                pulses[match.group("probe")] = (int(match.group("count")), float(match.group("high")),
                                                float(match.group("low")))
            elif match := TAPS.match(text):
                taps.setdefault(match.group("when"), {})[int(match.group("channel"))] = match.group("values").split()
                print(f"  {line.strip()}")
            elif match := TOTALS.match(text):
                channel = totals.setdefault(match.group("when"), {}).setdefault(int(match.group("channel")), {})
                channel[int(match.group("quantity"))] = [int(value) for value in match.group("values").split()]
                print(f"  {line.strip()}")
            elif match := INTACT.match(text):
                intact[match.group("when")] = tuple(int(match.group(key))
                                                    for key in ["taps", "all_taps", "totals", "all_totals"])
                print(f"  {line.strip()}")
            elif PROGRESS.match(text):
                print(f"  {line.strip()}")
            else:
                unparsed.append(line)
        process.wait()
        watchdog.cancel()
    seconds = time.time() - start
    print(f"Simulation ended after {seconds:.1f} s with exit code {process.returncode}")

    # Judge
    problems = []
    if process.returncode != 0:
        problems.append(f"the simulation ended with exit code {process.returncode}"
                        + (f" (stopped after {arguments.timeout} s)" if seconds >= arguments.timeout else ""))
    if verdict is None:
        problems.append(f"the testbench did not finish, see {work / 'simulation.log'}")
    elif verdict != "BENCH PASS":
        problems.append(f"the testbench ended with {verdict}")
    if failures:
        problems.append(f"{len(failures)} testbench failures, printed above")
    for line in unparsed:
        problems.append(f"unparsed line: {line}")
    for probe in PROBES:
        if probe not in pulses:
            problems.append(f"no pulse report for {probe}")
    for when in CHECKPOINTS:
        if len(taps.get(when, {})) != 4:
            problems.append(f"taps {when} were not reported for all four channels")
        if not totals.get(when):
            problems.append(f"totals {when} were not reported")
        if when != CHECKPOINTS[0]:
            if when not in intact:
                problems.append(f"no comparison {when}")
            elif intact[when][0] != intact[when][1] or intact[when][2] != intact[when][3]:
                problems.append(f"taps or totals changed {when}")
            if taps.get(when) != taps.get(CHECKPOINTS[0]) or totals.get(when) != totals.get(CHECKPOINTS[0]):
                problems.append(f"the printed taps or totals {when} differ from those {CHECKPOINTS[0]}")

    # Report
    print(f"Pulse widths on the {level}, limit {arguments.min_pulse_ps:.3f} ps")
    print(f"  {'probe':<22}{'pulses':>8}{'shortest high':>16}{'shortest low':>15}  result")
    for probe in PROBES:
        if probe in pulses:
            count, high, low = pulses[probe]
            result = "PASS" if count > 0 and min(high, low) >= arguments.min_pulse_ps else "FAIL"
            if count == 0:
                problems.append(f"{probe} never toggled")
            elif result == "FAIL":
                problems.append(f"{probe} has a pulse of {min(high, low):.3f} ps")
            print(f"  {probe:<22}{count:>8}{high:>13.3f} ps{low:>12.3f} ps  {result}")
    print("Taps and totals read over APB, compared with those before_wb_to_nr")
    for when in CHECKPOINTS[1:]:
        if when in intact:
            same_taps, all_taps, same_totals, all_totals = intact[when]
            print(f"  {when:<16} taps {same_taps} of {all_taps} unchanged, totals {same_totals} of {all_totals} unchanged")
    print(DELAY_MODEL.splitlines()[-1])
    if problems:
        for problem in problems[:20]:
            print(f"FAIL: {problem}")
        print(f"Mode switch {level}: FAIL")
        return 1
    print(f"Mode switch {level}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
