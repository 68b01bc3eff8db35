# Project checks beyond sign-off

# Newest database of a level from placement on, which holds the scan chains
newest_database = $(lastword $(sort $(wildcard $(addprefix build/$(1)/results/,3_place.odb 4_cts.odb 5_route.odb 6_final.odb))))

# Scan shift through every chain
.PHONY: check-scan check-scan-cal_channel check-scan-weaver_cal
check-scan: check-scan-cal_channel check-scan-weaver_cal check-shift-crossings

check-scan-cal_channel:
	@echo "== cal_channel: scan shift on $(or $(call newest_database,cal_channel),no database)"
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/scan_shift.py cal_channel \
	  --database "$(call newest_database,cal_channel)" \
	  --chains build/cal_channel/results/scan_chains.txt --work build/cal_channel/scan

check-scan-weaver_cal:
	@echo "== weaver_cal: scan shift on $(or $(call newest_database,weaver_cal),no database)"
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/scan_shift.py weaver_cal \
	  --database "$(call newest_database,weaver_cal)" --database "$(call newest_database,cal_channel)" \
	  --chains build/weaver_cal/results/scan_chains.txt \
	  --partition-chains build/cal_channel/results/scan_chains.txt --work build/weaver_cal/scan

# Shift isolation of the crossings whose hold the shift SDCs release
.PHONY: check-shift-crossings
check-shift-crossings:
	@echo "== shift crossings on the routed netlists"
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/shift_crossings.py cal_channel --netlist build/cal_channel/results/6_final.v
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/shift_crossings.py weaver_cal --netlist build/weaver_cal/results/6_final.v

# Four-state reset simulation of the RTL
.PHONY: check-reset
check-reset:
	@echo "== weaver_cal: four-state reset simulation"
	FLOW_HOME=$(FLOW_HOME) scripts/reset_xcheck.sh

# Clock insertion and skew, each mode and corner in a session of its own
CHECK_MODES := wb nr
CHECK_CORNERS := slow fast

# Newest database of a level with a built clock tree
tree_database = $(lastword $(sort $(wildcard $(addprefix build/$(1)/results/,4_cts.odb 5_route.odb 6_final.odb))))

# Final netlists and parasitics of both levels, for the flat runs in sta
STA ?= sta
FLAT_FILES = TOP_NETLIST=build/weaver_cal/results/6_final.v \
  PARTITION_NETLIST=build/cal_channel/results/6_final.v \
  TOP_SPEF=build/weaver_cal/results/6_final.spef \
  PARTITION_SPEF=build/cal_channel/results/6_final.spef

.PHONY: check-clocks check-clocks-cal_channel check-clocks-weaver_cal
check-clocks: check-clocks-cal_channel check-clocks-weaver_cal

check-clocks-cal_channel: build/cal_channel/objects/vars.sh
	@echo "== cal_channel: clock insertion and skew on $(or $(call tree_database,cal_channel),no database)"
	mkdir -p build/cal_channel/logs build/cal_channel/reports
	status=0; \
	for mode in $(CHECK_MODES); do \
	  for corner in $(CHECK_CORNERS); do \
	    ( source build/cal_channel/objects/vars.sh; \
	      BLOCK=cal_channel MODE=$$mode CORNER=$$corner DATABASE="$(call tree_database,cal_channel)" \
	        REPORT=build/cal_channel/reports/clocks_$${mode}_$$corner.txt \
	        $(OPENROAD) -no_init -threads $(NUM_CORES) -exit scripts/clock_report.tcl \
	        > build/cal_channel/logs/clocks_$${mode}_$$corner.log 2>&1 ) || status=1; \
	    grep -E "^(Clock insertion|group|core_clk|dclk|PASS|FAIL)" build/cal_channel/logs/clocks_$${mode}_$$corner.log; \
	  done; \
	done; \
	exit $$status

check-clocks-weaver_cal: build/weaver_cal/objects/vars.sh
	@echo "== weaver_cal: clock insertion and skew, flat over both levels"
	mkdir -p build/weaver_cal/logs build/weaver_cal/reports
	status=0; \
	for mode in $(CHECK_MODES); do \
	  for corner in $(CHECK_CORNERS); do \
	    ( source build/weaver_cal/objects/vars.sh; \
	      BLOCK=weaver_cal MODE=$$mode CORNER=$$corner $(FLAT_FILES) \
	        REPORT=build/weaver_cal/reports/clocks_$${mode}_$$corner.txt \
	        $(STA) -no_init -threads $(NUM_CORES) -exit scripts/clock_report.tcl \
	        > build/weaver_cal/logs/clocks_$${mode}_$$corner.log 2>&1 ) || status=1; \
	    grep -E "^(Clock insertion|group|core_clk|dclk|pclk|clk_|PASS|FAIL)" build/weaver_cal/logs/clocks_$${mode}_$$corner.log; \
	  done; \
	done; \
	exit $$status

# Flat timing across the hierarchy, in every mode
# Each session reports setup, hold and electrical at its corner, and the
# summary must hold a line for every one, so that a session that stopped
# early fails even where its exit status does not show it.
FLAT_MODES := wb nr shift
FLAT_CHECKS := setup hold electrical
FLAT_REPORT := build/weaver_cal/reports/flat_timing.txt

.PHONY: check-flat
check-flat: build/weaver_cal/objects/vars.sh
	@echo "== weaver_cal: flat timing with the four partitions"
	mkdir -p build/weaver_cal/logs build/weaver_cal/reports
	echo "# Flat timing of weaver_cal, written by scripts/flat_timing.tcl" > $(FLAT_REPORT)
	status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(CHECK_CORNERS); do \
	    ( source build/weaver_cal/objects/vars.sh; \
	      MODE=$$mode CORNER=$$corner $(FLAT_FILES) REPORT=$(FLAT_REPORT) \
	        $(STA) -no_init -threads $(NUM_CORES) -exit scripts/flat_timing.tcl \
	        > build/weaver_cal/logs/flat_$${mode}_$$corner.log 2>&1 ) || status=1; \
	    grep -E "^(PASS|FAIL)" build/weaver_cal/logs/flat_$${mode}_$$corner.log || true; \
	    for check in $(FLAT_CHECKS); do \
	      grep -Eq "^(PASS|FAIL) $$mode +$$corner +$$check " $(FLAT_REPORT) || \
	        { echo "FAIL $$mode $$corner $$check: no figure in $(FLAT_REPORT)"; status=1; }; \
	    done; \
	  done; \
	done; \
	if grep -q "^FAIL" $(FLAT_REPORT); then status=1; fi; \
	exit $$status

# Mode switch simulation
include modeswitch.mk
