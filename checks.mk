# Project checks beyond sign-off

# Newest database of a level from placement on, which holds the scan chains
newest_database = $(lastword $(sort $(wildcard $(addprefix build/$(1)/results/,3_place.odb 4_cts.odb 5_route.odb 6_final.odb))))

# Scan shift through every chain
.PHONY: check-scan check-scan-cal_channel check-scan-weaver_cal
check-scan: check-scan-cal_channel check-scan-weaver_cal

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

# Four-state reset simulation of the RTL
.PHONY: check-reset
check-reset:
	@echo "== weaver_cal: four-state reset simulation"
	FLOW_HOME=$(FLOW_HOME) scripts/reset_xcheck.sh
