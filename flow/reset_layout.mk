# Four-state reset runs of the routed layouts: the tile's netlist alone, and
# the chip's over it, each with the kit's cell models, one run for each reset.
# A run passes as in the RTL's reset check: the simulator exits with 0 and
# the bench's last line is BENCH PASS.

reset_layout_dir = build/reset_layout
reset_layout_models = $(scan_sim_rvt) $(scan_sim_lvt)
reset_layout_top = $(top_build)/final/$(top_design)

$(reset_layout_dir)/ttd_tile.v: $(tile_final).odb scripts/scan_netlist.tcl
	@mkdir -p $(@D)
	FLOW_INPUT=$< FLOW_OUTPUT=$@ $(call run_pnr,scripts/scan_netlist.tcl,$(@D)/netlist.log)

# $(1) level, $(2) file list, $(3) folder
define reset_layout_runs
failed=0; \
for reset in core ring; do \
  log=$(3)/$(1)_$$reset.log; \
  $(call run_sim,$(2),$(1)_reset_tb,$(SIM_TOP_FLAGS) +reset=$$reset +core_period_ns=1.0 +ring_period_ns=20.0,$$log,$(reset_layout_models)); \
  status=$$?; \
  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then echo "$(1) $$reset reset, layout: pass"; \
  else echo "$(1) $$reset reset, layout: FAIL, exit $$status, see $$log"; grep -m 1 'BENCH FAIL' $$log || tail -n 5 $$log; failed=1; fi; \
done; test $$failed -eq 0
endef

reset-layout: $(reset_layout_dir)/ttd_tile.v $(reset_layout_top).odb $(scan_sim_lvt)
	@printf '%s\n' rtl/ttd_pkg.sv $(reset_layout_dir)/ttd_tile.v tb/tile_reset_tb.sv > $(reset_layout_dir)/tile.f
	@printf '%s\n' rtl/ttd_pkg.sv rtl/cuanza_pkg.sv $(reset_layout_top).v $(reset_layout_dir)/ttd_tile.v \
	  sim/fakeram_256x64.sv tb/top_reset_tb.sv > $(reset_layout_dir)/top.f
	@$(call reset_layout_runs,tile,$(reset_layout_dir)/tile.f,$(reset_layout_dir))
	@$(call reset_layout_runs,top,$(reset_layout_dir)/top.f,$(reset_layout_dir))
.PHONY: reset-layout

# The check of the check: the routed tile's netlist with the D input of the
# cascade's bsum_out_valid register left unknown; the tile's core run has to
# fail on that output
reset-layout-fault: $(reset_layout_dir)/ttd_tile.v $(scan_sim_lvt)
	@rm -rf $(reset_layout_dir)/fault && mkdir -p $(reset_layout_dir)/fault
	@awk '/cascade\.bsum_out_valid\$$/ { inside = 1 } inside && /\.D\(/ { sub(/\.D\([^)]*\)/, ".D(1'"'"'bx)"); inside = 0; changed++ } \
	  { print } END { if (changed != 1) exit 1 }' $(reset_layout_dir)/ttd_tile.v > $(reset_layout_dir)/fault/ttd_tile.v
	@printf '%s\n' rtl/ttd_pkg.sv $(reset_layout_dir)/fault/ttd_tile.v tb/tile_reset_tb.sv > $(reset_layout_dir)/fault/tile.f
	@if ( $(call reset_layout_runs,tile,$(reset_layout_dir)/fault/tile.f,$(reset_layout_dir)/fault) ); then \
	  echo "reset check passed a netlist with bsum_out_valid left unknown"; exit 1; fi
	@grep -q 'BENCH FAIL core reset: bsum_out_valid=x' $(reset_layout_dir)/fault/tile_core.log
	@echo "reset check of the layout failed on the planted fault, as it should"
.PHONY: reset-layout-fault
