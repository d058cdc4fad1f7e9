# Power and static drop of the placed top, before its trees and routes
#
# Sign-off's power and drop checks need routed nets, so this check stands in
# for them on each placed top (scripts/placed_power.tcl says what it counts).
# The top's tree stage waits for it, so every placed top that goes on to the
# tree has passed it.
#
# 1. The chip bench's power workload on the RTL gives the start of the power
#    window (FIGURE power_from_ns).
# 2. The same workload on the placed netlist, with the tiles' RTL and the
#    kit's cell models, dumps the top level's nets from shortly before that
#    start (sim/power_dump.sv). The run must pass, and its own window must lie
#    inside the dump.
# 3. The place-and-route tool reads that activity for the window and
#    analyses power and the drop of VDD and VSS, with each tile at its power
#    goal and the SRAMs with the power that the top's limits add. A drop of
#    either net past 1.9% of the supply fails (finding P5 of the design
#    review: VSS straps over the pin band are then the next change).

placed_power_dir = build/placed_power
# The place-and-route tool's own steps of the analysis
placed_power_hooks = tools/power_hooks.tcl
placed_power_netlist = $(top_place).v
# The top configuration's power workload ([power] workload)
placed_power_workload = +test=workload +ring_period_ns=20
placed_power_margin_ns = 100
placed_power_max_drop_pct = 1.9
placed_power_min_annotated = 0.95
placed_power_libs = $(call corner_libs,$(top_vt),TT) $(PLATFORM_LIB)/fakeram_256x64.lib $(top_tile_views)/ttd_tile_TT.lib
placed_power_tile_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/ttd_tile.json"))["files"]))')
placed_power_bench_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/cuanza_ttd.json"))["bench"]["files"]))')
placed_power_flags = $(SIM_TOP_FLAGS) $(placed_power_workload) +period_ns=$(sim_top_period)

# The simulator's thread count moves the workload's activity a little: a run
# at 8 threads gave 194.87 mW where release 1.2's record, made at 10, reads
# 194.97 mW. Both runs therefore keep to 10 threads, whatever THREADS is.
$(placed_power_dir)/rtl.log $(placed_power_dir)/gate.log: THREADS = 10

# FIGURE line value of a log: $(1) name, $(2) log
placed_power_figure = $$(sed -n 's/^FIGURE $(1) \([0-9][0-9]*\)$$/\1/p' $(2) | tail -n 1)

# 1. Window start from the RTL
$(placed_power_dir)/rtl.log: $(sim_top_build)/files.f $(sim_top_cells)
	@mkdir -p $(@D)
	$(call run_sim,$<,$(sim_top_bench),$(placed_power_flags),$@.tmp,$(sim_top_cells)) || { tail -n 5 $@.tmp; exit 1; }
	@[ "$$(tail -n 1 $@.tmp)" = "BENCH PASS" ] || { echo "placed power: the RTL workload failed"; tail -n 5 $@.tmp; exit 1; }
	@from=$(call placed_power_figure,power_from_ns,$@.tmp); [ -n "$$from" ] || { echo "placed power: no power_from_ns in the RTL run"; exit 1; }
	mv $@.tmp $@

# 2. Workload on the placed netlist with the top level's nets dumped. The
#    bench imports the chip's package too.
$(placed_power_dir)/gate.log: $(placed_power_dir)/rtl.log $(top_place).odb sim/power_dump.sv $(scan_sim_lvt) \
    designs/ttd_tile.json designs/cuanza_ttd.json
	@printf '%s\n' $(placed_power_tile_files) rtl/cuanza_pkg.sv $(sim_top_models) $(placed_power_bench_files) $(placed_power_netlist) \
	  sim/power_dump.sv > $(placed_power_dir)/gate.f
	@rm -f $(placed_power_dir)/power.vcd
	from=$(call placed_power_figure,power_from_ns,$<); \
	$(call run_sim,$(placed_power_dir)/gate.f,power_dump,$(placed_power_flags) +dump_file=$(placed_power_dir)/power.vcd \
	  +dump_from_ns=$$(( from - $(placed_power_margin_ns) )),$@.tmp,$(scan_sim_cells)) || { tail -n 5 $@.tmp; exit 1; }
	@[ "$$(tail -n 1 $@.tmp)" = "BENCH PASS" ] || { echo "placed power: the workload failed on the placed netlist"; tail -n 5 $@.tmp; exit 1; }
	@dump=$$(sed -n 's/^POWER DUMP from \([0-9]*\) ns$$/\1/p' $@.tmp); from=$(call placed_power_figure,power_from_ns,$@.tmp); \
	  to=$(call placed_power_figure,power_to_ns,$@.tmp); \
	  [ -n "$$dump" ] && [ -n "$$from" ] && [ -n "$$to" ] || { echo "placed power: the netlist run gave no window or dump start"; exit 1; }; \
	  [ $$dump -le $$from ] && [ $$from -lt $$to ] || { echo "placed power: window $$from-$$to ns not inside the dump from $$dump ns"; exit 1; }
	mv $@.tmp $@

