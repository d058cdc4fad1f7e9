# Release 1.3: release 1.2's sources with the change of eco/ applied to a copy

eco_build = build/eco
eco_src = $(eco_build)/src
eco_patches = eco/rtl.patch $(wildcard eco/bench.patch)
eco_sources = $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv))

$(eco_src)/inputs.sha: $(eco_sources) $(eco_patches) FORCE
	@$(call hash_inputs,$(filter-out FORCE,$^),)

$(eco_src)/applied: $(eco_src)/inputs.sha
	rm -rf $(eco_src)/rtl $(eco_src)/model $(eco_src)/tb
	cp -r rtl model tb $(eco_src)/
	for patch in $(eco_patches); do patch -d $(eco_src) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

eco-src: $(eco_src)/applied
.PHONY: eco-src

# The patched chip bench on the patched RTL, and on release 1.2's RTL, where
# each test of a changed rule has to fail
eco-sim: eco-src
	$(MAKE) sim-top sim_top_design=designs/cuanza_ttd_eco.json sim_top_build=$(eco_build)/sim
.PHONY: eco-sim

# ---------------------------------------------------------------------------
# The start: release 1.2's routed top as make rebuilt it
# ---------------------------------------------------------------------------

# Release 1.2's final DEF of the top, by its SHA-256 from a clean rebuild at
# commit 62bbc8b. make eco-digests writes the file anew from RELEASE_BUILD.
eco_start = $(top_build)/final/$(top_design).def
eco_digests = eco/release_1.2.sha256
RELEASE_BUILD ?= build
eco-digests:
	{ echo "# Final DEF of release 1.2's top, from a clean rebuild of commit 62bbc8b (make eco-digests)"; \
	  cd $(RELEASE_BUILD) && sha256sum $(patsubst build/%,%,$(eco_start)) | sed 's#  #  build/#'; } > $(eco_digests).new
	mv $(eco_digests).new $(eco_digests)
.PHONY: eco-digests

# A mismatch stops the ECO; ECO_START_ROOT lets the check read another tree
ECO_START_ROOT ?= .
define eco_start_check
grep -v '^#' $(abspath $(eco_digests)) | (cd $(1) && sha256sum --check --strict) > $(2) 2>&1
endef
$(eco_build)/start.txt: $(eco_digests) $(eco_start) FORCE
	@mkdir -p $(@D)
	@$(call eco_start_check,$(ECO_START_ROOT),$@.new) || { cat $@.new; echo "eco: the start is not release 1.2's top"; rm -f $@.new; exit 1; }
	@echo "eco: start is release 1.2's top ($$(cut -d: -f2 $@.new))"
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The check of the check: one placement of a copy of the start moved by one site
eco-start-fault: $(eco_start)
	rm -rf $(eco_build)/faults/start && mkdir -p $(eco_build)/faults/start/$(dir $(eco_start))
	awk '!done && /\+ PLACED \( [0-9]+ [0-9]+ \)/ { $$(NF - 3) += 54; done = 1 } { print }' $(eco_start) \
	  > $(eco_build)/faults/start/$(eco_start)
	! $(call eco_start_check,$(eco_build)/faults/start,$(eco_build)/faults/start.txt)
	grep -h 'FAILED' $(eco_build)/faults/start.txt
	@echo "altered start: refused"
.PHONY: eco-start-fault

# ---------------------------------------------------------------------------
# Synthesis of the changed RTL, for the equivalence check
# ---------------------------------------------------------------------------

top_eco_design = $(top_design)
top_eco_build = $(eco_build)
top_eco_rtl = $(patsubst rtl/%,$(eco_src)/rtl/%,$(top_rtl_files)) $(top_box)
top_eco_sdc = $(top_sdc)
top_eco_vt = $(top_vt)
top_eco_libs = $(top_libs)
top_eco_lefs = $(top_lefs)
$(filter $(eco_src)/%,$(top_eco_rtl)): $(eco_src)/applied ;
$(eval $(call synth_rules,top_eco))

# ---------------------------------------------------------------------------
# The ECO on release 1.2's routed top
# ---------------------------------------------------------------------------

# Netlist change in spare cells, on the routed database
$(eco_build)/patch/inputs.sha: $(eco_build)/start.txt $(top_build)/final/$(top_design).odb flow/eco/patch.tcl \
    flow/eco/settings.tcl flow/top/settings.tcl flow/common/setup.tcl tools/tools.mk FORCE
	@$(call hash_inputs,$(filter-out FORCE,$^),)
