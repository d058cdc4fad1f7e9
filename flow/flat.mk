# Timing of the top with each tile as its own netlist and parasitics


# The final databases by default; another pair (a saved copy, say) can be
# timed by naming it, best with a build folder of its own
FLAT_BUILD ?= build/flat
FLAT_TOP_DATABASE ?= $(top_build)/final/$(top_design).odb
FLAT_TILE_DATABASE ?= $(tile_final).odb

flat_vt = $(sort $(tile_vt) $(top_vt) $(top_clock_vt))
flat_libs = $(call corner_libs,$(flat_vt),$(1)) $(PLATFORM_LIB)/fakeram_256x64.lib
flat_corners = SS FF
flat_modes = func shift
flat_runs = $(foreach mode,$(flat_modes),$(foreach corner,$(flat_corners),$(mode)_$(corner)))

# Netlist and parasitics of a level from its final database: $(1) design,
# $(2) database
define flat_level_rules
$(FLAT_BUILD)/$(1).v $(FLAT_BUILD)/$(1).spef &: $(2) scripts/flat_parasitics.tcl flow/common/setup.tcl
	mkdir -p $$(@D)
	FLOW_INPUT=$(2) FLOW_PLATFORM=$$(PLATFORM_DIR) FLOW_OUTPUT=$(FLAT_BUILD)/$(1) \
	$$(call run_pnr,scripts/flat_parasitics.tcl,$(FLAT_BUILD)/$(1)_parasitics.log)
endef
$(eval $(call flat_level_rules,$(top_design),$(FLAT_TOP_DATABASE)))
$(eval $(call flat_level_rules,$(tile_design),$(FLAT_TILE_DATABASE)))

flat_levels = $(addprefix $(FLAT_BUILD)/,$(top_design).v $(top_design).spef $(tile_design).v $(tile_design).spef)
flat_env = FLOW_DESIGN=$(top_design) FLOW_SDC=$(top_sdc) \
  FLOW_NETLIST=$(FLAT_BUILD)/$(top_design).v FLOW_SPEF=$(FLAT_BUILD)/$(top_design).spef \
  FLOW_TILE_NETLIST=$(FLAT_BUILD)/$(tile_design).v FLOW_TILE_SPEF=$(FLAT_BUILD)/$(tile_design).spef

# One mode at one corner: $(1) mode, $(2) corner. The fast corner of a mode
# waits for its slow one, so that at most two sessions run at once.
define flat_run_rules
$(FLAT_BUILD)/$(1)_$(2).txt: $(flat_levels) $(top_sdc) scripts/flat_timing.tcl flow/common/setup.tcl \
    $(call flat_libs,$(2)) | $(if $(filter FF,$(2)),$(FLAT_BUILD)/$(1)_SS.txt)
	$(flat_env) FLOW_CORNER=$(2) SIGNOFF_MODE=$(1) FLOW_LIBS="$(call flat_libs,$(2))" FLOW_OUTPUT=$$@ \
	$$(call run_pnr,scripts/flat_timing.tcl,$(FLAT_BUILD)/$(1)_$(2).log)
endef
$(foreach mode,$(flat_modes),$(foreach corner,$(flat_corners),$(eval $(call flat_run_rules,$(mode),$(corner)))))

$(FLAT_BUILD)/summary.txt: $(addprefix $(FLAT_BUILD)/,$(addsuffix .txt,$(flat_runs)))
	cat $^ > $@

top-flat: $(FLAT_BUILD)/summary.txt
	@cat $<
	@if grep -q MISS $<; then echo "flat: FAIL, limits missed above"; exit 1; fi
.PHONY: top-flat

# Known faults, each of which the flat timing has to refuse with its own
# message: one tile's parasitics with every tenth net left out, or with its
# port nets left out, a missing parasitics file, a cell that no library holds
# and a clock without a source
flat_faults = $(FLAT_BUILD)/faults
flat_fault_run = $(flat_env) FLOW_CORNER=SS SIGNOFF_MODE=func FLOW_LIBS="$(call flat_libs,SS)" \
  FLOW_OUTPUT=$(flat_faults)/$(1).txt $(2) $(PNR) -log $(flat_faults)/$(1).log scripts/flat_timing.tcl > /dev/null 2>&1
