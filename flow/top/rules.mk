# Top: synthesis against the tile abstract, layout stages and checks


top_design = cuanza_ttd
top_build = build/$(top_design)
top_rtl_files ?= rtl/cuanza_pkg.sv rtl/clock_gate.sv rtl/sync_cell.sv rtl/ram_256x64.sv rtl/feeder.sv \
  $(sort $(wildcard rtl/top_*.sv)) rtl/cuanza_ttd.sv
top_sdc = constraints/cuanza_ttd.sdc
top_parameters ?=
top_vt ?= RVT
top_place = $(top_build)/place/$(top_design)

# The tile as the top sees it: its abstract, and its timing views once they
# exist. Without views the top's synthesis takes a black box made from the
# abstract, and paths into and out of the tiles go untimed.
TOP_TILE_LEF ?= build/flow_tile/abstract/ttd_tile.lef
TOP_TILE_LIBS ?=
TOP_TILE_FAST_LIBS ?=
top_box = $(if $(TOP_TILE_LIBS),,$(top_build)/synth/ttd_tile_box.sv)

top_rtl = $(top_rtl_files) $(top_box)
top_libs = $(call corner_libs,$(top_vt),SS) $(PLATFORM_LIB)/fakeram_256x64.lib $(TOP_TILE_LIBS)
top_fast_libs = $(call corner_libs,$(top_vt),FF) $(PLATFORM_LIB)/fakeram_256x64.lib $(TOP_TILE_FAST_LIBS)
top_lefs = $(call cell_lefs,$(top_vt)) $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(TOP_TILE_LEF)

$(top_build)/synth/ttd_tile_box.sv: $(TOP_TILE_LEF) flow/top/tile_box.tcl
	mkdir -p $(@D)
	FLOW_LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(TOP_TILE_LEF)" FLOW_OUTPUT=$@ \
	$(call run_pnr,flow/top/tile_box.tcl,$(@D)/tile_box.log)

$(eval $(call synth_rules,top))
$(eval $(call stage_rules,top,floorplan,$(top_build)/synth/$(top_design).v))
$(eval $(call stage_rules,top,pdn,$(top_build)/floorplan/$(top_design).odb))
$(eval $(call stage_rules,top,place,$(top_build)/pdn/$(top_design).odb))

# Aligned channel pins and the top's floorplan targets, on the placed top
top-check: $(top_place).odb scripts/check_channels.tcl
	FLOW_DEF=$(top_place).def FLOW_LEFS="$(top_lefs)" \
	$(call run_pnr,scripts/check_channels.tcl,$(top_build)/place/check_channels.log)
	@grep -h 'channels:' $(top_build)/place/check_channels.log
.PHONY: top-check

# Picture of the placed top
top-image: $(top_build)/place/top_place.png
.PHONY: top-image
$(top_build)/place/top_place.png: $(top_place).odb flow/top/image.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(top_place).def FLOW_LEFS="$(top_lefs)" FLOW_OUTPUT=$@ \
	openroad -no_splash -exit flow/top/image.tcl > $(top_build)/place/image.log 2>&1 \
	  || { tail -n 20 $(top_build)/place/image.log; exit 1; }

# Known faults, each of which the channel check has to refuse with its own
# message; the routed stand-in without a fault has to pass
top_faults = build/flow_top/faults
top_fault_list = channel:channel mirror:orientation shift:aligned sram:sram pins:south_order mesh:supply \
  jog:straight late:arrival
top-faults: $(top_place).odb flow/top/faults.tcl scripts/check_channels.tcl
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

# Constraints and taps of the placed top before routing
top-early: $(top_place).odb
	@test -f signoff/$(top_design).toml || { echo "signoff/$(top_design).toml is missing"; exit 1; }
	signoff run signoff/$(top_design).toml -j $(THREADS) --early $(top_place).def --out build/flow_top/early
.PHONY: top-early

top: top-place top-check top-image
.PHONY: top

top-ci: top top-faults
.PHONY: top-ci

CI_TARGETS += top-ci

