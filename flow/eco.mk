# Release 1.3: release 1.2's sources with the change of eco/ applied to a copy

eco_build = build/eco
eco_src = $(eco_build)/src
eco_patches = eco/rtl.patch eco/reset.patch $(wildcard eco/bench.patch)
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
$(eco_build)/start.txt: $(eco_digests) $(top_build)/final/$(top_design).odb FORCE
	@mkdir -p $(@D)
	@$(call eco_start_check,$(ECO_START_ROOT),$@.new) || { cat $@.new; echo "eco: the start is not release 1.2's top"; rm -f $@.new; exit 1; }
	@echo "eco: start is release 1.2's top ($$(cut -d: -f2 $@.new))"
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The check of the check: one placement of a copy of the start moved by one site
eco-start-fault: $(top_build)/final/$(top_design).odb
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

# ---------------------------------------------------------------------------
# Own checks of release 1.3's top
# ---------------------------------------------------------------------------

# Aligned channel wires, layers, supplies, scan and the spare islands, with the
# spares in use named
eco-check-routed: $(eco_final).odb scripts/check_channels.tcl scripts/spare_islands.tcl
	FLOW_ROUTED=1 FLOW_DEF=$(eco_final).def FLOW_LEFS="$(top_lefs)" \
	$(call run_pnr,scripts/check_channels.tcl,$(eco_build)/final/check_channels.log)
	@grep -h 'channels:' $(eco_build)/final/check_channels.log
.PHONY: eco-check-routed

# Flat timing of the top with release 1.2's tiles
eco-flat: $(eco_final).odb
	$(MAKE) --no-print-directory top-flat FLAT_BUILD=$(eco_build)/flat FLAT_TOP_DATABASE=$(eco_final).odb
.PHONY: eco-flat

# Scan shift through the chip's chains, which have to be release 1.2's, flop
# for flop
eco_scan_sim = $(eco_build)/scan_sim
eco-scan-sim: $(eco_final).odb $(scan_sim_dir)/ttd_tile.v $(scan_sim_lvt)
	$(MAKE) --no-print-directory top-scan-sim scan_sim_chip=$(eco_scan_sim)/chip \
	  scan_sim_chip_odb=$(eco_final).odb scan_sim_chip_netlist=$(eco_final).v
	@$(call scan_sim_trace,cuanza_ttd,$(top_build)/final/$(top_design).v $(scan_sim_dir)/ttd_tile.v,$(scan_sim_chip_clocks),\
	  --black-box fakeram_256x64,$(eco_scan_sim)/release_1.2) > /dev/null
	@cmp -s $(eco_scan_sim)/release_1.2/chains.order $(eco_scan_sim)/chip/chains.order \
	  || { echo "eco scan: the chains differ from release 1.2's"; exit 1; }
	@echo "eco scan: the $$(wc -l < $(eco_scan_sim)/chip/chains.order) chains hold release 1.2's flops in release 1.2's order"
.PHONY: eco-scan-sim

