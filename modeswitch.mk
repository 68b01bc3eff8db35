# Mode switch under traffic

# Routed netlists of both levels by default. A netlist that is not routed
# yet can stand in, for example TOP_NETLIST=build/weaver_cal/results/3_place.v
TOP_NETLIST ?= build/weaver_cal/results/6_final.v
PARTITION_NETLIST ?= build/cal_channel/results/6_final.v
MIN_PULSE_PS ?= 470

MODE_SWITCH = FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/mode_switch.py --min-pulse-ps $(MIN_PULSE_PS) --threads $(NUM_CORES)

# Run the RTL first, then the netlists, and fail if either fails
.PHONY: check-modeswitch
check-modeswitch:
	@echo "== weaver_cal: mode switch on the RTL"
	status=0; \
	$(MODE_SWITCH) --rtl --work build/modeswitch/rtl || status=1; \
	echo "== weaver_cal: mode switch on $(TOP_NETLIST) with $(PARTITION_NETLIST)"; \
	$(MODE_SWITCH) --top-netlist $(TOP_NETLIST) --partition-netlist $(PARTITION_NETLIST) \
	  --work build/modeswitch/netlist || status=1; \
	exit $$status

signoff: check-modeswitch
