# Hand-off views

HANDOFF := build/handoff
HANDOFF_CORNERS := slow typical fast

# Copy a routed result, refusing an empty one
copy_result = test -s $< || { echo "$< is empty"; exit 1; }; cp $< $@

# Views of one level
# The routed results are named by absolute path. The stage rules name them
# relative to the checkout, so make never runs a layout stage for them and
# stops on a missing one. HANDOFF_RESULTS_BLOCK can point a level at another
# results folder.
define handoff_rules
HANDOFF_RESULTS_$(1) ?= build/$(1)/results
$(1)_ROUTED := $$(abspath $$(HANDOFF_RESULTS_$(1)))
$(1)_HANDOFF := $$(addprefix $(HANDOFF)/$(1),.gds .v .spef $$(MODES:%=_%.sdc) .lef $$(HANDOFF_CORNERS:%=_%.lib))

$$(addprefix $$($(1)_ROUTED)/,6_final.odb 6_final.spef 6_final.gds 6_final.v):
	@echo "$(1): $$@ is missing. The hand-off reads the routed database and does not build it (make final-$(1))."
	@exit 1

$(HANDOFF)/stamps/$(1).sha256: FORCE
	@$$(call stamp,'HANDOFF_RESULTS=$$($(1)_ROUTED)',$$($(1)_SETUP) flow/lib/session.tcl scripts/write_views.tcl constraints/$(1).sdc $$(HANDOFF_READS_$(1)))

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

# Write each corner in a session of its own, because several loaded corners
# give every view the slow clock-to-output
$$(addprefix $(HANDOFF)/$(1),.lef $$(HANDOFF_CORNERS:%=_%.lib)) &: $$($(1)_ROUTED)/6_final.odb $$($(1)_ROUTED)/6_final.spef $(HANDOFF)/stamps/$(1).sha256 | build/$(1)/objects/vars.sh
	@echo "== $(1): abstract and timing views"
	mkdir -p $(HANDOFF)/logs
	source build/$(1)/objects/vars.sh; \
	for corner in $(HANDOFF_CORNERS); do \
	  DATABASE=$$< CORNER=$$$$corner RESULTS_DIR=$(HANDOFF) \
	    $(OPENROAD) -no_init -threads $(NUM_CORES) -exit scripts/write_views.tcl \
	    > $(HANDOFF)/logs/$(1)_$$$$corner.log; \
	  grep -E "^(Read|Wrote) " $(HANDOFF)/logs/$(1)_$$$$corner.log; \
	done

# List the views and fail on an empty one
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

# Redo the top's views when the partition's change, because the top's
# session times the partitions through them
HANDOFF_READS_weaver_cal := $(PARTITION_VIEWS)

$(foreach block,$(BLOCKS),$(eval $(call handoff_rules,$(block))))

$(HANDOFF)/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	cp $< $@

.PHONY: handoff
handoff: $(addprefix handoff-,$(BLOCKS))
