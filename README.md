# Weaver-CAL

Weaver-CAL is the mismatch calibration engine of a four-channel wideband
receiver whose antennas are sampled at RF by four-way time-interleaved
converters. Each of the four `cal_channel` partitions moves its converter's
samples into the core clock through a Gray-pointer FIFO, removes offset and
gain per sub-ADC, corrects timing skew with a polyphase FIR whose taps differ
per sub-ADC, and sends four 14-bit samples per cycle to the down-converter.
The top, `weaver_cal`, captures 256-word windows of each channel into eight
256x64 SRAMs, compares them with the reference that the reference generator
rebuilds from decoded data, learns the FIR taps by sign-error LMS and keeps
the offset and gain sums from which firmware solves new corrections over
APB. It is built in ASAP7 at 1.0625 GHz (`clk_wb`) and 983.04 MHz (`clk_nr`).

![Routed top, run 71](runs/weaver_cal_route.png)

## Status

Run 71 (`runs/36_split_sizing.rst`) lays out main: run 68's routed top,
taken through the routed ECO at 1a4e46c, with run 68's partition. On
that one routed database `signoff run --record` gives

- `cal_channel`: SIGNOFF PASS, 27 checks, +15.9 ps of setup in `wb` at SS
  and +13.2 ps of hold at FF;
- `weaver_cal`: SIGNOFF PASS, 29 checks, +5.4 ps of setup in `wb` at SS
  and +3.5 ps of hold at FF.

`make check-flat` meets setup, hold and slew at SS and FF in `wb`, `nr`
and `shift`. Scan shift, the shift crossings and the reset simulation
pass, and `make handoff` wrote every view of both levels from run 71.
Main is not closed in full: two figures of the project's own checks miss
and stay in `signoff/pending`:
the shortest `core_clk` pulse with routed delays in a mode switch (462.06
ps at SS at the mux output, 466.99 ps at FF, against 470 ps, after three
attempts) and `core_clk` skew across the block at SS (105.5 ps against
100 ps).

Main's RTL mends four faults that tests written from the Interface and
the Specification found in release 1.1 (commit 06e2e52, run 56), which
also gave SIGNOFF PASS at both levels and carries those faults:

- `presetn` asserted during a core access no longer sends the idle APB bus
  to the core as a request.
- A window that holds a word on either side of a FIFO gap, after an
  overflow, an underflow or a clock switch, is marked bad and discarded.
- The FIFO restarts as from reset after an overflow and after every clock
  switch, so it runs with the margins of a start, and slow `dclk` phase
  wander raises no flag.
- `ref_tready` is low at every core edge at which the reference receiver is
  in reset.

Each has a bench run that failed before the mend and passes after it
(`presetn_core_access`, `gap_windows`, `switch_fifo_level`,
`ref_tready_reset`), run together as the twelfth sign-off run of both
levels (`runs/34_rtl_mends_layout.rst`). Release 1.1 also carries seven
slew misses at the partitions' first cells that its sign-off could not
see, because the partition's timing view then gave its input pins no slew
limit (`runs/32_partition_pin_slew.rst`).

The figures below come from run 71 (`runs/36_split_sizing.rst`,
`runs/signoff.csv`) unless the Run column names another source. `TAPS` is
3.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, `wb` | 941.176 ps at SS | partition +15.9 ps; top +5.4 ps (sign-off and flat) | run 71 |
| Clock, `nr` | 1017.253 ps at SS | partition +84.5 ps; top +75.5 ps (flat) | run 71 |
| Hold at FF | 0 ps | partition +13.2 ps; top +3.5 ps (sign-off and flat) | run 71 |
| Hold at SS | 0 ps | partition +36.8 ps; top +13.1 ps (flat) | run 71 |
| Slew at every pin | 320 ps | met at both levels (sign-off; flat at SS and FF) | run 71 |
| Throughput | at least 4.0 samples per cycle | 4.0000 | bench, workload run (sign-off of run 71) |
| Latency, FIFO read to output | at most 11 cycles, equal in all channels | 10 in every channel | bench, reset_passthrough run |
| `core_clk` pulses in a switch | at least 470 ps | 470.588 ps at zero delay on the RTL and on run 71's routed netlists; with the routed clock path's delays 462.06 ps at SS (mux output; 466.3 ps or more at the partition pins and forwarded clocks) and 466.99 ps at FF (miss after three attempts) | `make check-modeswitch` on run 71 (`runs/30_mode_switch_delays.rst`, `runs/31_clock_duty_cycle.rst`) |
| Partition utilization | 62% | 62.03% placed, 63.95% routed in run 42; 64.1% of the core by the sign-off's count in run 68 | runs 42 and 68 |
| Channels between partitions | at most 10 um | 7.938 um | `flow/weaver_cal/floorplan.tcl` |
| SLVT share | at most 25% | partition 0.00%; top 0.80% (376 of 47,094 cells of the final netlist, tap and filler cells left out) | runs 42 and 56 |
| `dclk` insertion and skew | at most 350 ps, 80 ps | 183.6 to 245.7 ps, 26.0 ps at SS | `make check-clocks` on run 71 |
| `core_clk` skew in a partition | 80 ps | 19.1 ps at SS | `make check-clocks` on run 71 |
| `core_clk` insertion from the block pin | 600 ps | 576.4 ps at SS, 362.5 ps at FF | `make check-clocks` on run 71 |
| `core_clk` skew across the block | 100 ps | 105.5 ps at SS (miss), 82.1 ps at FF | `make check-clocks` on run 71 |
| Static IR drop | 2.0% top, 1.0% partition | partition 0.16%; top 1.29% (sign-off) | run 71 |
| DRC, LVS, antennas | clean | clean at both levels (drc, lvs, routing; the kit has no antenna rules) | run 71 |
| Power on the workload | none set | 133.4 mW at TT, each partition 14.90 mW | run 71 (sign-off) |
| Top's own cells at synthesis | at most 64,050 | 39,151 | run 71 (sign-off) |

