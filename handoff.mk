# Hand-off views

HANDOFF := build/handoff
HANDOFF_CORNERS := slow typical fast

# Copy a routed result, refusing an empty one
copy_result = test -s $< || { echo "$< is empty"; exit 1; }; cp $< $@

# Timing views of each level
# The partition has one view a corner. The top has one a functional mode
# and corner, because core_clk comes from clk_wb in one mode and from
# clk_nr in the other.
HANDOFF_LIBS_cal_channel := $(HANDOFF_CORNERS:%=_%.lib)
HANDOFF_LIBS_weaver_cal := $(foreach mode,$(TIMED_MODES),$(HANDOFF_CORNERS:%=_$(mode)_%.lib))

# Ports that each view must time against one clock alone
HANDOFF_ARCS_cal_channel := 'adc_*=dclk' 'cfg_*=core_clk' 'cap_*=core_clk' 'ddc_*=core_clk'
MODE_CLOCK_wb := clk_wb
MODE_CLOCK_nr := clk_nr
top_arcs = 'ref_*=$(1)' 'ddc*=$(1)' 'apb_*=pclk' $(foreach channel,0 1 2 3,'adc$(channel)_*=dclk$(channel)')

# Inputs of each level's views
# The top's views are redone when the partition's change, because the top's
# session times the partitions through them.
HANDOFF_READS_cal_channel := scripts/write_views.tcl constraints/cal_channel.sdc
HANDOFF_READS_weaver_cal := scripts/write_top_views.tcl $(PARTITION_VIEWS)

# Results of one level
# The routed results are named by absolute path. The stage rules name them
# relative to the checkout, so make never runs a layout stage for them and
# stops on a missing one. HANDOFF_RESULTS_BLOCK can point a level at another
# results folder.
define handoff_rules
HANDOFF_RESULTS_$(1) ?= build/$(1)/results
$(1)_ROUTED := $$(abspath $$(HANDOFF_RESULTS_$(1)))
$(1)_VIEWS := $$(addprefix $(HANDOFF)/$(1),.lef $$(HANDOFF_LIBS_$(1)))
$(1)_HANDOFF := $$(addprefix $(HANDOFF)/$(1),.gds .v .spef $$(MODES:%=_%.sdc)) $$($(1)_VIEWS)

$$(addprefix $$($(1)_ROUTED)/,6_final.odb 6_final.spef 6_final.gds 6_final.v):
	@echo "$(1): $$@ is missing. The hand-off reads the routed database and does not build it (make final-$(1))."
	@exit 1

$(HANDOFF)/stamps/$(1).sha256: FORCE
	@$$(call stamp,'HANDOFF_RESULTS=$$($(1)_ROUTED)',$$($(1)_SETUP) flow/lib/session.tcl scripts/write_mode_sdc.tcl scripts/read_back_sdc.tcl scripts/liberty_arcs.py $$(MODES:%=constraints/$(1)_%.sdc) $$(HANDOFF_READS_$(1)))

$(HANDOFF)/$(1).gds: $$($(1)_ROUTED)/6_final.gds $(HANDOFF)/stamps/$(1).sha256
	@echo "== $(1): GDS"
	$$(copy_result)

$(HANDOFF)/$(1).v: $$($(1)_ROUTED)/6_final.v $(HANDOFF)/stamps/$(1).sha256
	@echo "== $(1): final netlist"
	$$(copy_result)

# Hand over the final report's SPEF. ASAP7 has one extraction rules file
# with a single corner, so each level has one SPEF.
$(HANDOFF)/$(1).spef: $$($(1)_ROUTED)/6_final.spef $(HANDOFF)/stamps/$(1).sha256 | build/$(1)/objects/vars.sh
	@echo "== $(1): SPEF"
	source build/$(1)/objects/vars.sh; \
	  echo "$(1): one SPEF, because ASAP7 has one extraction rules file ($$$$RCX_RULES)"
	$$(copy_result)

# List the hand-off and fail on an empty file
.PHONY: handoff-$(1)
handoff-$(1): $$($(1)_HANDOFF)
	@echo "== $(1): hand-off in $(HANDOFF)"
	@status=0; \
	for view in $$^; do \
	  size=$$$$(stat -c %s $$$$view); \
	  printf '%-36s %12s bytes\n' $$$$view $$$$size; \
	  if [ $$$$size -eq 0 ]; then \
	    echo "$$$$view is empty"; \
	    status=1; \
	  fi; \
	done; \
	exit $$$$status
endef