$(eco_build)/patch/$(top_design).def: $(eco_build)/patch/inputs.sha
	FLOW_INPUT=$(top_build)/final/$(top_design).odb FLOW_OUT_DIR=$(@D) FLOW_DESIGN=$(top_design) \
	FLOW_PLATFORM=$(PLATFORM_DIR) $(call run_pnr,flow/eco/patch.tcl,$(@D)/patch.log)
	@grep -h '^eco:' $(@D)/patch.log | grep -v -- '->'

# Routes of the changed nets alone, at a fixed thread count so that a run
# repeats exactly
$(eco_build)/route/inputs.sha: $(eco_build)/patch/$(top_design).def flow/eco/route.tcl flow/eco/splice.py \
    flow/eco/settings.tcl $(top_lefs) tools/tools.mk FORCE
	@$(call hash_inputs,$(filter-out FORCE,$^),)
$(eco_build)/route/$(top_design).def: THREADS = 8
$(eco_build)/route/$(top_design).def: $(eco_build)/route/inputs.sha
	FLOW_INPUT=$(eco_build)/patch/$(top_design).def FLOW_OUT_DIR=$(@D) FLOW_LEFS="$(top_lefs)" \
	FLOW_CHANGED_NETS=$(eco_build)/patch/changed_nets.txt $(call run_pnr,flow/eco/route.tcl,$(@D)/route.log)
	@grep -h '^eco route:\|Number of violations' $(@D)/route.log | tail -n 2
	python3 flow/eco/splice.py --patched $(eco_build)/patch/$(top_design).def --routed $(@D)/scratch.def \
	  --nets $(eco_build)/patch/changed_nets.txt --out $@

# Database, netlist, parasitics and reports of release 1.3's top
eco_final = $(eco_build)/final/$(top_design)
$(eco_build)/final/inputs.sha: $(eco_build)/route/$(top_design).def flow/eco/final.tcl flow/top/reports.tcl \
    flow/top/constraints.tcl $(top_sdc) $(top_libs) $(top_fast_libs) $(top_clock_libs) $(top_clock_fast_libs) \
    $(PNR_HOOKS) tools/tools.mk FORCE
	@$(call hash_inputs,$(filter-out FORCE,$^),)
$(eco_final).odb: $(eco_build)/final/inputs.sha
	FLOW_INPUT=$(eco_build)/route/$(top_design).def FLOW_OUT_DIR=$(@D) FLOW_DESIGN=$(top_design) \
	FLOW_LEFS="$(top_lefs)" FLOW_LIBS="$(top_libs) $(top_clock_libs)" FLOW_FAST_LIBS="$(top_fast_libs) $(top_clock_fast_libs)" \
	FLOW_SDC=$(top_sdc) FLOW_PLATFORM=$(PLATFORM_DIR) FLOW_TOOL_HOOKS=$(PNR_HOOKS) SIGNOFF_MODE=func \
	FLOW_LIBRARY_NOTES="$(PNR_LIBRARY_NOTES)" FLOW_CHANGED_NETS=$(eco_build)/patch/changed_nets.txt \
	FLOW_USED_CELLS=$(eco_build)/patch/used_cells.txt $(call run_pnr,flow/eco/final.tcl,$(@D)/final.log)
	@grep -h '^eco:' $(@D)/final.log
	@head -n 4 $(@D)/timing.rpt

$(eco_final).gds: $(eco_final).odb flow/top/gds.py $(top_tile_gds)
	klayout -zz -r flow/top/gds.py -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(abspath $(top_lefs))" -rd layouts="$(top_cell_gds) $(abspath $(top_tile_gds))" \
	  -rd allow_empty='fakeram*' -rd def_file=$(eco_final).def \
	  -rd out=$@ > $(@D)/gds.log 2>&1 || { tail -n 20 $(@D)/gds.log; exit 1; }
	@grep -h '^gds:' $(@D)/gds.log

eco: $(eco_final).gds
.PHONY: eco

# Whole sign-off of release 1.3's top; its check of levels reads the tile's
# own run of release 1.2
eco-signoff: $(eco_final).gds $(eco_build)/synth/$(top_design).v $(eco_src)/applied $(top_signoff_tile_views)
	signoff run signoff/$(top_design)_eco.toml -j $(THREADS) --out build/signoff/$(top_design)_eco
.PHONY: eco-signoff

eco-signoff-slack: $(eco_final).odb $(top_signoff_tile_views)
	signoff run signoff/$(top_design)_eco.toml --only slack,electrical -j $(THREADS) --out build/flow_eco/signoff_slack
.PHONY: eco-signoff-slack