Open items (`signoff/pending` lists the first two with their figures):

- The clock's pulses with routed delays against the 470 ps limit of the
  mode switch: 462.06 ps at SS at the mux output and 466.99 ps at FF, after
  three attempts (`runs/31_clock_duty_cycle.rst`) and the routed ECO's
  pulse trim (`runs/35_pulse_trim_flat_hold.rst`).
- `core_clk` skew across the block at SS: 105.5 ps in runs 68 to 71,
  112.8 ps in runs 66 and 67, 120.0 ps in run 65.
- The partitions' timing views carry neither the 5% derate on the
  partition's own delays nor the edge at each pin, so the top's sign-off
  reads paths across the boundary better than flat timing does
  (`runs/29_partition_pin_ladder.rst`). The routed ECO lists hold for the
  top's capture pins flat across the partitions, and run 71's flat timing
  meets hold at FF by 3.5 ps.
- The routed ECO's trial routes stopped five times on DRT-1231 (flop pins
  of `u_totals` and `input_word` without an access point) before the
  sixth routed, in runs 70 and 71; eight are allowed.
- The routed ECO judges the copies of a split net with a lumped wire
  estimate and sizes the split's input driver to its fastest edge, because
  OpenROAD's per-net estimate stops the session
  (`runs/36_split_sizing.rst`).
- The `totals_saturation` run, which drives 512 windows until a total
  saturates, takes 35 to 45 seconds and runs only from `make bench`.
- Three mutants of the top survive the bench, above the bars (28 of 30
  and 19 of 20 caught): one that only the local `totals_saturation` run
  reaches, one that the reset's second cycle hides, and one that changes
  `ddc1_data` only while `ddc1_valid` is low (`runs/21_top_mutants.rst`).
- Two mutants of the partition survive the top's bench, above the bars
  (28 of 30 and 20 of 20 caught): one that changes `ddc_data` only while
  `ddc_valid` is low, and one in the coefficient bank's forwarding to an
  offset, which needs two requests in consecutive cycles that the top never
  makes (`runs/33_partition_mutants.rst`).
- The partition SDC's comment on its clock-to-clock crossing bound names
  the Gray pointers and the overflow toggle, and not the FIFO's restart
  levels, which the bound also covers (Specification, Clock-domain
  crossings).
- Weaknesses: the top's placement comes from a global placement that
  diverged and went back to a snapshot with 18% overflow (run 45 shows
  how far a converged one lands); the scan hops still account for most
  hold cells; the top's hold margin at FF is 3.5 ps.

A full build takes about 3 hours 40 minutes on this machine. In run 68
the partition took 40 minutes to its views, and the top 2 hours 47 minutes
from synthesis to GDS (48 minutes of detailed route and 93 of routed ECO
with four trial routes). In run 71 the routed ECO alone took 2 hours 43
minutes with six trial routes; the sign-off took 41 minutes for the
partition at 4 threads, beside the ECO, and 31 for the top at 8.

RTL freeze is declared at commit fc31a02. From there an RTL change needs
a reason from a report, a review finding or a failing test. The registered
stamp load of af78e5d rests on the setup miss of runs 38 and 40, the
inverting join and test mux of the clock mux (4b722d4) on the failing mode
switch with routed delays (`runs/30_mode_switch_delays.rst`,
`runs/31_clock_duty_cycle.rst`), and the mends of 055d363 and c91dbda on
the four failing bench runs above (`runs/34_rtl_mends_layout.rst`). The
outlines at freeze are 73.71 by 73.71 um (5,433.2 um2)
for the partition and 383.562 by 127.44 um (48,881.1 um2) for the top,
with cores 0.54 um inside the dies. Their derivation is in the
Specification (Floorplan, Outline at RTL freeze).

