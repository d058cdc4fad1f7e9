# Top: synthesis against the tile abstract, layout stages and checks


top_design = cuanza_ttd
top_build = build/$(top_design)
top_rtl_files ?= rtl/cuanza_pkg.sv rtl/clock_gate.sv rtl/sync_cell.sv rtl/ram_256x64.sv rtl/feeder.sv \
  $(sort $(wildcard rtl/top_*.sv)) rtl/cuanza_ttd.sv
top_sdc = constraints/cuanza_ttd.sdc
top_parameters ?=
top_vt ?= RVT
top_place = $(top_build)/place/$(top_design)

# The tile as the top sees it: the abstract and timing views written from the
# routed tile (make tile-routed-views), or from the placed one with
# TOP_TILE_VIEWS=build/flow_tile/views. TOP_TILE_LIBS= on the command line
# gives a black box made from the LEF instead, with paths into and out of the
# tiles untimed.
TOP_TILE_VIEWS ?= build/flow_tile/routed_views
top_tile_views = $(TOP_TILE_VIEWS)
TOP_TILE_LEF ?= $(top_tile_views)/ttd_tile.lef
TOP_TILE_LIBS ?= $(top_tile_views)/ttd_tile_SS.lib
TOP_TILE_FAST_LIBS ?= $(top_tile_views)/ttd_tile_FF.lib
top_box = $(if $(TOP_TILE_LIBS),,$(top_build)/synth/ttd_tile_box.sv)

top_rtl = $(top_rtl_files) $(top_box)
top_libs = $(call corner_libs,$(top_vt),SS) $(PLATFORM_LIB)/fakeram_256x64.lib $(TOP_TILE_LIBS)
top_fast_libs = $(call corner_libs,$(top_vt),FF) $(PLATFORM_LIB)/fakeram_256x64.lib $(TOP_TILE_FAST_LIBS)
top_lefs = $(call cell_lefs,$(top_vt) $(top_clock_vt)) $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(TOP_TILE_LEF)

# The clock trees take their buffers from the LVT cells, whose Liberty the
# stages from the tree on read beside the rest
top_clock_vt = LVT
top_clock_libs = $(PLATFORM_LIB)/asap7sc7p5t_INVBUF_$(top_clock_vt)_SS_nldm_220122.lib.gz
top_clock_fast_libs = $(PLATFORM_LIB)/asap7sc7p5t_INVBUF_$(top_clock_vt)_FF_nldm_220122.lib.gz

$(top_build)/synth/ttd_tile_box.sv: $(TOP_TILE_LEF) flow/top/tile_box.tcl
	mkdir -p $(@D)
	FLOW_LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(TOP_TILE_LEF)" FLOW_OUTPUT=$@ \
	$(call run_pnr,flow/top/tile_box.tcl,$(@D)/tile_box.log)

$(eval $(call synth_rules,top))
$(eval $(call stage_rules,top,floorplan,$(top_build)/synth/$(top_design).v))
$(eval $(call stage_rules,top,pdn,$(top_build)/floorplan/$(top_design).odb))
$(eval $(call stage_rules,top,scan,$(top_build)/pdn/$(top_design).odb))
$(eval $(call stage_rules,top,place,$(top_build)/scan/$(top_design).odb))

# Placement stitches the top's own scan chains, plans the repeaters of the
# long links and places the spares with scripts of its own
$(top_build)/place/inputs.sha: flow/top/stitch.tcl flow/top/fences.tcl flow/top/repeaters.tcl flow/common/spares.tcl \
  $(PNR_HOOKS)

# Clock trees, routing and the final database, each a stage as above. From
# the trees on, hold is repaired and reported at the fast corner as well.
$(eval $(call stage_rules,top,cts,$(top_place).odb))
$(eval $(call stage_rules,top,route,$(top_build)/cts/$(top_design).odb))
$(eval $(call stage_rules,top,final,$(top_build)/route/$(top_design).odb))
$(foreach stage,cts route final,$(top_build)/$(stage)/inputs.sha): flow/top/reports.tcl flow/top/repeaters.tcl \
  flow/top/clock_trunk.tcl flow/top/constraints.tcl flow/top/fences.tcl $(PNR_HOOKS) $(top_fast_libs) $(top_clock_libs) $(top_clock_fast_libs)
