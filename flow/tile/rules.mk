# Tile: synthesis, layout stages and their checks


tile_design = ttd_tile
tile_build = build/$(tile_design)
tile_rtl ?= rtl/ttd_pkg.sv rtl/clock_gate.sv rtl/sync_cell.sv $(sort $(wildcard rtl/tile_*.sv)) rtl/ttd_tile.sv
tile_sdc = constraints/ttd_tile.sdc
tile_vt ?= RVT LVT
tile_libs = $(call corner_libs,$(tile_vt),SS)
tile_lefs = $(call cell_lefs,$(tile_vt))
tile_place = $(tile_build)/place/$(tile_design)

$(eval $(call synth_rules,tile))
$(eval $(call stage_rules,tile,floorplan,$(tile_build)/synth/$(tile_design).v))
$(eval $(call stage_rules,tile,pins,$(tile_build)/floorplan/$(tile_design).odb))
$(eval $(call stage_rules,tile,pdn,$(tile_build)/pins/$(tile_design).odb))
$(eval $(call stage_rules,tile,scan,$(tile_build)/pdn/$(tile_design).odb))
$(eval $(call stage_rules,tile,place,$(tile_build)/scan/$(tile_design).odb))

# Abstract of the floorplanned tile, with its pins and supply straps, for the
# top to start from
tile-abstract: build/flow_tile/abstract/$(tile_design).lef
.PHONY: tile-abstract
build/flow_tile/abstract/$(tile_design).lef: $(tile_build)/pdn/$(tile_design).odb flow/common/abstract.tcl
	mkdir -p $(@D)
	FLOW_INPUT=$< FLOW_OUTPUT=$@ $(call run_pnr,flow/common/abstract.tcl,$(@D)/abstract.log)

# Views of the placed tile for the top: the abstract and one timing view a
# corner, each corner in a session of its own. Clocks are still ideal and the
# wires estimated, so the timing views are estimates.
tile_views = build/flow_tile/views
tile-views: $(tile_views)/$(tile_design).lef $(foreach corner,SS TT FF,$(tile_views)/$(tile_design)_$(corner).lib)
.PHONY: tile-views

$(tile_views)/$(tile_design).lef: $(tile_place).odb flow/common/abstract.tcl
	mkdir -p $(@D)
	FLOW_INPUT=$< FLOW_OUTPUT=$@ $(call run_pnr,flow/common/abstract.tcl,$(@D)/abstract.log)

# The timing model counts an input's driving cell into each of its arcs, so
# the views take the constraints without set_driving_cell.
$(tile_views)/$(tile_design)_views.sdc: $(tile_sdc)
	mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

$(tile_views)/$(tile_design)_%.lib: $(tile_place).odb $(tile_views)/$(tile_design)_views.sdc flow/common/timing_view.tcl \
    flow/common/setup.tcl
	FLOW_DESIGN=$(tile_design) FLOW_INPUT=$< FLOW_SDC=$(tile_views)/$(tile_design)_views.sdc FLOW_CORNER=$* \
	FLOW_LIBS="$(call corner_libs,$(tile_vt),$*)" FLOW_PLATFORM=$(PLATFORM_DIR) FLOW_OUTPUT=$@ SIGNOFF_MODE=func \
	$(call run_pnr,flow/common/timing_view.tcl,$(@D)/timing_$*.log)

# Floorplan targets held on the placed tile
tile-check: $(tile_place).odb scripts/check_floorplan.tcl
	FLOW_DEF=$(tile_place).def FLOW_LEFS="$(tile_lefs)" \
	$(call run_pnr,scripts/check_floorplan.tcl,$(tile_build)/place/check_floorplan.log)
	@grep -h 'floorplan:' $(tile_build)/place/check_floorplan.log
.PHONY: tile-check

# Picture of the placed tile
tile-image: $(tile_build)/place/tile_place.png
.PHONY: tile-image
$(tile_build)/place/tile_place.png: $(tile_place).odb flow/common/image.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(tile_place).def FLOW_LEFS="$(tile_lefs)" FLOW_OUTPUT=$@ \
	openroad -no_splash -exit flow/common/image.tcl > $(tile_build)/place/image.log 2>&1 \
	  || { tail -n 20 $(tile_build)/place/image.log; exit 1; }

# Equivalence of the placed netlist with the RTL, scan_en held at 0
tile-equiv: $(tile_place).odb
	$(call run_equiv,$(realpath build)/flow_tile/equiv,$(tile_design),$(abspath $(tile_rtl)),$(abspath $(tile_place).v),$(tile_libs),clk_core ring_clk,scan_en=0,$(tile_build)/synth/stages)
.PHONY: tile-equiv

