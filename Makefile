# Weaver-CAL build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SECONDARY:
MAKEFLAGS += --no-builtin-rules

FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
PYTHON ?= python3

# Thread count, fixed so that placement repeats exactly. The environment
# can't change it, and a value on the command line (make NUM_CORES=8) enters
# every stamp, so each stage is redone once with it. The top's flow runs on
# its own fixed count: its detailed route takes about two hours on 8
# threads (run 34). A stage's stamp holds the count of its own block.
NUM_CORES := 4
THREADS_cal_channel := $(NUM_CORES)
THREADS_weaver_cal := 8

BLOCKS := cal_channel weaver_cal

# Global route of the top
# The stock 30 rip-up iterations left 52 overflows in 8 gcells of the
# SRAM band at y = 108 um (run 40). Allowed 100 iterations, the route
# cleared them after 24 (runs 41 and 42), but with 13% more wire and clock
# leaves rerouted far from their sinks (runs/23_release_attempt.rst). The
# top now keeps 90% of M6 for the global route (flow/weaver_cal/grt_layers.tcl,
# sourced ahead of it) and the stock 30 iterations, so that an overflow
# that needs the late rip-up stops the stage (GRT-0116) instead.
GRT_ARGS_weaver_cal := -congestion_iterations 30 -congestion_report_iter_step 10 -verbose
PARTITION := cal_channel
MODES := wb nr shift
TIMED_MODES := wb nr

# Cells barred in every stage. The platform list is repeated here because
# the platform overwrites DONT_USE_CELLS unless it is given on the command
# line. DFFHQx4 and DFFLQx4 have no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

# SLVT is left to timing repair, so synthesis maps to LVT and RVT only
DONT_USE_SYNTH := $(DONT_USE) *_ASAP7_75t_SL

# RTL of each level, as its design description lists it
json_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
RTL_cal_channel := $(call json_files,designs/cal_channel.json)
RTL_weaver_cal := $(call json_files,design.json)

