# Four-state reset check of both levels in the simulator, one run for each reset

reset_check_makefile := $(lastword $(MAKEFILE_LIST))

ifndef SIM
include tools/tools.mk
endif

FLOW_HOME ?= /opt/orfs/flow

# RTL under check; point it at a modified copy to check that copy instead
RESET_CHECK_RTL ?= rtl
reset_check_dir = build/reset_check/run_$(notdir $(RESET_CHECK_RTL))
reset_check_cells = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Files of a level from its design description, the RTL taken from RESET_CHECK_RTL:
# $(1) design description, $(2) further files
reset_check_files = { python3 -c 'import json; design = json.load(open("$(1)")); \
  print("\n".join("$(RESET_CHECK_RTL)/" + name[4:] if name.startswith("rtl/") else name for name in design["files"]))' \
  && printf '%s\n' $(2); }

reset_check_clocks = python3 -c 'import json; design = json.load(open("$(1)")); \
  periods = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}; \
  print("+core_period_ns=%s +ring_period_ns=%s" % (periods["clk_core"], periods["ring_clk"]))'

# A run passes when the simulator exits with 0 and the bench's last line is BENCH PASS
reset-check:
	@mkdir -p $(reset_check_dir)
	@$(call reset_check_files,designs/ttd_tile.json,tb/tile_reset_tb.sv) > $(reset_check_dir)/tile.f
	@$(call reset_check_files,designs/cuanza_ttd.json,sim/fakeram_256x64.sv tb/top_reset_tb.sv) > $(reset_check_dir)/top.f
	@$(call reset_check_clocks,designs/ttd_tile.json) > $(reset_check_dir)/tile.clocks
	@$(call reset_check_clocks,designs/cuanza_ttd.json) > $(reset_check_dir)/top.clocks
	@failed=0; \
	for run in tile:core tile:ring top:core top:ring; do \
	  level=$${run%:*}; reset=$${run#*:}; \
	  log=$(reset_check_dir)/$${level}_$${reset}.log; \
	  start=$$(date +%s%N); \
	  $(call run_sim,$(reset_check_dir)/$$level.f,$${level}_reset_tb,$(SIM_TOP_FLAGS) +reset=$$reset $$(cat $(reset_check_dir)/$$level.clocks),$$log,$(reset_check_cells)); \
	  status=$$?; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	    echo "$$level $$reset reset: pass in $$milliseconds ms"; \
	  else \
	    echo "$$level $$reset reset: FAIL in $$milliseconds ms, exit $$status, see $$log"; \
	    grep -m 1 'BENCH FAIL' $$log || tail -n 5 $$log; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0

# The check of the check: a copy of the RTL in which the tile cascade's
# bsum_out_valid keeps its value through a reset. The tile's core run has to
# fail on that output.
reset_fault_rtl = build/reset_check/valid_fault

reset-check-fault:
	@rm -rf $(reset_fault_rtl) && mkdir -p $(reset_fault_rtl) && cp rtl/*.sv $(reset_fault_rtl)/
	@sed -i "/bsum_out_valid <= 1'b0;/d" $(reset_fault_rtl)/tile_cascade.sv
	@test "$$(diff rtl/tile_cascade.sv $(reset_fault_rtl)/tile_cascade.sv | grep -c '^<')" = 1
	@if $(MAKE) --no-print-directory -f $(reset_check_makefile) reset-check RESET_CHECK_RTL=$(reset_fault_rtl); then \
	  echo "reset check passed a copy with a reset removed"; exit 1; \
	fi
	@grep -q 'BENCH FAIL core reset: bsum_out_valid=x' build/reset_check/run_$(notdir $(reset_fault_rtl))/tile_core.log
	@echo "reset check failed on the planted fault, as it should"

.PHONY: reset-check reset-check-fault
