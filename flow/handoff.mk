# Hand-off views of both levels from the final databases that sign-off passed


# The views go into one folder. They are written only from what this build
# already holds, so a missing input stops the target instead of being built.
HANDOFF = build/handoff
handoff_work = build/flow_handoff
handoff_verdict = PASS
handoff_corners = SS TT FF
handoff_modes = func shift

# Per level: final database, timing views, sign-off run and bench figures.
# Release 1.3 takes the tile of release 1.2 and the top of the ECO.
tile_handoff = $(tile_final)
handoff_tile_views = $(tile_routed_views)
top_handoff = $(eco_final)
tile_handoff_run = $(tile_design)
top_handoff_run = $(top_design)_eco
handoff_report = build/signoff/$($(1)_handoff_run)/report.json
tile_handoff_figures = bsum_latency_cycles
top_handoff_figures = bsum_latency_cycles elem_latency_cycles
top_supply_layers = M8 M9

handoff_inputs = $(foreach level,tile top,$(addprefix $($(level)_handoff),.odb .def .gds) \
    $(call handoff_report,$(level))) \
  $(handoff_tile_views)/$(tile_design).lef $(foreach corner,$(handoff_corners),$(handoff_tile_views)/$(tile_design)_$(corner).lib)

# The top at a corner: its cells, the clock buffers, the SRAM's view, which
# is typical only, and the tile's view of that corner
handoff_top_libs = $(call corner_libs,$(top_vt),$(1)) $(PLATFORM_LIB)/asap7sc7p5t_INVBUF_$(top_clock_vt)_$(1)_nldm_220122.lib.gz \
  $(PLATFORM_LIB)/fakeram_256x64.lib $(handoff_tile_views)/$(tile_design)_$(1).lib

# Timing view of the top at one corner, in a session of its own
define handoff_top_view
FLOW_DESIGN=$(top_design) FLOW_INPUT=$(top_handoff).odb FLOW_SDC=$(handoff_work)/$(top_design)_views.sdc FLOW_CORNER=$(1) \
  FLOW_LIBS="$(call handoff_top_libs,$(1))" FLOW_PLATFORM=$(PLATFORM_DIR) FLOW_TOOL_HOOKS=$(PNR_HOOKS) \
  FLOW_OUTPUT=$(handoff_work)/$(top_design)_$(1).lib SIGNOFF_MODE=func \
  $(call run_pnr,flow/handoff/timing_view.tcl,$(handoff_work)/$(top_design)_timing_$(1).log)
cp $(handoff_work)/$(top_design)_$(1).lib $(HANDOFF)/

endef

# Constraints of a level in one mode, written flat: $(1) level, $(2) mode
define handoff_sdc
FLOW_INPUT=$($(1)_handoff).odb FLOW_SPEF=$(HANDOFF)/$($(1)_design).spef \
  FLOW_LIBS="$($(1)_libs) $(if $(filter top,$(1)),$(top_clock_libs))" FLOW_PLATFORM=$(PLATFORM_DIR) FLOW_TOOL_HOOKS=$(PNR_HOOKS) \
  FLOW_SDC=$($(1)_sdc) SIGNOFF_MODE=$(2) FLOW_OUTPUT=$(HANDOFF)/$($(1)_design)_$(2).sdc \
  $(call run_pnr,flow/handoff/sdc.tcl,$(handoff_work)/$($(1)_design)_$(2)_sdc.log)

endef

handoff_files = latencies.json \
  $(foreach design,$(tile_design) $(top_design),$(addprefix $(design),.gds .lef .v .pg.v .spef) \
    $(foreach corner,$(handoff_corners),$(design)_$(corner).lib) $(foreach mode,$(handoff_modes),$(design)_$(mode).sdc))

handoff: FORCE
	@for file in $(handoff_inputs); do test -s $$file || { echo "handoff: $$file is missing"; exit 1; }; done
	rm -rf $(HANDOFF) $(handoff_work) && mkdir -p $(HANDOFF) $(handoff_work)

