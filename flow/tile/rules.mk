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

# Placement stitches the scan chains and places the spares with scripts of its own
$(tile_build)/place/inputs.sha: flow/tile/stitch.tcl flow/common/spares.tcl

# Clock tree, routing and the final database, each a stage as above. From the
# tree on, hold is repaired and reported at the fast corner as well.
tile_fast_libs = $(call corner_libs,$(tile_vt),FF)
$(eval $(call stage_rules,tile,cts,$(tile_place).odb))
$(eval $(call stage_rules,tile,route,$(tile_build)/cts/$(tile_design).odb))
$(eval $(call stage_rules,tile,final,$(tile_build)/route/$(tile_design).odb))
$(foreach stage,cts route final,$(tile_build)/$(stage)/inputs.sha): flow/tile/reports.tcl $(tile_fast_libs)
$(foreach stage,cts route final,$(tile_build)/$(stage)/$(tile_design).odb): private export FLOW_FAST_LIBS = $(tile_fast_libs)
$(foreach stage,cts route final,$(tile_build)/$(stage)/$(tile_design).odb): private export FLOW_LIBRARY_NOTES = $(PNR_LIBRARY_NOTES)

tile_final = $(tile_build)/final/$(tile_design)

# GDS of the final DEF with the kit's cell layouts
tile_cell_gds = $(foreach vt,$(tile_vt),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
tile-gds: $(tile_final).gds
.PHONY: tile-gds
$(tile_final).gds: $(tile_final).odb flow/common/gds.py
	klayout -zz -r flow/common/gds.py -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(abspath $(tile_lefs))" -rd cells="$(tile_cell_gds)" -rd def_file=$(tile_final).def \
	  -rd out=$@ > $(@D)/gds.log 2>&1 || { tail -n 20 $(@D)/gds.log; exit 1; }
	@grep -h '^gds:' $(@D)/gds.log

# V1 cut corners over the whole GDS, a rule that the router does not know
tile-cut-check: $(tile_final).gds flow/common/cut_corners.py
	python3 flow/common/cut_corners.py $< | tee $(tile_build)/final/cut_corners.log
.PHONY: tile-cut-check

# Whole sign-off of the routed tile
tile-signoff: $(tile_final).gds
	signoff run signoff/$(tile_design).toml -j $(THREADS) --out build/signoff/$(tile_design)
.PHONY: tile-signoff

# Picture of the routed tile
tile-route-image: $(tile_build)/final/tile_route.png
.PHONY: tile-route-image
$(tile_build)/final/tile_route.png: $(tile_final).odb flow/common/image.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(tile_final).def FLOW_LEFS="$(tile_lefs)" FLOW_OUTPUT=$@ \
	openroad -no_splash -exit flow/common/image.tcl > $(@D)/image.log 2>&1 \
	  || { tail -n 20 $(@D)/image.log; exit 1; }

# Clock tree and cell mix of a stage against the tile's limits, the final
# one unless TILE_MEASURE names another
TILE_MEASURE ?= final
tile-measure: $(tile_build)/$(TILE_MEASURE)/$(tile_design).odb flow/tile/measure.tcl
	$(call stage_env,tile,$<,$(tile_build)/$(TILE_MEASURE),$(tile_sdc)) FLOW_FAST_LIBS="$(tile_fast_libs)" \
	FLOW_LIBRARY_NOTES="$(PNR_LIBRARY_NOTES)" \
	$(call run_pnr,flow/tile/measure.tcl,$(tile_build)/$(TILE_MEASURE)/measure.log)
	@grep -h '^measure:' $(tile_build)/$(TILE_MEASURE)/measure.log
.PHONY: tile-measure

# Known faults of the tree, the cell mix and the V1 cut corners, which the
# measure and the cut check have to refuse
tile_measure_run = $(call stage_env,tile,$(tile_faults)/$(1).odb,$(tile_faults),$(tile_sdc)) \
  FLOW_FAST_LIBS="$(tile_fast_libs)" FLOW_LIBRARY_NOTES="$(PNR_LIBRARY_NOTES)" \
  $(PNR) -log $(tile_faults)/$(1).log flow/tile/measure.tcl > /dev/null 2>&1
tile-route-faults: $(tile_build)/cts/$(tile_design).odb flow/common/faults.tcl flow/tile/measure.tcl
	mkdir -p $(tile_faults)
	FLOW_FAULT=slow_clock FLOW_INPUT=$< FLOW_OUTPUT=$(tile_faults)/slow_clock.odb \
	$(call run_pnr,flow/common/faults.tcl,$(tile_faults)/slow_clock_fault.log)
	! $(call tile_measure_run,slow_clock)
	$(call refused,slow_clock,MISS$$)
	grep -h 'insertion delay clk_core' $(tile_faults)/slow_clock.log
	FLOW_FAULT=slvt FLOW_INPUT=$< FLOW_OUTPUT=$(tile_faults)/slvt.odb \
	FLOW_SLVT_LEF=$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(call run_pnr,flow/common/faults.tcl,$(tile_faults)/slvt_fault.log)
	! $(call tile_measure_run,slvt)
	$(call refused,slvt,SLVT cells.*MISS)
	grep -h 'SLVT cells' $(tile_faults)/slvt.log
	python3 flow/common/cut_corners.py --plant $(tile_faults)/cut_corners.gds
	! python3 flow/common/cut_corners.py $(tile_faults)/cut_corners.gds > $(tile_faults)/cut_corners.log
	$(call refused,cut_corners,[1-9][0-9]* corners under)
.PHONY: tile-route-faults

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

# Views of the routed tile, written as those of the placed one but from the
# final database with its tree and extracted wires. They go to a folder of
# their own while the top is still built from the placed tile's.
tile_routed_views = build/flow_tile/routed_views
tile-routed-views: $(tile_routed_views)/$(tile_design).lef \
  $(foreach corner,SS TT FF,$(tile_routed_views)/$(tile_design)_$(corner).lib)
.PHONY: tile-routed-views

$(tile_routed_views)/$(tile_design).lef: $(tile_final).odb flow/common/abstract.tcl
	mkdir -p $(@D)
	FLOW_INPUT=$< FLOW_OUTPUT=$@ $(call run_pnr,flow/common/abstract.tcl,$(@D)/abstract.log)

$(tile_routed_views)/$(tile_design)_views.sdc: $(tile_sdc)
	mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

$(tile_routed_views)/$(tile_design)_%.lib: $(tile_final).odb $(tile_routed_views)/$(tile_design)_views.sdc \
    flow/common/timing_view.tcl flow/common/setup.tcl
	FLOW_DESIGN=$(tile_design) FLOW_INPUT=$< FLOW_SDC=$(tile_routed_views)/$(tile_design)_views.sdc FLOW_CORNER=$* \
	FLOW_LIBS="$(call corner_libs,$(tile_vt),$*)" FLOW_PLATFORM=$(PLATFORM_DIR) FLOW_OUTPUT=$@ SIGNOFF_MODE=func \
	$(call run_pnr,flow/common/timing_view.tcl,$(@D)/timing_$*.log)

# Corner order of the routed tile's views, which the top is built and timed
# with: each corner's view must carry that corner's delays, so every
# clock-to-output arc has to fall by 5% or more from SS to TT and from TT to
# FF (scripts/check_views.py). The fault gives the SS view as the FF one.
views_check = python3 scripts/check_views.py $(foreach corner,SS TT FF,$(corner)=$(1)_$(corner).lib)
tile-views-check: $(foreach corner,SS TT FF,$(tile_routed_views)/$(tile_design)_$(corner).lib) scripts/check_views.py
	$(call views_check,$(tile_routed_views)/$(tile_design))
tile-views-fault: $(foreach corner,SS TT,$(tile_routed_views)/$(tile_design)_$(corner).lib) scripts/check_views.py
	@if python3 scripts/check_views.py $(foreach corner,SS TT,$(corner)=$(tile_routed_views)/$(tile_design)_$(corner).lib) \
	  FF=$(tile_routed_views)/$(tile_design)_SS.lib > $(tile_routed_views)/views_fault.log 2>&1; then \
	  echo "views check passed the SS view given as the FF one"; exit 1; fi
	@grep -m 1 '^views: FAIL' $(tile_routed_views)/views_fault.log
	@tail -n 1 $(tile_routed_views)/views_fault.log
	@echo "views check failed on the planted fault, as it should"
.PHONY: tile-views-check tile-views-fault

# Floorplan targets held on the placed tile
tile-check: $(tile_place).odb scripts/check_floorplan.tcl scripts/spare_islands.tcl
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

# Equivalence of the placed netlist with the RTL, scan_en held at 0. The scan
# outputs, which the RTL ties low, are left out.
tile-equiv: $(tile_place).odb
	$(call run_equiv,$(realpath build)/flow_tile/equiv,$(tile_design),$(abspath $(tile_rtl)),$(abspath $(tile_place).v),$(tile_libs),clk_core ring_clk,scan_en=0,$(tile_build)/synth/stages,,scan_out)
.PHONY: tile-equiv

# Constraints and taps of the placed tile before routing
tile-early: $(tile_place).odb
	@test -f signoff/$(tile_design).toml || { echo "signoff/$(tile_design).toml is missing"; exit 1; }
	signoff run signoff/$(tile_design).toml -j $(THREADS) --early $(tile_place).def --out build/flow_tile/early
.PHONY: tile-early

# Known faults, each of which the placement stage, the floorplan check or the
# equivalence check has to refuse with its own message. Three of them are a
# missing spare island, a spare flop on a chain and a core past its
# utilization.
tile_faults = build/flow_tile/faults
tile_scan = $(tile_build)/scan/$(tile_design).odb
tile_place_run = $(PNR) -log $(tile_faults)/$(1).log flow/tile/place.tcl > /dev/null 2>&1
tile_check_run = FLOW_DEF=$(tile_faults)/$(1).def FLOW_LEFS="$(tile_lefs)" \
  $(PNR) -log $(tile_faults)/$(1).log scripts/check_floorplan.tcl > /dev/null 2>&1
refused = grep -q -- '$(2)' $(tile_faults)/$(1).log && echo "$(1): refused"
tile-faults: $(tile_scan) $(tile_place).odb flow/common/faults.tcl scripts/check_floorplan.tcl scripts/spare_islands.tcl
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
	$(call refused,macro,$(PNR_ILLEGAL_MACRO))
	FLOW_FAULT=supply FLOW_INPUT=$(tile_scan) FLOW_OUTPUT=$(tile_faults)/supply.odb \
	$(call run_pnr,flow/common/faults.tcl,$(tile_faults)/supply_fault.log)
	! $(call stage_env,tile,$(tile_faults)/supply.odb,$(tile_faults),$(tile_sdc)) $(call tile_place_run,supply)
	$(call refused,supply,$(PNR_UNCONNECTED_SUPPLY))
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
	FLOW_FAULT=spare_island FLOW_INPUT=$(tile_place).odb FLOW_OUTPUT=$(tile_faults)/spare_island.def \
	$(call run_pnr,flow/common/faults.tcl,$(tile_faults)/spare_island_fault.log)
	! $(call tile_check_run,spare_island)
	$(call refused,spare_island,MISS spare island r0_c0 is missing)
	FLOW_FAULT=spare_chain FLOW_INPUT=$(tile_place).odb FLOW_OUTPUT=$(tile_faults)/spare_chain.def \
	$(call run_pnr,flow/common/faults.tcl,$(tile_faults)/spare_chain_fault.log)
	! $(call tile_check_run,spare_chain)
	$(call refused,spare_chain,MISS spare flop spare_r1_c1_sdfh_0/SI reaches)
	FLOW_FAULT=crowded FLOW_INPUT=$(tile_place).odb FLOW_OUTPUT=$(tile_faults)/crowded.def \
	$(call run_pnr,flow/common/faults.tcl,$(tile_faults)/crowded_fault.log)
	! $(call tile_check_run,crowded)
	$(call refused,crowded,MISS utilization [0-9.]*% with the spares)
	awk '!done && /^ *BUFx[0-9a-z]+_ASAP7_75t_[LR] output[0-9]+ / { sub(/BUFx[0-9a-z]+_/, "INVx2_"); done = 1 } { print }' \
	  $(tile_place).v > $(tile_faults)/inverted_output.v
	$(call run_equiv,$(realpath build)/flow_tile/faults/equiv,$(tile_design),$(abspath $(tile_rtl)),$(abspath $(tile_faults)/inverted_output.v),$(tile_libs),clk_core ring_clk,scan_en=0,$(tile_build)/synth/stages,1,scan_out)
	@echo "inverted_output: refused"
.PHONY: tile-faults

tile: tile-place tile-check tile-image tile-abstract tile-views
.PHONY: tile

tile-ci: tile tile-faults tile-equiv tile-early
.PHONY: tile-ci

CI_TARGETS += tile-ci