## Using the repository

You need the tools of the machine image: OpenROAD with OpenROAD-flow-scripts
in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, Python 3 and the `signoff` command, which is the project's
sign-off and the only source of a signed-off verdict.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff` with `--only lock,design,bench,mutants,coverage` at both levels,
takes the partition through global placement with the flow checks
(unconstrained endpoints, constraints that match nothing, macros,
supplies), runs `signoff --early` on both levels and checks the placed
design against the floorplan and scan plan. It uses 8 threads, and passed
in a clean clone with an empty HOME on fc31a02 in 29.5 minutes, on
f5a8ef6 in 30 minutes (`runs/11_ci_mutants.rst`), on cc061ed in
28 minutes, on c0b2cf9 in 27.5 minutes, on 289e8bd in 31 minutes
(while the top's detailed route ran beside it), on d480b63 in
32 minutes, on 039637e in 33.5 minutes (beside the top's global
route), on 350a540 in 28.5 minutes, on 207793e in 28 minutes, on
9263597 in 28.5 minutes, on 51552b4 in 27 minutes (beside the top's
detailed route), on c64655d in 28 minutes, on 9401cbb in 33.5
minutes (beside run 47's detailed route and run 44's sign-off) and on
81bed70 in 26 minutes (beside run 48's routed ECO), on 7c47112 in
14.5 minutes, on a newer machine, beside run 50's partition flow, and on
034e92f in 14.5 minutes, beside the top's `signoff run --release`, and
on 05b9cef in 14.5 minutes, on 06e2e52 in 16 minutes, beside the top's
flow of run 56, on 14e36a4 in 16.5 minutes, on f69d9db in 17.5 minutes,
on f6ed3db in 14 minutes, on 9ab887d in 13 minutes and on 524a3f0 in
13 minutes, beside run 66's sign-off, on b0070c3 in 15 minutes, on 0842f4e
in 22 minutes, beside the top's routed ECO of run 68 and the partition's
sign-off, on 8ac6f2b in 20 minutes, beside the routed ECO of a rerun, and on
1a4e46c in 20 minutes, beside run 71's routed ECO.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | all testbench runs with Verilator, including the local `totals_saturation` run |
| `make synth-BLOCK` | synthesis of `cal_channel` or `weaver_cal` |
| `make place-BLOCK` | floorplan, power grid, scan, placement and timing at SS in `wb` and `nr` |
| `make cts-BLOCK` | clock tree and the repair after it |
| `make route-BLOCK` | global and detailed routing and filler cells |
| `make final-BLOCK` | metal fill, the final report and the GDS |
| `make views` | the partition's LEF and Liberty views for the top, from the stage in `ABSTRACT_STAGE` (default `6_final`) |
| `make check-floorplan` | the floorplan and scan check on the placed databases |
| `make check-scan` | a scan shift simulation through every chain of each level's newest netlist, and `make check-shift-crossings` |
| `make check-shift-crossings` | on the routed netlists, every register that captures a crossing is a scan flop on `scan_en` or reaches only such flops' D pins |
| `make check-reset` | a four-state Icarus simulation of the top's RTL, with no control output unknown after reset |
| `make check-clocks` | `core_clk` and `dclk` insertion and skew against the specification's targets |
| `make check-flat` | setup, hold, slew and capacitance in `wb`, `nr` and `shift` at SS and FF, flat across both levels from the final netlists and SPEF |
| `make -k signoff` | both levels to GDS, `signoff run` on each with `--record`, then the checks above |

Each stage keeps its database in `build/BLOCK/results` and is redone only
when the content of its inputs changes: the committed files that it reads
and the settings `DONT_USE`, `NUM_CORES` and `FLOW_HOME`. A restored
`build/` therefore serves a fresh checkout, whatever the dates of its
files. The partition's flow runs on 4 threads and the top's on 8
(`THREADS_BLOCK` in the Makefile); `make NUM_CORES=8` redoes every
partition stage once with 8.

`python3 -m unittest discover -s tests -p 'test_model.py'` runs the model's
own tests. Builds go to `build/`, which you can point at a cache folder.

## Hand-off views

The hand-off consists of the routed databases
`build/cal_channel/results/6_final.odb` and
`build/weaver_cal/results/6_final.odb` and of the views that `make handoff`
writes from them into `build/handoff/`. The target reads each level's routed
results in `build/BLOCK/results` and never runs a layout stage, so you build
those first with `make final-BLOCK`. It stops on a missing or empty input or
view and ends with a list of the files and their sizes.
`make handoff-cal_channel` and `make handoff-weaver_cal` write one level,
and `HANDOFF_RESULTS_BLOCK` points a level at another results folder.

| File in `build/handoff/` | Contents | Written from |
|---|---|---|
| `BLOCK.gds` | layout | `6_final.gds` |
| `BLOCK.lef` | abstract (`write_abstract_lef`) | `6_final.odb` |
| `cal_channel_CORNER.lib` | partition timing view | `6_final.odb`, `6_final.spef`, `constraints/cal_channel.sdc` |
| `weaver_cal_MODE_CORNER.lib` | top timing view of `wb` or `nr` | `6_final.odb`, `6_final.spef`, `constraints/weaver_cal_MODE.sdc` |
| `BLOCK.v` | final netlist | `6_final.v` |
| `BLOCK.spef` | parasitics | `6_final.spef` |
| `BLOCK_wb.sdc`, `BLOCK_nr.sdc`, `BLOCK_shift.sdc` | constraints of each mode, with the port budgets resolved | `6_final.odb`, `6_final.spef`, `constraints/BLOCK_MODE.sdc` |

BLOCK is `cal_channel` or `weaver_cal`, and CORNER is `slow`, `typical` or
`fast` (SS, TT and FF). ASAP7 has one extraction rules file, and each level
therefore has one SPEF.

Each timing view is written by `write_timing_model` in an OpenROAD session
of its own, because with several corners loaded every view gets the slow
clock-to-output. The session reads the routed SPEF and leaves out the
input drivers. The model leaves out the port delays, loads and derates of
the SDC, so you apply your own.

The top has a set of views for each functional mode. `write_timing_model`
relates arcs only to clocks defined on ports, while `core_clk` is generated
on the clock mux output and `core_clk_north` and `core_clk_west` on output
ports. The session therefore reads the mode SDC, removes these three
clocks and keeps the case analysis that closes the other PLL clock's gate.
The PLL clock of the mode then reaches the registers through the mux, and
the `ref_*` and `ddc*` ports are timed against `clk_wb` in the `wb` views
and against `clk_nr` in the `nr` views. Use the views of the mode in which
you time the chip. The APB ports stand against `pclk` and each converter's
ports against its `dclkN` in both. The input drivers are left out while the
SDC is read, because a later `set_drive 0` does not replace a driving cell
in OpenSTA.

After the views of a level are written, the target prints the number of
arcs of each view by related pin. It fails if a port family has no setup
and hold arc or no clock-to-output arc against its clock, or has one
against another clock. The families are `adc_*`, `cfg_*`, `cap_*` and
`ddc_*` in the partition, and `ref_*`, `ddc*`, `apb_*` and `adcN_*` at the
top. Some bits have no arc because the logic ignores them (`apb_penable`,
`apb_paddr[1:0]`, `apb_pwdata[31:16]`). The top's views of both modes
passed this check on the top placed in run 26, with ideal clocks and
parasitics estimated from placement, and on the routed top of run 38.

The mode SDCs in `constraints/` source the `signoff` command's `sdc.tcl`,
which places each port budget at the mean clock arrival of the built tree.
The hand-off SDCs source nothing. Each is written by `write_sdc` from a
session that holds the routed database and SPEF at SS and FF, so every
budget names the register clock pin that it counts from (`-reference_pin`),
picked nearest the mean arrival at both corners. Times are in ps and
capacitances in fF. The comments that give each exception its reason stay
in `constraints/`. The target reads each written SDC back into a fresh
session and fails on a `source` line or on any warning or error while it
is read. The partition's three SDCs passed this on its routed database. On
the top placed in run 26, which has no tree, the budgets were written
against `core_clk` without a reference pin, and all three SDCs read back
without a warning.

In run 71 `make handoff` built every view of both levels from its routed
databases in 8 minutes, and its arc and SDC read-back checks passed.
In release run 56, as in release run 51, `make handoff` built every view of
both levels from the routed databases of that clean-checkout build, in 7
minutes, and its arc and SDC read-back checks passed at both levels.
Before them,
`make handoff-weaver_cal` built every view of the routed top of run 44
(in 10 minutes), and before it of run 43 (commit b87a530, in 9 minutes):
on each, the arc check passed for every port family
in both modes' views (`ddc*` 228 of 228 outputs with clock to output,
`ref_*` 85 of 85 inputs with setup and hold, `adcN_*` 49 of 49), and the
three SDCs read back without a warning. It did the same on run 38's top.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | testbench and the SRAM simulation model |
| `model/` | bit-exact Python model of the data path and calibration loop |
| `tests/` | model tests, the case generator and its cases |
| `constraints/` | SDC by level and mode (`wb`, `nr`, `shift`) and the flow SDCs |
| `flow/` | flow settings and Tcl per block, with a shared library |
| `scripts/` | reports, views, flow checks and the floorplan check |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table, run records and layout pictures |