# Sign-off runs on this build, and the latencies that their benches measured
	python3 flow/handoff/figures.py --name $(tile_design) --run $(tile_handoff_run) \
	  --report $(call handoff_report,tile) \
	  --verdict $(handoff_verdict) --figures $(tile_handoff_figures) --output $(HANDOFF)/latencies.json
	python3 flow/handoff/figures.py --name $(top_design) --run $(top_handoff_run) \
	  --report $(call handoff_report,top) \
	  --verdict $(handoff_verdict) --figures $(top_handoff_figures) --output $(HANDOFF)/latencies.json

# Abstracts: the tile's as the top was built and signed off with it. The
# top's grid has no pins of its own, so a copy of its database gets them on
# the mesh.
	cp $(handoff_tile_views)/$(tile_design).lef $(HANDOFF)/
	FLOW_INPUT=$(top_handoff).odb FLOW_SUPPLY_LAYERS="$(top_supply_layers)" FLOW_OUTPUT=$(handoff_work)/$(top_design)_pins.odb \
	  $(call run_pnr,flow/handoff/supply_pins.tcl,$(handoff_work)/$(top_design)_pins.log)
	FLOW_INPUT=$(handoff_work)/$(top_design)_pins.odb FLOW_OUTPUT=$(HANDOFF)/$(top_design).lef \
	  $(call run_pnr,flow/common/abstract.tcl,$(handoff_work)/$(top_design)_abstract.log)

# Layouts: the top's holds the tile's at each tile and an empty cell at each SRAM
	cp $(tile_handoff).gds $(top_handoff).gds $(HANDOFF)/

# Netlists and parasitics. The netlists with supplies take the top's supply
# ports from the same copy as its abstract.
	FLOW_INPUT=$(tile_handoff).odb FLOW_PLATFORM=$(PLATFORM_DIR) FLOW_OUTPUT=$(HANDOFF)/$(tile_design) \
	  $(call run_pnr,scripts/flat_parasitics.tcl,$(handoff_work)/$(tile_design)_parasitics.log)
	FLOW_INPUT=$(top_handoff).odb FLOW_PLATFORM=$(PLATFORM_DIR) FLOW_OUTPUT=$(HANDOFF)/$(top_design) \
	  $(call run_pnr,scripts/flat_parasitics.tcl,$(handoff_work)/$(top_design)_parasitics.log)
	FLOW_INPUT=$(tile_handoff).odb FLOW_OUTPUT=$(HANDOFF)/$(tile_design).pg.v \
	  $(call run_pnr,flow/handoff/pg_netlist.tcl,$(handoff_work)/$(tile_design)_pg.log)
	FLOW_INPUT=$(handoff_work)/$(top_design)_pins.odb FLOW_OUTPUT=$(HANDOFF)/$(top_design).pg.v \
	  $(call run_pnr,flow/handoff/pg_netlist.tcl,$(handoff_work)/$(top_design)_pg.log)

# Timing views: the tile's as the top's sign-off read them, the top's written
# the same way, from constraints without set_driving_cell, since the model
# counts the driving cell into every arc of an input
	cp $(foreach corner,$(handoff_corners),$(handoff_tile_views)/$(tile_design)_$(corner).lib) $(HANDOFF)/
	grep -v '^ *set_driving_cell' $(top_sdc) > $(handoff_work)/$(top_design)_views.sdc
	$(foreach corner,$(handoff_corners),$(call handoff_top_view,$(corner)))

# Constraints of each mode
	$(foreach level,tile top,$(foreach mode,$(handoff_modes),$(call handoff_sdc,$(level),$(mode))))

	python3 flow/handoff/manifest.py $(HANDOFF) --output $(HANDOFF)/manifest.json $(handoff_files)
.PHONY: handoff

# Corner order of the hand-off's timing views of both levels, as for the
# tile's routed views (tile-views-check)
handoff-views-check: FORCE
	$(foreach design,$(tile_design) $(top_design),$(call views_check,$(HANDOFF)/$(design)) &&) true
.PHONY: handoff-views-check