$(foreach stage,place cts route final,$(top_build)/$(stage)/$(top_design).odb): private export FLOW_TOOL_HOOKS = $(PNR_HOOKS)
$(foreach stage,cts route final,$(top_build)/$(stage)/$(top_design).odb): private top_libs += $(top_clock_libs)
$(foreach stage,cts route final,$(top_build)/$(stage)/$(top_design).odb): private export FLOW_FAST_LIBS = \
  $(top_fast_libs) $(top_clock_fast_libs)

# Aligned channel pins and the top's floorplan targets, on the placed top
top-check: $(top_place).odb scripts/check_channels.tcl scripts/spare_islands.tcl
	FLOW_DEF=$(top_place).def FLOW_LEFS="$(top_lefs)" \
	$(call run_pnr,scripts/check_channels.tcl,$(top_build)/place/check_channels.log)
	@grep -h 'channels:' $(top_build)/place/check_channels.log
.PHONY: top-check

# The same on the routed top, where every channel-crossing net has to run
# straight between its facing pins on one track
top-check-routed: $(top_build)/final/$(top_design).odb scripts/check_channels.tcl scripts/spare_islands.tcl
	FLOW_ROUTED=1 FLOW_DEF=$(top_build)/final/$(top_design).def FLOW_LEFS="$(top_lefs)" \
	$(call run_pnr,scripts/check_channels.tcl,$(top_build)/final/check_channels.log)
	@grep -h 'channels:' $(top_build)/final/check_channels.log
.PHONY: top-check-routed

# Placed top at the fast corner, with the tiles' fast views
top-fast: $(top_build)/place/timing_fast.rpt
.PHONY: top-fast
$(top_build)/place/timing_fast.rpt: $(top_place).odb flow/top/fast.tcl $(top_sdc) $(top_fast_libs)
	FLOW_DEF=$(top_place).def FLOW_LEFS="$(top_lefs)" FLOW_LIBS="$(top_fast_libs)" FLOW_SDC=$(top_sdc) \
	FLOW_PLATFORM=$(PLATFORM_DIR) SIGNOFF_MODE=func FLOW_OUTPUT=$@ \
	$(call run_pnr,flow/top/fast.tcl,$(top_build)/place/fast.log)

# Picture of the placed top
top-image: $(top_build)/place/top_place.png
.PHONY: top-image
$(top_build)/place/top_place.png: $(top_place).odb flow/top/image.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(top_place).def FLOW_LEFS="$(top_lefs)" FLOW_OUTPUT=$@ \
	openroad -no_splash -exit flow/top/image.tcl > $(top_build)/place/image.log 2>&1 \
	  || { tail -n 20 $(top_build)/place/image.log; exit 1; }

# Known faults, each of which the channel check has to refuse with its own
# message, among them a missing spare island and a spare flop on a chain;
# the routed stand-in without a fault has to pass
top_faults = build/flow_top/faults
top_fault_list = channel:channel mirror:orientation shift:aligned sram:sram pins:south_order mesh:supply \
  jog:straight late:arrival plain:scan island:spares chained:spare_scan
top-faults: $(top_place).odb flow/top/faults.tcl scripts/check_channels.tcl scripts/spare_islands.tcl
	rm -rf $(top_faults) && mkdir -p $(top_faults)
	for pair in routed:PASS $(top_fault_list); do \
	  fault=$${pair%%:*}; says=$${pair#*:}; \
	  FLOW_FAULT=$$fault FLOW_DEF=$(top_place).def FLOW_OUTPUT=$(top_faults)/$$fault.def FLOW_LEFS="$(top_lefs)" \
	    $(call run_pnr,flow/top/faults.tcl,$(top_faults)/$$fault.make.log) || exit 1; \
	  routed=$$(case $$fault in routed|jog|late) echo 1;; *) echo 0;; esac); \
	  FLOW_ROUTED=$$routed FLOW_DEF=$(top_faults)/$$fault.def FLOW_LEFS="$(top_lefs)" \
	    $(PNR) -log $(top_faults)/$$fault.log scripts/check_channels.tcl > /dev/null 2>&1; status=$$?; \
	  if [ $$fault = routed ]; then \
	    [ $$status = 0 ] || { echo "routed: refused"; grep FAIL $(top_faults)/$$fault.log; exit 1; }; \
	    echo "routed: passed"; \
	  else \
	    [ $$status != 0 ] || { echo "$$fault: passed the check"; exit 1; }; \
	    grep -q "channels: FAIL $$says:" $(top_faults)/$$fault.log || { echo "$$fault: refused for another reason"; exit 1; }; \
	    echo "$$fault: refused ($$says)"; \
	  fi; \
	done
