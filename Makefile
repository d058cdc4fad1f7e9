# Cuanza-TTD build: synthesis and layout by level

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
PLATFORM_LIB = $(PLATFORM_DIR)/lib/NLDM

# Libraries by threshold flavour (RVT, LVT, SLVT) and corner (SS, FF)
vt_tag = $(patsubst %VT,%,$(1))
corner_libs = $(foreach vt,$(1), \
  $(PLATFORM_LIB)/asap7sc7p5t_AO_$(vt)_$(2)_nldm_211120.lib.gz \
  $(PLATFORM_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(2)_nldm_220122.lib.gz \
  $(PLATFORM_LIB)/asap7sc7p5t_OA_$(vt)_$(2)_nldm_211120.lib.gz \
  $(PLATFORM_LIB)/asap7sc7p5t_SEQ_$(vt)_$(2)_nldm_220123.lib \
  $(PLATFORM_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(2)_nldm_211120.lib.gz)
cell_lefs = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(1),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)

# Cells that synthesis leaves alone: the thin and fractional drives crowd the
# routes, scan flops come by the swap after the floorplan and DFFHQx4 has no
# scan twin
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*

# A stage's inputs, hashed: the file changes only when their content does
hash_inputs = mkdir -p $(@D) && { sha256sum $(1); echo '$(2)'; } > $@.new && \
  { if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi; }

# Synthesis of a level: $(1) level. It reads the LEFs as well as the
# libraries, the top's among them the tile's abstract, which must be built
# first.
define synth_rules
$$($(1)_build)/synth/inputs.sha: $$($(1)_rtl) $$($(1)_sdc) tools/synth.tcl tools/tools.mk $$($(1)_libs) $$($(1)_lefs) FORCE
	@$$(call hash_inputs,$$(filter-out FORCE,$$^),$$($(1)_design) $$($(1)_vt) $$(DONT_USE))

$$($(1)_build)/synth/$$($(1)_design).v: $$($(1)_build)/synth/inputs.sha
	SYNTH_TOP=$$($(1)_design) SYNTH_RTL="$$($(1)_rtl)" SYNTH_SDC=$$($(1)_sdc) SYNTH_SDC_DIR=/opt/signoff SIGNOFF_MODE=func \
	SYNTH_LIBS="$$($(1)_libs)" SYNTH_LEFS="$$($(1)_lefs)" SYNTH_WIRE_RC=$$(PLATFORM_DIR)/setRC.tcl \
	SYNTH_DONT_USE="$$(DONT_USE)" SYNTH_THREADS=$$(THREADS) \
	SYNTH_OUT_DIR=$$(@D) SYNTH_NETLIST=$$@ \
	$$(call run_synth,$$(@D)/synth.log)
	@$$(call synth_notes,$$(@D)/synth.log)

$(1)-synth: $$($(1)_build)/synth/$$($(1)_design).v
.PHONY: $(1)-synth
endef

# Settings of a layout stage: $(1) level, $(2) input, $(3) output folder, $(4) SDC
stage_env = FLOW_LEVEL=$(1) FLOW_DESIGN=$($(1)_design) FLOW_INPUT=$(2) FLOW_OUT_DIR=$(3) \
  FLOW_SDC=$(4) FLOW_LIBS="$($(1)_libs)" \
  FLOW_LEFS="$($(1)_lefs)" FLOW_PLATFORM=$(PLATFORM_DIR) FLOW_DONT_USE="$(DONT_USE)" SIGNOFF_MODE=func

# A layout stage: $(1) level, $(2) stage, $(3) input netlist or database
define stage_rules
$$($(1)_build)/$(2)/inputs.sha: $(3) flow/$(1)/$(2).tcl $$(wildcard flow/$(1)/settings.tcl flow/common/setup.tcl) \
    $$($(1)_sdc) tools/tools.mk $$($(1)_libs) $$($(1)_lefs) FORCE
	@$$(call hash_inputs,$$(filter-out FORCE,$$^),$$($(1)_design) $$($(1)_vt) $$(DONT_USE))

$$($(1)_build)/$(2)/$$($(1)_design).odb: $$($(1)_build)/$(2)/inputs.sha
	$$(call stage_env,$(1),$(3),$$(@D),$$($(1)_sdc)) $$(call run_pnr,flow/$(1)/$(2).tcl,$$(@D)/$(2).log)

$(1)-$(2): $$($(1)_build)/$(2)/$$($(1)_design).odb
.PHONY: $(1)-$(2)
endef

include flow/tile/rules.mk
include flow/top/rules.mk
include flow/flat.mk
include flow/sim_tile.mk
include flow/sim.mk
include flow/reset.mk
include flow/scan_sim.mk
include flow/handoff.mk
include flow/reset_layout.mk
include flow/release_equiv.mk
include flow/power_split.mk
include flow/placed_power.mk
include flow/eco.mk
include flow/eco_drc.mk
include flow/eco_bench.mk

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

# RTL, bench, coverage and mutants of each level through sign-off's function group
SIGNOFF_FUNCTION ?= lock,design,bench,coverage,mutants
function-%: FORCE
	signoff run signoff/$*.toml -j $(THREADS) --only $(SIGNOFF_FUNCTION) --out build/function/$* \
	  > build/function-$*.log 2>&1; status=$$?; tail -n 40 build/function-$*.log; exit $$status

function: function-ttd_tile function-cuanza_ttd
.PHONY: function

CI_TARGETS := function reset-check reset-check-fault $(CI_TARGETS)

ci: $(CI_TARGETS)
.PHONY: ci

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

# Release 1.3: both levels of release 1.2 from the RTL to GDS, the ECO on
# the routed top, the whole sign-off of the tile and of the ECO top, the
# project's own checks and the hand-off views. Release 1.2's top is tied to
# its sign-off by the digest of its final DEF, which the ECO checks before it
# starts; its own sign-off run is left out. The tile's run must be in place
# before the top's, whose levels check reads it, and each step runs on its own
# so that no two of them rebuild a stage at once. The top's tree stage has
# already waited for the power and drop check of the placed top; the list
# shows its figures again and plants its fault.
SIGNOFF_CHECKS = eco-start-fault eco-check-routed eco-check-fault eco-flat eco-scan-budget \
  tile-scan-sim eco-scan-sim tile-cut-check reset-check eco-reset-check reset-layout reset-layout-fault \
  eco-reset-layout eco-reset-layout-fault eco-paths eco-drc eco-drc-fault release-equiv release-equiv-fault \
  power-split-tile eco-power-split top-power-placed top-power-placed-fault tile-views-check tile-views-fault
signoff:
	$(MAKE) tile-signoff
	$(MAKE) eco-signoff
	$(foreach check,$(SIGNOFF_CHECKS),$(MAKE) $(check) &&) true
	$(MAKE) handoff
	$(MAKE) handoff-views-check
.PHONY: signoff