flat_refused = grep -h -E -- '$(2)' $(flat_faults)/$(1).log | head -n 3 && echo "$(1): refused"
top-flat-faults: $(flat_levels) $(top_sdc) scripts/flat_timing.tcl flow/common/setup.tcl
	rm -rf $(flat_faults) && mkdir -p $(flat_faults)
	awk '/^\*D_NET / { nets++; skip = nets % 10 == 0 } !skip { print } /^\*END/ { skip = 0 }' \
	  $(FLAT_BUILD)/$(tile_design).spef > $(flat_faults)/partial.spef
	! $(call flat_fault_run,partial,FLOW_INSTANCE_SPEFS=tile_5=$(flat_faults)/partial.spef)
	$(call flat_refused,partial,parasitics tile_5 .* FAIL)
	awk '/^\*D_NET / { block = ""; inside = 1 } \
	  inside { block = block $$0 "\n"; if (/^\*P /) port = 1; if (/^\*END/) { if (!port) printf "%s", block; inside = port = 0 }; next } \
	  { print }' $(FLAT_BUILD)/$(tile_design).spef > $(flat_faults)/ports.spef
	! $(call flat_fault_run,ports,FLOW_INSTANCE_SPEFS=tile_5=$(flat_faults)/ports.spef)
	$(call flat_refused,ports,parasitics tile_5 .* [1-9][0-9]* loaded nets without +FAIL)
	! $(call flat_fault_run,missing,FLOW_INSTANCE_SPEFS=tile_2=$(flat_faults)/missing.spef)
	$(call flat_refused,missing,missing or empty input .*missing.spef)
	awk '!done && /^ [A-Za-z0-9]+_ASAP7_75t_[RL] / { sub(/_ASAP7_75t_[RL] /, "_ASAP7_75t_X "); done = 1 } { print }' \
	  $(FLAT_BUILD)/$(tile_design).v > $(flat_faults)/unlinked.v
	! $(call flat_fault_run,unlinked,FLOW_TILE_NETLIST=$(flat_faults)/unlinked.v)
	$(call flat_refused,unlinked,does not link)
	sed 's/^create_clock -name ring_clk .*/create_clock -name ring_clk -period $$ring_period/' $(top_sdc) \
	  > $(flat_faults)/virtual_clock.sdc
	! $(call flat_fault_run,virtual_clock,FLOW_SDC=$(flat_faults)/virtual_clock.sdc)
	$(call flat_refused,virtual_clock,constraints leave gaps)
.PHONY: top-flat-faults

# The tile's setup slack on each clk_core chain end, from its sign-off run,
# may be no larger than the flat slack through that end, so that repair in the
# tile cannot spend what the chip's path needs
SCAN_BUDGET_TILE ?= build/signoff/$(tile_design)/timing/func/SS/sta.tsv
scan-budget-check: $(FLAT_BUILD)/func_SS.txt scripts/scan_budget.py
	python3 scripts/scan_budget.py --tile $(SCAN_BUDGET_TILE) --flat $(FLAT_BUILD)/func_SS.txt
.PHONY: scan-budget-check

# The check of the check: the flat result with one chain end 1 ps below the
# tile's slack has to be refused
scan-budget-fault: $(FLAT_BUILD)/func_SS.txt scripts/scan_budget.py
	mkdir -p $(flat_faults)
	slack=$$(awk -F'\t' '$$1 == "slack" && $$2 == "max" && $$3 == "output setup" && $$6 == "scan_out[2]" { printf "%+.1f", $$5 * 1000 - 1 }' \
	  $(SCAN_BUDGET_TILE)); test -n "$$slack"; \
	awk -v slack="$$slack" '!done && / chain end tile_[0-9]+\/scan_out\[2\] / { sub(/[+-][0-9]+\.[0-9] ps/, slack " ps"); done = 1 } { print }' \
	  $(FLAT_BUILD)/func_SS.txt > $(flat_faults)/scan_budget.txt
	! python3 scripts/scan_budget.py --tile $(SCAN_BUDGET_TILE) --flat $(flat_faults)/scan_budget.txt > $(flat_faults)/scan_budget.log
	grep -h 'scan_out\[2\].*MISS' $(flat_faults)/scan_budget.log
	@echo "scan budget: the lowered flat slack is refused"
.PHONY: scan-budget-fault