.PHONY: top-faults

# Power sources of the IR analysis, from the grid's M9 straps. The committed
# file must match the layout: top-power fails on a stale one, and
# top-power-update writes it anew.
top_power = signoff/$(top_design).power.toml
top_power_build = build/flow_top/power/$(top_design).power.toml
$(top_power_build): $(top_place).odb scripts/power_sources.tcl
	mkdir -p $(@D)
	FLOW_DEF=$(top_place).def FLOW_LEFS="$(top_lefs)" FLOW_OUTPUT=$@ \
	$(call run_pnr,scripts/power_sources.tcl,$(@D)/power_sources.log)
top-power: $(top_power_build)
	@diff -u $(top_power) $< > $(dir $<)power.diff 2>&1 || \
	  { head -n 20 $(dir $<)power.diff; echo "$(top_power) does not match the layout: make top-power-update"; exit 1; }
	@echo "$(top_power) matches the layout"
top-power-update: $(top_power_build)
	cp $< $(top_power)
.PHONY: top-power top-power-update

# Constraints and taps of the placed top before routing. Sign-off times the
# tiles at all three corners of the kit, typical included.
top-early: $(top_place).odb $(addprefix $(top_tile_views)/ttd_tile_,SS.lib TT.lib FF.lib)
	@test -f signoff/$(top_design).toml || { echo "signoff/$(top_design).toml is missing"; exit 1; }
	signoff run signoff/$(top_design).toml -j $(THREADS) --early $(top_place).def --out build/flow_top/early
.PHONY: top-early

top: top-place top-check top-fast top-image
.PHONY: top

top-ci: top top-faults top-power top-early
.PHONY: top-ci

CI_TARGETS += top-ci

# Clock insertion and skew across the hierarchy, each corner in a session of
# its own: $(1) stage, $(2) corner, $(3) libraries, $(4) wires: 1 extracted,
# global for global routes
define top_clock_rules
$(top_build)/$(1)/clock_$(2).log: $(top_build)/$(1)/$(top_design).odb scripts/clock_report.tcl flow/top/clock_trunk.tcl \
    flow/top/constraints.tcl $(top_sdc) $(PNR_HOOKS)
	FLOW_INPUT=$(top_build)/$(1)/$(top_design).odb FLOW_LIBS="$(3)" FLOW_SDC=$(top_sdc) \
	FLOW_PLATFORM=$(PLATFORM_DIR) FLOW_CORNER=$(2) FLOW_ROUTED=$(4) FLOW_TOOL_HOOKS=$(PNR_HOOKS) SIGNOFF_MODE=func \
	$(PNR) -log $$@.new scripts/clock_report.tcl > /dev/null 2>&1 || { grep -h '^clock:' $$@.new; exit 1; }
	mv $$@.new $$@
	@grep -h '^clock:' $$@
endef
$(eval $(call top_clock_rules,cts,SS,$(top_libs) $(top_clock_libs),global))
$(eval $(call top_clock_rules,cts,FF,$(top_fast_libs) $(top_clock_fast_libs),global))
$(eval $(call top_clock_rules,final,SS,$(top_libs) $(top_clock_libs),1))
$(eval $(call top_clock_rules,final,FF,$(top_fast_libs) $(top_clock_fast_libs),1))

# The same on the parasitics that sign-off extracted (make top-signoff-slack)
top_signoff_spef = build/flow_top/signoff_slack/parasitics
$(top_build)/final/clock_signoff_SS.log: $(top_signoff_spef)/SS.spef
$(top_build)/final/clock_signoff_FF.log: $(top_signoff_spef)/FF.spef
$(top_build)/final/clock_signoff_%.log: $(top_build)/final/$(top_design).odb scripts/clock_report.tcl $(PNR_HOOKS)
	FLOW_INPUT=$< FLOW_LIBS="$(if $(filter SS,$*),$(top_libs) $(top_clock_libs),$(top_fast_libs) $(top_clock_fast_libs))" \
	FLOW_SDC=$(top_sdc) FLOW_PLATFORM=$(PLATFORM_DIR) FLOW_CORNER=$* FLOW_SPEF=$(top_signoff_spef)/$*.spef \
	FLOW_TOOL_HOOKS=$(PNR_HOOKS) SIGNOFF_MODE=func $(PNR) -log $@.new scripts/clock_report.tcl > /dev/null 2>&1 || { grep -h '^clock:' $@.new; exit 1; }
	mv $@.new $@
	@grep -h '^clock:' $@