# Run ORFS steps for a block: $(call orfs,BLOCK,DONT_USE,TARGETS)
# The steps are given as goals, so ORFS must run them one at a time.
define orfs
$(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WEAVER_ROOT=$(CURDIR) \
  WORK_HOME=$(CURDIR)/build/$(1) \
  RESULTS_DIR=$(CURDIR)/build/$(1)/results \
  LOG_DIR=$(CURDIR)/build/$(1)/logs \
  REPORTS_DIR=$(CURDIR)/build/$(1)/reports \
  OBJECTS_DIR=$(CURDIR)/build/$(1)/objects \
  NUM_CORES=$(THREADS_$(1)) \
  DONT_USE_CELLS='$(2)' \
  $(3)
endef

.PHONY: all
all: $(addprefix place-,$(BLOCKS))

# Stage stamps
# Every stage depends on a stamp of its committed inputs and of the
# settings that change its result, and on the database before it. The
# stamp is rewritten only when its content changes, so the dates of a fresh
# checkout never restart a stage of a restored build/.
.PHONY: FORCE
FORCE:

# A stamp's path is build/BLOCK/stamps/STAGE.sha256
stamp_block = $(word 2,$(subst /, ,$@))
STAMP_SETTINGS = 'FLOW_HOME=$(FLOW_HOME)' 'NUM_CORES=$(THREADS_$(stamp_block))'

# Write a stamp: $(call stamp,SETTINGS,FILES)
stamp = scripts/stage_stamp.sh $@ $(STAMP_SETTINGS) $(1) -- $(2)

# Stages of one block
# Each stage saves its database under build/BLOCK/results as ORFS does.
# Every stage after synthesis reads the block's setup, which brings in the
# pin and scan procs, and the stage's own hooks.
define block_rules
$(1)_SETUP := flow/$(1)/config.mk flow/lib/common.mk flow/$(1)/setup.tcl flow/lib/setup.tcl flow/lib/pins.tcl flow/lib/scan.tcl
$(1)_STAMPS := build/$(1)/stamps

$$($(1)_STAMPS)/netlist.sha256: FORCE
	@$$(call stamp,'DONT_USE=$(DONT_USE_SYNTH)',$$(RTL_$(1)) constraints/$(1).sdc flow/$(1)/config.mk flow/lib/common.mk flow/lib/blackbox_hook.tcl)

build/$(1)/results/1_2_yosys.v: $$($(1)_STAMPS)/netlist.sha256
	@echo "== $(1): synthesis"
	rm -f build/$(1)/results/1_*
	$(call orfs,$(1),$(DONT_USE_SYNTH),do-yosys-canonicalize do-yosys)

$$($(1)_STAMPS)/synth.sha256: FORCE
	@$$(call stamp,'DONT_USE=$(DONT_USE_SYNTH)',$$($(1)_SETUP))

build/$(1)/results/1_synth.odb: build/$(1)/results/1_2_yosys.v $$($(1)_STAMPS)/synth.sha256
	$(call orfs,$(1),$(DONT_USE_SYNTH),do-1_synth)

$$($(1)_STAMPS)/floorplan.sha256: FORCE
	@$$(call stamp,'DONT_USE=$(DONT_USE)',$$($(1)_SETUP) flow/$(1)/floorplan.tcl flow/lib/column.tcl)

build/$(1)/results/2_1_floorplan.odb: build/$(1)/results/1_synth.odb $$($(1)_STAMPS)/floorplan.sha256
	@echo "== $(1): floorplan, pins and scan flops"
	$(call orfs,$(1),$(DONT_USE),do-2_1_floorplan)

$$($(1)_STAMPS)/macro.sha256 $$($(1)_STAMPS)/tapcell.sha256: FORCE
	@$$(call stamp,'DONT_USE=$(DONT_USE)',$$($(1)_SETUP))

build/$(1)/results/2_2_floorplan_macro.odb: build/$(1)/results/2_1_floorplan.odb $$($(1)_STAMPS)/macro.sha256
	$(call orfs,$(1),$(DONT_USE),do-2_2_floorplan_macro)

build/$(1)/results/2_3_floorplan_tapcell.odb: build/$(1)/results/2_2_floorplan_macro.odb $$($(1)_STAMPS)/tapcell.sha256
	$(call orfs,$(1),$(DONT_USE),do-2_3_floorplan_tapcell)

$$($(1)_STAMPS)/pdn.sha256: FORCE
	@$$(call stamp,'DONT_USE=$(DONT_USE)',$$($(1)_SETUP) flow/$(1)/pdn.tcl)

build/$(1)/results/2_floorplan.odb: build/$(1)/results/2_3_floorplan_tapcell.odb $$($(1)_STAMPS)/pdn.sha256
	@echo "== $(1): power grid"
	$(call orfs,$(1),$(DONT_USE),do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc)

$$($(1)_STAMPS)/globalplace.sha256: FORCE
	@$$(call stamp,'DONT_USE=$(DONT_USE)',$$($(1)_SETUP) $$(wildcard flow/$(1)/place_hook.tcl) flow/lib/stitch_hook.tcl)

build/$(1)/results/3_3_place_gp.odb: build/$(1)/results/2_floorplan.odb $$($(1)_STAMPS)/globalplace.sha256
	@echo "== $(1): global placement and scan stitching"
	$(call orfs,$(1),$(DONT_USE),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

$$($(1)_STAMPS)/place.sha256: FORCE
	@$$(call stamp,'DONT_USE=$(DONT_USE)',$$($(1)_SETUP) flow/lib/connect_hook.tcl)

build/$(1)/results/3_place.odb: build/$(1)/results/3_3_place_gp.odb $$($(1)_STAMPS)/place.sha256
	@echo "== $(1): repair and detailed placement"
	$(call orfs,$(1),$(DONT_USE),do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

# The repair after the tree reads the flow SDC again. Only the top has a
# clock tree script, which brings in the clock procs.
$$($(1)_STAMPS)/cts.sha256: FORCE
	@$$(call stamp,'DONT_USE=$(DONT_USE)',$$($(1)_SETUP) $$(if $$(wildcard flow/$(1)/cts.tcl),flow/$(1)/cts.tcl flow/lib/clock.tcl) flow/$(1)/eco.tcl flow/lib/eco_repair.tcl constraints/$(1).sdc)

build/$(1)/results/4_cts.odb: build/$(1)/results/3_place.odb $$($(1)_STAMPS)/cts.sha256
	@echo "== $(1): clock tree and repair"
	$(call orfs,$(1),$(DONT_USE),do-4_1_cts do-4_cts)

$$($(1)_STAMPS)/route.sha256 $$($(1)_STAMPS)/final.sha256 $$($(1)_STAMPS)/gds.sha256: FORCE
	@$$(call stamp,'DONT_USE=$(DONT_USE)',$$($(1)_SETUP))

$$($(1)_STAMPS)/globalroute.sha256: FORCE
	@$$(call stamp,'DONT_USE=$(DONT_USE)' $$(if $$(GRT_ARGS_$(1)),'GLOBAL_ROUTE_ARGS=$$(GRT_ARGS_$(1))'),$$($(1)_SETUP) $$(if $$(wildcard flow/$(1)/grt_repair.tcl),flow/$(1)/grt_repair.tcl flow/lib/legalize.tcl) $$(wildcard flow/$(1)/grt_layers.tcl))

# A block with an ECO script runs it on the routed database ahead of the
# filler cells (PRE_FILLCELL_TCL), so the fill stage holds the script, the
# session that lists each mode's hold misses, and the SDC files they read.
$$($(1)_STAMPS)/fill.sha256: FORCE
	@$$(call stamp,'DONT_USE=$(DONT_USE)',$$($(1)_SETUP) $$(if $$(wildcard flow/$(1)/eco_route.tcl),flow/$(1)/eco_route.tcl flow/$(1)/eco_drt.tcl flow/$(1)/eco_extract.tcl flow/$(1)/eco_hold_list.tcl flow/$(1)/eco_flat_hold_list.tcl flow/$(1)/eco_clock_pulse.tcl scripts/flat_load.tcl flow/lib/legalize.tcl flow/lib/session.tcl flow/lib/liberty.tcl constraints/$(1).sdc $$(foreach mode,$$(MODES),constraints/$(1)_$$(mode).sdc)))

build/$(1)/results/5_1_grt.odb: build/$(1)/results/4_cts.odb $$($(1)_STAMPS)/globalroute.sha256
	@echo "== $(1): global route"
	$(call orfs,$(1),$(DONT_USE),do-5_1_grt $$(if $$(GRT_ARGS_$(1)),GLOBAL_ROUTE_ARGS='$$(GRT_ARGS_$(1))') $$(if $$(wildcard flow/$(1)/grt_layers.tcl),PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/$(1)/grt_layers.tcl))

build/$(1)/results/5_2_route.odb: build/$(1)/results/5_1_grt.odb $$($(1)_STAMPS)/route.sha256
	@echo "== $(1): detailed route"
	$(call orfs,$(1),$(DONT_USE),do-5_2_route)

build/$(1)/results/5_route.odb: build/$(1)/results/5_2_route.odb $$($(1)_STAMPS)/fill.sha256
	@echo "== $(1): ECO on the routed database and filler cells"
	$(call orfs,$(1),$(DONT_USE),do-5_3_fillcell do-5_route do-5_route.sdc)

build/$(1)/results/6_final.odb: build/$(1)/results/5_route.odb $$($(1)_STAMPS)/final.sha256
	@echo "== $(1): metal fill and final report"
	$(call orfs,$(1),$(DONT_USE),do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)

build/$(1)/results/6_final.gds: build/$(1)/results/6_final.odb $$($(1)_STAMPS)/gds.sha256
	@echo "== $(1): GDS merge"
	$(call orfs,$(1),$(DONT_USE),do-gds $$(GDS_ARGS_$(1)))

# The variable dump holds this checkout's paths, so it is written again
# for another checkout. Reports take it as an order-only prerequisite.
$$($(1)_STAMPS)/vars.sha256: FORCE
	@$$(call stamp,'DONT_USE=$(DONT_USE)' 'WEAVER_ROOT=$(CURDIR)',flow/$(1)/config.mk flow/lib/common.mk)

build/$(1)/objects/vars.sh: $$($(1)_STAMPS)/vars.sha256
	$(call orfs,$(1),$(DONT_USE),vars) > /dev/null

$$($(1)_STAMPS)/place_timing.sha256: FORCE
	@$$(call stamp,,$$($(1)_SETUP) flow/lib/session.tcl scripts/report_stage.tcl scripts/report_congestion.tcl constraints/$(1).sdc $(foreach mode,$(TIMED_MODES),constraints/$(1)_$(mode).sdc))

build/$(1)/reports/place_timing.txt: build/$(1)/results/3_place.odb $$($(1)_STAMPS)/place_timing.sha256 | build/$(1)/objects/vars.sh
	@echo "== $(1): timing at placement"
	for mode in $(TIMED_MODES); do \
	  source build/$(1)/objects/vars.sh; \
	  BLOCK=$(1) DATABASE=$$< STAGE=place MODE=$$$$mode \
	    $(OPENROAD) -no_init -threads $(NUM_CORES) -exit scripts/report_stage.tcl \
	    > build/$(1)/logs/place_timing_$$$$mode.log; \
	done
	source build/$(1)/objects/vars.sh; \
	  DATABASE=$$< STAGE=place $(OPENROAD) -no_init -threads $(NUM_CORES) -exit scripts/report_congestion.tcl \
	  > build/$(1)/logs/place_congestion.log
	cat $(foreach mode,$(TIMED_MODES),build/$(1)/reports/place_$(mode).txt) | tee $$@
	grep -A14 "Final congestion report" build/$(1)/logs/place_congestion.log | tee -a $$@

.PHONY: synth-$(1) netlist-$(1) floorplan-$(1) globalplace-$(1) place-$(1) cts-$(1) route-$(1) final-$(1) clean-$(1)
netlist-$(1): build/$(1)/results/1_2_yosys.v
synth-$(1): build/$(1)/results/1_synth.odb
	$(PYTHON) scripts/cell_count.py build/$(1)/reports/synth_stat.txt
floorplan-$(1): build/$(1)/results/2_floorplan.odb
globalplace-$(1): build/$(1)/results/3_3_place_gp.odb
place-$(1): build/$(1)/reports/place_timing.txt
cts-$(1): build/$(1)/results/4_cts.odb
route-$(1): build/$(1)/results/5_route.odb
final-$(1): build/$(1)/results/6_final.gds
clean-$(1):
	rm -rf build/$(1)
endef

$(foreach block,$(BLOCKS),$(eval $(call block_rules,$(block))))

# The top's GDS takes in the partition's
GDS_ARGS_weaver_cal := ADDITIONAL_GDS=$(CURDIR)/build/$(PARTITION)/results/6_final.gds
build/weaver_cal/results/6_final.gds: build/$(PARTITION)/results/6_final.gds

# Partition views for the top
# The views are written from the stage named here, one session a corner,
# because several loaded corners give every view the slow clock-to-output.
ABSTRACT_STAGE ?= 6_final
PARTITION_VIEWS := $(addprefix build/$(PARTITION)/results/$(PARTITION),.lef _slow.lib _typical.lib _fast.lib)

build/$(PARTITION)/stamps/views.sha256: FORCE
	@$(call stamp,'ABSTRACT_STAGE=$(ABSTRACT_STAGE)',$($(PARTITION)_SETUP) flow/lib/session.tcl scripts/write_views.tcl constraints/$(PARTITION).sdc)

$(PARTITION_VIEWS) &: build/$(PARTITION)/results/$(ABSTRACT_STAGE).odb build/$(PARTITION)/stamps/views.sha256 | build/$(PARTITION)/objects/vars.sh
	@echo "== $(PARTITION): abstract and timing views from $(ABSTRACT_STAGE)"
	source build/$(PARTITION)/objects/vars.sh; \
	for corner in slow typical fast; do \
	  DATABASE=$< CORNER=$$corner \
	    $(OPENROAD) -no_init -threads $(NUM_CORES) -exit scripts/write_views.tcl \
	    > build/$(PARTITION)/logs/views_$$corner.log; \
	done

build/weaver_cal/results/1_synth.odb: $(PARTITION_VIEWS)

.PHONY: views
views: $(PARTITION_VIEWS)

# Layout pictures
runs/%_place.png: build/%/results/3_place.odb scripts/save_image.tcl
	DATABASE=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit scripts/save_image.tcl > build/$*/logs/image.log

runs/%_route.png: build/%/results/6_final.odb scripts/save_image.tcl
	DATABASE=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit scripts/save_image.tcl > build/$*/logs/image_route.log

.PHONY: images
images: $(foreach block,$(BLOCKS),runs/$(block)_place.png)

# Flow checks for CI
# The partition runs through global placement. The checks then stop the
# build on an unconstrained endpoint, a constraint that matches nothing,
# an illegal macro or an unconnected supply, in the flow SDC and each mode.
CHECKED_SDC := constraints/$(PARTITION).sdc $(foreach mode,$(MODES),constraints/$(PARTITION)_$(mode).sdc)

.PHONY: ci-flow
ci-flow: build/$(PARTITION)/results/3_3_place_gp.odb build/$(PARTITION)/objects/vars.sh
	@echo "== $(PARTITION): flow checks at global placement"
	source build/$(PARTITION)/objects/vars.sh; \
	for sdc in $(CHECKED_SDC); do \
	  DATABASE=$< CHECK_SDC=$$sdc $(OPENROAD) -no_init -threads 1 -exit scripts/flow_checks.tcl \
	    > build/$(PARTITION)/logs/flow_checks_$$(basename $$sdc .sdc).log 2>&1 & \
	done; \
	status=0; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	for sdc in $(CHECKED_SDC); do \
	  grep -E "^(FAIL|Flow checks|Checking|  )" build/$(PARTITION)/logs/flow_checks_$$(basename $$sdc .sdc).log; \
	done; \
	exit $$status

# Floorplan and scan targets, on the latest placed database of each level
.PHONY: check-floorplan
check-floorplan: $(foreach block,$(BLOCKS),build/$(block)/objects/vars.sh)
	status=0; \
	for block in $(BLOCKS); do \
	  database=$$(ls -t build/$$block/results/3_place.odb build/$$block/results/3_3_place_gp.odb 2>/dev/null | head -1 || true); \
	  if [ $$block = $(PARTITION) ] && [ -z "$$database" ]; then \
	    echo "$$block: no placed database"; status=1; \
	  fi; \
	  ( source build/$$block/objects/vars.sh; \
	    $(OPENROAD) -python -no_init -exit scripts/check_floorplan.py $$block $$database ) \
	    | grep -v -E "^(OpenROAD|Features|This program|Components)" || status=1; \
	done; \
	exit $$status

# Bench
-include tests/bench.mk
ifeq ($(wildcard tests/bench.mk),)
.PHONY: bench
bench:
	tests/run_bench.sh
endif

# Continuous integration
EARLY_cal_channel := build/cal_channel/results/3_3_place_gp.odb
EARLY_weaver_cal := build/weaver_cal/results/1_2_yosys.v

# CI runs on 8 threads. The top's function checks with their mutants take
# one half, about 20 minutes. The other half takes the partition through
# global placement, synthesizes the top, writes the partition's views from
# that placement, so that the top's early run times the paths into the
# partitions, and runs the early checks and the floorplan check. The
# partition's function checks and mutants then run on all 8 threads.
CI_THREADS := 8
CI_LANE_THREADS := 4

.PHONY: ci ci-layout ci-function-cal_channel ci-function-weaver_cal
ci:
	@echo "== CI: function checks of the top beside the layout checks"
	$(MAKE) -j2 ci-function-weaver_cal ci-layout
	@echo "== CI: function checks of the partition"
	$(MAKE) ci-function-cal_channel

ci-layout:
	@echo "== CI: partition through global placement, then top synthesis"
	$(MAKE) ci-flow
	$(MAKE) $(EARLY_weaver_cal)
	$(MAKE) views ABSTRACT_STAGE=3_3_place_gp
	@echo "== CI: early sign-off of each level"
	$(MAKE) $(addprefix ci-early-,$(BLOCKS))
	$(MAKE) check-floorplan

ci-early-%:
	signoff run -j $(CI_LANE_THREADS) signoff/$*.toml --early $(EARLY_$*) --out build/signoff_ci/$*.early

ci-function-weaver_cal:
	signoff run -j $(CI_LANE_THREADS) signoff/weaver_cal.toml --only lock,design,bench,mutants,coverage --out build/signoff_ci/weaver_cal

ci-function-cal_channel:
	signoff run -j $(CI_THREADS) signoff/cal_channel.toml --only lock,design,bench,mutants,coverage --out build/signoff_ci/cal_channel

.PHONY: clean
clean:
	rm -rf $(addprefix build/,$(BLOCKS)) build/signoff_ci

# Sign-off of both levels
# Each level is built to GDS and judged by the signoff command, the
# partition first because the top's run needs its verdict, and each run
# records its figures in runs/signoff.csv. The project's own checks
# follow. make -k goes on past a failing level.
.PHONY: signoff signoff-cal_channel signoff-weaver_cal
signoff: signoff-weaver_cal check-scan check-reset check-clocks check-flat

signoff-cal_channel: build/cal_channel/results/6_final.gds
	signoff run -j $(NUM_CORES) signoff/cal_channel.toml --record

signoff-weaver_cal: signoff-cal_channel build/weaver_cal/results/6_final.gds
	signoff run -j $(THREADS_weaver_cal) signoff/weaver_cal.toml --record

# Project checks beyond sign-off
include checks.mk

include handoff.mk
