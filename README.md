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

![Placed top](runs/weaver_cal_place.png)

## Status

This is a trial netlist at full size, placed at both levels and not signed
off. `TAPS` is 3 (see `runs/01_partition_outline.rst`). The figures below
come from the runs named beside them (run numbers of
`runs/runs.csv`) at commit 249ccec and after. `make ci`, with mutants at
both levels, passed on 4bcfbe3 in a clean clone with an empty HOME in 26
minutes on 8 threads (`runs/11_ci_mutants.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, `wb` | 941.176 ps at SS | partition -96.4 ps, top -499.5 ps (placed, ideal clocks) | place, runs 10 and 11 |
| Clock, `nr` | 1017.253 ps at SS | partition -58.3 ps, top -423.5 ps (placed, ideal clocks) | place, runs 10 and 11 |
| Hold at FF | 0 ps | not judged yet (ideal clocks before the tree) | |
| Throughput | at least 4.0 samples per cycle | 4.0000 | bench, workload run |
| Latency, FIFO read to output | at most 11 cycles, equal in all channels | 10 in every channel | bench, reset_passthrough run |
| `core_clk` pulses in a switch | at least 470 ps | 471 ps | bench, clock_switch run |
| Partition utilization | 62% | 62.1% | place, run 10 |
| Channels between partitions | at most 10 um | 8.046 um | `make check-floorplan`, run 11 |
| SLVT share | at most 25% | 0.01% in either level | place, runs 10 and 11 |
| Partition cells | about 26,000 placed | 23,894 | place, run 10 |
| Top's own cells | about 16,000 placed | 34,904 | place, run 11 |
| Top's own cells | at most 32,100 at synthesis, buffers aside | 31,355 | `signoff --only size` on the synthesized top |
| `core_clk` insertion and skew, `dclk` insertion and skew | 600/100/80 ps, 350/80 ps | not built yet | |
| Static IR drop | 2.0% top, 1.0% partition | not run | |
| DRC, LVS, antennas | clean | not run | |

Open items:

- Timing at the top. The 48-bit valid-word count of the capture control
  takes `cap_valid` from the partition through a carry chain and misses by
  about 500 ps, and 696 endpoints fail at placement. The count needs a
  registered enable and a split carry in the RTL. The totals add
  (`u_totals.addend` to `totals`, -370 ps) and the gradient accumulators
  (`u_engine.negative5` to `gradients`, -265 ps) also need RTL work
  (`runs/05_top_place.rst`).
- The top's mutants catch 24 of 30 over all modules, under the bar of 26,
  and the six survivors need testbench runs that reach them
  (`signoff/pending`, `runs/11_ci_mutants.rst`). The partition passes, its
  control draw exactly on the bar.
- On the globally placed top the flow checks pass in the flow SDC, `wb`
  and `nr`. In `shift` they fail behind the totals' snapshot clock gate,
  whose test enable `scan_en` holds it open, because OpenSTA passes no
  edge through such a gate. Sign-off's early run passes all three modes
  (`runs/10_top_endpoints.rst`). `signoff/pending` lists the forwarded
  clocks' balance.
- The partition's only misses are the 49 falling-edge converter capture
  flops, which need about 105 ps of `dclk` insertion, and one coefficient
  read path 4 ps short. Both wait for the clock tree.
- The top outline is 383.562 by 127.44 um, wider than the planned 358 by
  125, because the partitions grew to 73.71 um and the west region to
  64 um for the top's own logic. It is not frozen yet.
- Not built or run yet: clock trees, routing, GDS, the full `signoff` run,
  coverage, gate simulation, the project's own scripts for scan
  shift, reset, flat timing, clock insertion and skew, and the balance of
  the forwarded clocks `core_clk_north` and `core_clk_west`.
- The `totals_saturation` run, which drives 512 windows until a total
  saturates, takes 31 to 38 seconds and runs only from `make bench`.

## Using the repository

You need the tools of the machine image: OpenROAD with OpenROAD-flow-scripts
in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, Python 3 and the `signoff` command, which is the project's
sign-off and the only source of a signed-off verdict.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff` with `--only lock,design,bench,mutants` at both levels,
takes the partition through global placement with the flow checks
(unconstrained endpoints, constraints that match nothing, macros,
supplies), runs `signoff --early` on both levels and checks the placed
design against the floorplan and scan plan. It uses 8 threads. Other
targets:

| Target | What it does |
|---|---|
| `make bench` | all testbench runs with Verilator, including the local `totals_saturation` run |
| `make synth-BLOCK` | synthesis of `cal_channel` or `weaver_cal` |
| `make place-BLOCK` | floorplan, power grid, scan, placement and timing at SS in `wb` and `nr` |
| `make cts-BLOCK` | clock tree and the repair after it |
| `make route-BLOCK` | global and detailed routing and filler cells |
| `make final-BLOCK` | metal fill, the final report and the GDS |
| `make views` | the partition's LEF and Liberty views for the top, from the stage in `ABSTRACT_STAGE` (default `3_place`) |
| `make check-floorplan` | the floorplan and scan check on the placed databases |

Each stage keeps its database in `build/BLOCK/results` and is redone only
when the content of its inputs changes: the committed files that it reads
and the settings `DONT_USE`, `NUM_CORES` and `FLOW_HOME`. A restored
`build/` therefore serves a fresh checkout, whatever the dates of its
files. The flow runs on 4 threads, and `make NUM_CORES=8` redoes every
stage once with 8.

`python3 -m unittest discover -s tests -p 'test_model.py'` runs the model's
own tests. Builds go to `build/`, which you can point at a cache folder.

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