# Constraints and taps of the placed tile before routing
tile-early: $(tile_place).odb
	@test -f signoff/$(tile_design).toml || { echo "signoff/$(tile_design).toml is missing"; exit 1; }
	signoff run signoff/$(tile_design).toml -j $(THREADS) --early $(tile_place).def --out build/flow_tile/early
.PHONY: tile-early

# Known faults, each of which the placement stage, the floorplan check or the
# equivalence check has to refuse with its own message
tile_faults = build/flow_tile/faults
tile_scan = $(tile_build)/scan/$(tile_design).odb
tile_place_run = $(PNR) -log $(tile_faults)/$(1).log flow/tile/place.tcl > /dev/null 2>&1
tile_check_run = FLOW_DEF=$(tile_faults)/$(1).def FLOW_LEFS="$(tile_lefs)" \
  $(PNR) -log $(tile_faults)/$(1).log scripts/check_floorplan.tcl > /dev/null 2>&1
refused = grep -q -- '$(2)' $(tile_faults)/$(1).log && echo "$(1): refused"
tile-faults: $(tile_scan) $(tile_place).odb flow/common/faults.tcl scripts/check_floorplan.tcl
	rm -rf $(tile_faults) && mkdir -p $(tile_faults)
	{ cat $(tile_sdc); echo 'set_false_path -to [get_ports no_such_port]'; } > $(tile_faults)/unmatched.sdc
	! $(call stage_env,tile,$(tile_scan),$(tile_faults),$(tile_faults)/unmatched.sdc) $(call tile_place_run,unmatched)
	$(call refused,unmatched,constraints: \[WARNING STA)
	grep -v 'bsum_out_\*' $(tile_sdc) > $(tile_faults)/unconstrained.sdc
	! $(call stage_env,tile,$(tile_scan),$(tile_faults),$(tile_faults)/unconstrained.sdc) $(call tile_place_run,unconstrained)
	$(call refused,unconstrained,constraints leave gaps)
	FLOW_FAULT=macro FLOW_INPUT=$(tile_scan) FLOW_OUTPUT=$(tile_faults)/macro.odb \
	FLOW_MACRO_LEF=$(PLATFORM_DIR)/lef/fakeram_256x64.lef FLOW_MACRO=fakeram_256x64 \
	$(call run_pnr,flow/common/faults.tcl,$(tile_faults)/macro_fault.log)
	! $(call stage_env,tile,$(tile_faults)/macro.odb,$(tile_faults),$(tile_sdc)) $(call tile_place_run,macro)
	$(call refused,macro,ERROR DPL-0033)
	FLOW_FAULT=supply FLOW_INPUT=$(tile_scan) FLOW_OUTPUT=$(tile_faults)/supply.odb \
	$(call run_pnr,flow/common/faults.tcl,$(tile_faults)/supply_fault.log)
	! $(call stage_env,tile,$(tile_faults)/supply.odb,$(tile_faults),$(tile_sdc)) $(call tile_place_run,supply)
	$(call refused,supply,ERROR PSM-0069)
	awk '/^ *- ring_out \+ NET/ { found = 1 } found && /FIXED/ { $$4 += 48; found = 0 } { print }' \
	  $(tile_place).def > $(tile_faults)/moved_pin.def
	! $(call tile_check_run,moved_pin)
	$(call refused,moved_pin,MISS ring_out)
	awk '!done && /\+ PLACED \(/ { sub(/PLACED \( [0-9]+ [0-9]+ \)/, "PLACED ( 0 0 )"); done = 1 } { print }' \
	  $(tile_place).def > $(tile_faults)/keepout.def
	! $(call tile_check_run,keepout)
	$(call refused,keepout,lies outside the core)
	FLOW_FAULT=plain_flop FLOW_INPUT=$(tile_place).odb FLOW_OUTPUT=$(tile_faults)/plain_flop.def \
	$(call run_pnr,flow/common/faults.tcl,$(tile_faults)/plain_flop_fault.log)
	! $(call tile_check_run,plain_flop)
	$(call refused,plain_flop,MISS scan flop share)
	awk '!done && /^ *BUFx[0-9a-z]+_ASAP7_75t_[LR] output[0-9]+ / { sub(/BUFx[0-9a-z]+_/, "INVx2_"); done = 1 } { print }' \
	  $(tile_place).v > $(tile_faults)/inverted_output.v
	$(call run_equiv,$(realpath build)/flow_tile/faults/equiv,$(tile_design),$(abspath $(tile_rtl)),$(abspath $(tile_faults)/inverted_output.v),$(tile_libs),clk_core ring_clk,scan_en=0,$(tile_build)/synth/stages,1)
	@echo "inverted_output: refused"
.PHONY: tile-faults

tile: tile-place tile-check tile-image tile-abstract tile-views
.PHONY: tile

tile-ci: tile tile-faults tile-equiv tile-early
.PHONY: tile-ci

CI_TARGETS += tile-ci