top-clock-signoff: $(top_build)/final/clock_signoff_SS.log $(top_build)/final/clock_signoff_FF.log
.PHONY: top-clock-signoff

top-clock: $(top_build)/cts/clock_SS.log $(top_build)/cts/clock_FF.log
top-clock-final: $(top_build)/final/clock_SS.log $(top_build)/final/clock_FF.log
.PHONY: top-clock top-clock-final

# The clock report has to refuse the placed top, which has no tree yet
top-clock-fault: $(top_place).odb scripts/clock_report.tcl $(PNR_HOOKS)
	mkdir -p build/flow_top/faults
	! FLOW_INPUT=$(top_place).odb FLOW_LIBS="$(top_libs)" FLOW_SDC=$(top_sdc) \
	  FLOW_PLATFORM=$(PLATFORM_DIR) FLOW_CORNER=SS FLOW_ROUTED=0 FLOW_TOOL_HOOKS=$(PNR_HOOKS) SIGNOFF_MODE=func \
	  $(PNR) -log build/flow_top/faults/clock.log scripts/clock_report.tcl > /dev/null 2>&1
	grep -q 'clock: FAIL no tree' build/flow_top/faults/clock.log
	@echo "placed top: refused (no tree)"
.PHONY: top-clock-fault

# GDS of the final top: the kit's cells, the tile's own GDS and the SRAMs'
# abstracts, which the kit ships without a layout
top_tile_gds ?= build/ttd_tile/final/ttd_tile.gds
top_cell_gds = $(foreach vt,$(top_vt) $(top_clock_vt),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
top-gds: $(top_build)/final/$(top_design).gds
.PHONY: top-gds
$(top_build)/final/$(top_design).gds: $(top_build)/final/$(top_design).odb flow/top/gds.py $(top_tile_gds)
	klayout -zz -r flow/top/gds.py -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(abspath $(top_lefs))" -rd layouts="$(top_cell_gds) $(abspath $(top_tile_gds))" \
	  -rd allow_empty='fakeram*' -rd def_file=$(top_build)/final/$(top_design).def \
	  -rd out=$@ > $(@D)/gds.log 2>&1 || { tail -n 20 $(@D)/gds.log; exit 1; }
	@grep -h '^gds:' $(@D)/gds.log

# Picture of the routed top
top-route-image: $(top_build)/final/top_route.png
.PHONY: top-route-image
$(top_build)/final/top_route.png: $(top_build)/final/$(top_design).odb flow/top/image.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(top_build)/final/$(top_design).def FLOW_LEFS="$(top_lefs)" FLOW_OUTPUT=$@ \
	openroad -no_splash -exit flow/top/image.tcl > $(@D)/image.log 2>&1 \
	  || { tail -n 20 $(@D)/image.log; exit 1; }

# Whole sign-off of the routed top. Its check of levels reads the tile's own
# whole run from build/signoff/ttd_tile (make tile-signoff). Sign-off takes
# the tile's views at all three corners, while the layout reads only SS and FF.
top_signoff_tile_views = $(tile_routed_views)/$(tile_design).lef \
  $(foreach corner,SS TT FF,$(tile_routed_views)/$(tile_design)_$(corner).lib)
top-signoff: $(top_build)/final/$(top_design).gds $(top_signoff_tile_views)
	signoff run signoff/$(top_design).toml -j $(THREADS) --out build/signoff/$(top_design)
.PHONY: top-signoff

# Slack and limits of the routed top at sign-off (the tile's GDS is not
# needed for these checks)
top-signoff-slack: $(top_build)/final/$(top_design).odb $(top_signoff_tile_views)
	signoff run signoff/$(top_design).toml --only slack,electrical -j $(THREADS) --out build/flow_top/signoff_slack
.PHONY: top-signoff-slack

top-backend: top-final top-gds top-clock-final top-route-image
.PHONY: top-backend
