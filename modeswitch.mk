# Mode switch under traffic

# Routed netlists of both levels by default. A netlist that is not routed
# yet can stand in, for example TOP_NETLIST=build/weaver_cal/results/3_place.v
TOP_NETLIST ?= build/weaver_cal/results/6_final.v
PARTITION_NETLIST ?= build/cal_channel/results/6_final.v
MIN_PULSE_PS ?= 470

# Routed delays of the top's clock path, from its parasitics and the
# libraries that its vars.sh lists
TOP_SPEF ?= build/weaver_cal/results/6_final.spef
TOP_VARS ?= build/weaver_cal/objects/vars.sh
MODESWITCH_WORK ?= build/modeswitch

MODE_SWITCH = FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/mode_switch.py --min-pulse-ps $(MIN_PULSE_PS) --threads $(NUM_CORES)
MODE_SWITCH_DELAYS = $(PYTHON) scripts/mode_switch_delays.py --min-pulse-ps $(MIN_PULSE_PS) --threads $(NUM_CORES)

# Run the RTL, the netlists at zero delay, then the clock path with routed
# delays, and fail if any of them fails
.PHONY: check-modeswitch
check-modeswitch:
	@echo "== weaver_cal: mode switch on the RTL"
	status=0; \
	$(MODE_SWITCH) --rtl --work $(MODESWITCH_WORK)/rtl || status=1; \
	echo "== weaver_cal: mode switch on $(TOP_NETLIST) with $(PARTITION_NETLIST)"; \
	$(MODE_SWITCH) --top-netlist $(TOP_NETLIST) --partition-netlist $(PARTITION_NETLIST) \
	  --work $(MODESWITCH_WORK)/netlist || status=1; \
	echo "== weaver_cal: mode switch with routed delays on $(TOP_NETLIST) and $(TOP_SPEF)"; \
	if [ -f $(TOP_VARS) ]; then \
	  ( export FLOW_HOME=$(FLOW_HOME); source $(TOP_VARS); \
	    $(MODE_SWITCH_DELAYS) --top-netlist $(TOP_NETLIST) --top-spef $(TOP_SPEF) \
	      --work $(MODESWITCH_WORK)/delays ) || status=1; \
	else \
	  echo "FAIL: $(TOP_VARS) is missing, so the libraries of the routed delays are unknown"; \
	  status=1; \
	fi; \
	exit $$status

signoff: check-modeswitch