$(foreach block,$(BLOCKS),$(eval $(call handoff_rules,$(block))))

# Partition views
# Write each corner in a session of its own, because several loaded corners
# give every view the slow clock-to-output
$(cal_channel_VIEWS) &: $(cal_channel_ROUTED)/6_final.odb $(cal_channel_ROUTED)/6_final.spef $(HANDOFF)/stamps/cal_channel.sha256 | build/cal_channel/objects/vars.sh
	@echo "== cal_channel: abstract and timing views"
	mkdir -p $(HANDOFF)/logs
	source build/cal_channel/objects/vars.sh; \
	for corner in $(HANDOFF_CORNERS); do \
	  DATABASE=$< CORNER=$$corner RESULTS_DIR=$(HANDOFF) \
	    $(OPENROAD) -no_init -threads $(NUM_CORES) -exit scripts/write_views.tcl \
	    > $(HANDOFF)/logs/cal_channel_$$corner.log; \
	  grep -E "^(Read|Wrote) " $(HANDOFF)/logs/cal_channel_$$corner.log; \
	done
	$(PYTHON) scripts/liberty_arcs.py $(HANDOFF_CORNERS:%=$(HANDOFF)/cal_channel_%.lib) \
	  $(patsubst %,--require %,$(HANDOFF_ARCS_cal_channel))

# Top views
# One session a mode and corner, as for the partition. The first session
# also writes the abstract.
$(weaver_cal_VIEWS) &: $(weaver_cal_ROUTED)/6_final.odb $(weaver_cal_ROUTED)/6_final.spef $(HANDOFF)/stamps/weaver_cal.sha256 | build/weaver_cal/objects/vars.sh
	@echo "== weaver_cal: abstract and timing views of each functional mode"
	mkdir -p $(HANDOFF)/logs
	source build/weaver_cal/objects/vars.sh; \
	lef=$(HANDOFF)/weaver_cal.lef; \
	for mode in $(TIMED_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    DATABASE=$< MODE=$$mode CORNER=$$corner RESULTS_DIR=$(HANDOFF) LEF=$$lef \
	      $(OPENROAD) -no_init -threads $(NUM_CORES) -exit scripts/write_top_views.tcl \
	      > $(HANDOFF)/logs/weaver_cal_$${mode}_$$corner.log; \
	    grep -E "^(Read|Clocks:|Wrote) " $(HANDOFF)/logs/weaver_cal_$${mode}_$$corner.log; \
	    lef=; \
	  done; \
	done
	$(foreach mode,$(TIMED_MODES),$(PYTHON) scripts/liberty_arcs.py $(HANDOFF_CORNERS:%=$(HANDOFF)/weaver_cal_$(mode)_%.lib) \
	  $(patsubst %,--require %,$(call top_arcs,$(MODE_CLOCK_$(mode))));)

# Mode constraints
# Write each mode's constraints from a session that holds the routed
# database, so that the port budgets stand resolved and nothing is sourced,
# then read them back into a fresh session.
define handoff_sdc_rules
$(HANDOFF)/$(1)_%.sdc: $$($(1)_ROUTED)/6_final.odb $$($(1)_ROUTED)/6_final.spef constraints/$(1)_%.sdc $(HANDOFF)/stamps/$(1).sha256 | build/$(1)/objects/vars.sh
	@echo "== $(1): constraints of mode $$*"
	mkdir -p $(HANDOFF)/logs
	source build/$(1)/objects/vars.sh; \
	  MODE=$$* DATABASE=$$< SDC=$$@ \
	  $(OPENROAD) -no_init -threads $(NUM_CORES) -exit scripts/write_mode_sdc.tcl \
	  > $(HANDOFF)/logs/$(1)_$$*_sdc.log
	grep -E "^(Read|Estimated|Wrote) " $(HANDOFF)/logs/$(1)_$$*_sdc.log
	source build/$(1)/objects/vars.sh; \
	  status=0; \
	  DATABASE=$$< SDC=$$@ \
	  $(OPENROAD) -no_init -threads $(NUM_CORES) -exit scripts/read_back_sdc.tcl \
	  > $(HANDOFF)/logs/$(1)_$$*_sdc_read_back.log || status=1; \
	  grep -E "^(FAIL|Reading back|Read back|Error)" $(HANDOFF)/logs/$(1)_$$*_sdc_read_back.log; \
	  exit $$$$status
endef

$(foreach block,$(BLOCKS),$(eval $(call handoff_sdc_rules,$(block))))

.PHONY: handoff
handoff: $(addprefix handoff-,$(BLOCKS))