# Four-state reset runs of the chip's ECO netlist over release 1.2's tile:
# each reset with both streams from the first accepted cycle, and the core
# reset once more with the beam-sum stream alone for the first 7 cycles, where
# the lock's new register decides whether in_phase is known. $(1) file list,
# $(2) folder.
define eco_reset_runs
failed=0; \
for run in core:0 ring:0 core:7; do \
  reset=$${run%%:*}; start=$${run#*:}; log=$(2)/top_$${reset}_$$start.log; \
  $(call run_sim,$(1),top_reset_tb,$(SIM_TOP_FLAGS) +reset=$$reset +element_start=$$start +core_period_ns=1.0 +ring_period_ns=20.0,$$log,$(reset_layout_models)); \
  status=$$?; \
  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then echo "top $$reset reset, elem_valid from cycle $$start, layout: pass"; \
  else echo "top $$reset reset, elem_valid from cycle $$start, layout: FAIL, exit $$status, see $$log"; grep -m 1 'BENCH FAIL' $$log || tail -n 5 $$log; failed=1; fi; \
done; test $$failed -eq 0
endef

eco-reset-layout: $(eco_final).odb $(reset_layout_dir)/ttd_tile.v $(eco_src)/applied $(scan_sim_lvt)
	@mkdir -p $(eco_build)/reset_layout
	@printf '%s\n' $(eco_src)/rtl/ttd_pkg.sv $(eco_src)/rtl/cuanza_pkg.sv $(eco_final).v $(reset_layout_dir)/ttd_tile.v \
	  sim/fakeram_256x64.sv $(eco_src)/tb/top_reset_tb.sv > $(eco_build)/reset_layout/top.f
	@$(call eco_reset_runs,$(eco_build)/reset_layout/top.f,$(eco_build)/reset_layout)
.PHONY: eco-reset-layout

# The check of the check: the new register's input left unknown, which the
# run with the beam-sum stream alone at first has to refuse
eco-reset-layout-fault: $(eco_final).odb $(reset_layout_dir)/ttd_tile.v $(eco_src)/applied $(scan_sim_lvt)
	@rm -rf $(eco_build)/reset_layout/fault && mkdir -p $(eco_build)/reset_layout/fault
	@awk '/ spare_r[0-9]+_c[0-9]+_sdfh_[0-9]+ / && !done { inside = 1 } inside && /\.D\(eco_/ { sub(/\.D\([^)]*\)/, ".D(1'"'"'bx)"); inside = 0; done = 1 } \
	  { print } END { if (!done) exit 1 }' $(eco_final).v > $(eco_build)/reset_layout/fault/cuanza_ttd.v
	@printf '%s\n' $(eco_src)/rtl/ttd_pkg.sv $(eco_src)/rtl/cuanza_pkg.sv $(eco_build)/reset_layout/fault/cuanza_ttd.v \
	  $(reset_layout_dir)/ttd_tile.v sim/fakeram_256x64.sv $(eco_src)/tb/top_reset_tb.sv > $(eco_build)/reset_layout/fault/top.f
	@if ( $(call eco_reset_runs,$(eco_build)/reset_layout/fault/top.f,$(eco_build)/reset_layout/fault) ); then \
	  echo "reset check passed a netlist with bsum_was_low left unknown"; exit 1; fi
	@grep -h 'BENCH FAIL core reset: bsum_out_valid=x' $(eco_build)/reset_layout/fault/top_core_7.log
	@echo "reset check of the ECO layout failed on the planted fault, as it should"
.PHONY: eco-reset-layout-fault

# The check of the spare check: the scan input of the spare flop in use on a
# chain net has to be refused
eco-check-fault: $(eco_final).odb flow/top/faults.tcl scripts/check_channels.tcl scripts/spare_islands.tcl
	@mkdir -p $(eco_build)/faults
	FLOW_FAULT=chained_in_use FLOW_DEF=$(eco_final).def FLOW_OUTPUT=$(eco_build)/faults/chained_in_use.def \
	  FLOW_LEFS="$(top_lefs)" $(call run_pnr,flow/top/faults.tcl,$(eco_build)/faults/chained_in_use.make.log)
	! FLOW_ROUTED=1 FLOW_DEF=$(eco_build)/faults/chained_in_use.def FLOW_LEFS="$(top_lefs)" \
	  $(PNR) -log $(eco_build)/faults/chained_in_use.log scripts/check_channels.tcl > /dev/null 2>&1
	grep -h 'channels: FAIL spare_scan:' $(eco_build)/faults/chained_in_use.log
	@echo "spare flop in use on a chain: refused (spare_scan)"
.PHONY: eco-check-fault

# Worst setup and hold slack through every changed net, in release 1.2 and in
# the ECO, at both corners and in both modes, each in a session of its own
eco_paths = $(eco_build)/paths
define eco_paths_run
FLOW_INPUT=$(2).odb FLOW_SPEF=$(2).spef FLOW_LIBS="$(if $(filter SS,$(4)),$(top_libs) $(top_clock_libs),$(top_fast_libs) $(top_clock_fast_libs))" \
  FLOW_SDC=$(top_sdc) FLOW_PLATFORM=$(PLATFORM_DIR) FLOW_TOOL_HOOKS=$(PNR_HOOKS) SIGNOFF_MODE=$(3) \
  FLOW_LIBRARY_NOTES="$(PNR_LIBRARY_NOTES)" FLOW_CHANGED_NETS=$(eco_build)/patch/changed_nets.txt \
  FLOW_OUTPUT=$(eco_paths)/$(1)_$(3)_$(4).txt $(call run_pnr,flow/eco/paths.tcl,$(eco_paths)/$(1)_$(3)_$(4).log)

endef
eco-paths: $(eco_final).odb flow/eco/paths.tcl flow/eco/paths_table.py
	rm -rf $(eco_paths) && mkdir -p $(eco_paths)
	$(foreach layout,release_1.2:$(top_build)/final/$(top_design) eco:$(eco_final),$(foreach mode,func shift,$(foreach corner,SS FF,\
	  $(call eco_paths_run,$(word 1,$(subst :, ,$(layout))),$(word 2,$(subst :, ,$(layout))),$(mode),$(corner)))))
	python3 flow/eco/paths_table.py --folder $(eco_paths) --nets $(eco_build)/patch/changed_nets.txt | tee $(eco_paths)/paths.rst
.PHONY: eco-paths

# Continuous integration: lock, design and bench of release 1.3 on the patched copy
eco-function: $(eco_src)/applied FORCE
	@mkdir -p build/function
	signoff run signoff/$(top_design)_eco.toml -j $(THREADS) --only lock,design,bench --out build/function/$(top_design)_eco \
	  > build/function-$(top_design)_eco.log 2>&1; status=$$?; tail -n 20 build/function-$(top_design)_eco.log; exit $$status
.PHONY: eco-function

CI_TARGETS += eco-function

# Four-state reset runs of the patched RTL
eco-reset-check: $(eco_src)/applied
	$(MAKE) --no-print-directory reset-check RESET_CHECK_RTL=$(eco_src)/rtl
.PHONY: eco-reset-check

# Power split of release 1.3's sign-off run
eco-power-split: FORCE
	$(MAKE) --no-print-directory power-split-top POWER_SPLIT_RUN=build/signoff/$(top_design)_eco \
	  POWER_SPLIT_TILE_RUN=build/signoff/$(tile_design)
.PHONY: eco-power-split

# Scan shift budget on the ECO top's flat timing, with its fault
eco-scan-budget: $(eco_final).odb
	$(MAKE) --no-print-directory scan-budget-check scan-budget-fault FLAT_BUILD=$(eco_build)/flat FLAT_TOP_DATABASE=$(eco_final).odb
.PHONY: eco-scan-budget

# Picture of the changed nets over the cells from the word valid register to
# the lock's island
ECO_IMAGE_AREA ?= 80 0 230 40
eco-image: $(eco_build)/final/eco_nets.png
.PHONY: eco-image
$(eco_build)/final/eco_nets.png: $(eco_final).odb flow/eco/image.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(eco_final).def FLOW_LEFS="$(top_lefs)" FLOW_AREA="$(ECO_IMAGE_AREA)" \
	  FLOW_CHANGED_NETS=$(eco_build)/patch/changed_nets.txt FLOW_OUTPUT=$@ \
	  openroad -gui -no_splash -exit flow/eco/image.tcl > $(@D)/image.log 2>&1 || { tail -n 20 $(@D)/image.log; exit 1; }