# 3. Power and drop
$(placed_power_dir)/inputs/settings.tcl: $(top_power_build) scripts/placed_power_inputs.py signoff/$(top_design).toml \
    signoff/$(top_design).limits.toml signoff/$(tile_design).toml
	python3 scripts/placed_power_inputs.py --sources $(top_power_build) --layer M9 --size 1.4 --net VDD=0.7 --net VSS=0 \
	  --top-config signoff/$(top_design).toml --tile-config signoff/$(tile_design).toml --out $(@D)

# $(1) VDD sources, $(2) VSS sources, $(3) report, $(4) log
placed_power_run = from=$(call placed_power_figure,power_from_ns,$(placed_power_dir)/gate.log); \
  to=$(call placed_power_figure,power_to_ns,$(placed_power_dir)/gate.log); \
  FLOW_INPUT=$(top_place).odb FLOW_LIBS="$(placed_power_libs)" FLOW_SDC=$(top_sdc) FLOW_PLATFORM=$(PLATFORM_DIR) \
  FLOW_POWER_HOOKS=$(placed_power_hooks) SIGNOFF_MODE=func FLOW_VCD=$(placed_power_dir)/power.vcd FLOW_VCD_SCOPE=power_dump/bench/dut \
  FLOW_FROM_NS=$$from FLOW_TO_NS=$$to FLOW_TILE_MASTER=$(tile_design) FLOW_SETTINGS=$(placed_power_dir)/inputs/settings.tcl \
  FLOW_SOURCES_VDD=$(1) FLOW_SOURCES_VSS=$(2) FLOW_SUPPLY_V=0.7 FLOW_MAX_DROP_PCT=$(placed_power_max_drop_pct) \
  FLOW_MIN_ANNOTATED=$(placed_power_min_annotated) FLOW_OUTPUT=$(3) $(PNR) -log $(4) scripts/placed_power.tcl > /dev/null 2>&1

$(placed_power_dir)/placed_power.txt: $(placed_power_dir)/gate.log $(placed_power_dir)/inputs/settings.tcl \
    scripts/placed_power.tcl flow/common/setup.tcl $(placed_power_hooks) $(top_sdc) $(placed_power_libs)
	@rm -f $@
	@$(call placed_power_run,$(placed_power_dir)/inputs/VDD.csv,$(placed_power_dir)/inputs/VSS.csv,$@.tmp,$(placed_power_dir)/placed_power.log); \
	  status=$$?; grep -h '^placed power:' $(placed_power_dir)/placed_power.log; \
	  [ $$status = 0 ] && grep -qx 'placed power: PASS' $(placed_power_dir)/placed_power.log
	mv $@.tmp $@

top-power-placed: $(placed_power_dir)/placed_power.txt
	@cat $<
.PHONY: top-power-placed

# The check of the check: VSS fed only at the bumps of the westmost column
# (x under 50 um). The drop of VSS has to pass its limit and the check fail
# on it.
top-power-placed-fault: $(placed_power_dir)/placed_power.txt
	@mkdir -p $(placed_power_dir)/fault
	@awk -F, '$$1 + 0 < 50 { print; kept++ } END { if (kept == 0) exit 1 }' $(placed_power_dir)/inputs/VSS.csv \
	  > $(placed_power_dir)/fault/VSS.csv
	@echo "fault: VSS fed at $$(wc -l < $(placed_power_dir)/fault/VSS.csv) of $$(wc -l < $(placed_power_dir)/inputs/VSS.csv) points"
	@if $(call placed_power_run,$(placed_power_dir)/inputs/VDD.csv,$(placed_power_dir)/fault/VSS.csv,$(placed_power_dir)/fault/placed_power.txt,$(placed_power_dir)/fault/placed_power.log); then \
	  echo "placed power check passed a top with VSS fed at its west column only"; exit 1; fi
	@grep -h '^placed power:' $(placed_power_dir)/fault/placed_power.log
	@grep -q '^placed power: FAIL .*VSS drop .* passes 1.90%' $(placed_power_dir)/fault/placed_power.log
	@echo "placed power check failed on the planted fault, as it should"
.PHONY: top-power-placed-fault

# Pictures of each net's drop on the placed top (scripts/drop_map.py), from
# the check's voltage files, on the die of the top's floorplan settings
placed_power_die = $(shell sed -n 's/^set die_size {\(.*\)}$$/\1/p' flow/top/settings.tcl)
top-power-placed-map: $(placed_power_dir)/placed_power.txt scripts/drop_map.py
	@test -n "$(placed_power_die)" || { echo "placed power map: no die_size in flow/top/settings.tcl"; exit 1; }
	python3 scripts/drop_map.py $(placed_power_dir)/VDD.voltage.csv --net-volts 0.7 --supply 0.7 \
	  --die $(placed_power_die) --pixels 3 --out $(placed_power_dir)/VDD_drop.png
	python3 scripts/drop_map.py $(placed_power_dir)/VSS.voltage.csv --net-volts 0 --supply 0.7 \
	  --die $(placed_power_die) --pixels 3 --out $(placed_power_dir)/VSS_drop.png
.PHONY: top-power-placed-map

# Every placed top that goes on to its tree has passed the check
$(top_build)/cts/$(top_design).odb: | $(placed_power_dir)/placed_power.txt
