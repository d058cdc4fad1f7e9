# Scan shift simulation of the routed tile and chip netlists

ifndef SIM
include tools/tools.mk
endif

FLOW_HOME ?= /opt/orfs/flow

scan_sim_dir = build/scan_sim
scan_sim_tile_odb = build/ttd_tile/final/ttd_tile.odb
scan_sim_stitch_log = build/ttd_tile/place/place.log
scan_sim_chip_odb = build/cuanza_ttd/final/cuanza_ttd.odb
scan_sim_chip_netlist = build/cuanza_ttd/final/cuanza_ttd.v

# Cell models. The kit models its RVT cells only, fill and tap cells included
# (empty.v). The LVT cells behave as their RVT twins, so their models are the
# RVT files with the cell names changed, written into the build folder.
scan_sim_kit = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
scan_sim_rvt = $(sort $(wildcard $(scan_sim_kit)/asap7sc7p5t_*_RVT_*.v)) $(scan_sim_kit)/empty.v
scan_sim_lvt = $(patsubst $(scan_sim_kit)/%,$(scan_sim_dir)/models/lvt_%,$(scan_sim_rvt))
scan_sim_cells = $(scan_sim_rvt) $(scan_sim_lvt)

$(scan_sim_dir)/models/lvt_%: $(scan_sim_kit)/%
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

# Clock of each chain: four on clk_core, then one on ring_clk, in the tile
# and again in the chip's own five
scan_sim_tile_clocks = clk_core,clk_core,clk_core,clk_core,ring_clk
scan_sim_chip_clocks = $(scan_sim_tile_clocks),$(scan_sim_tile_clocks)

# Netlist of the routed tile with its fill and tap cells
$(scan_sim_dir)/ttd_tile.v: $(scan_sim_tile_odb) scripts/scan_netlist.tcl
	@mkdir -p $(@D)
	FLOW_INPUT=$< FLOW_OUTPUT=$@ $(call run_pnr,scripts/scan_netlist.tcl,$(@D)/netlist.log)

# Chains traced in the netlists: $(1) top, $(2) netlists, $(3) clocks,
# $(4) further options, $(5) output folder
scan_sim_trace = mkdir -p $(5) && python3 scripts/scan_chains.py --top $(1) $(addprefix --netlist ,$(2)) \
  $(addprefix --models ,$(scan_sim_rvt)) --clocks $(3) $(4) --order $(5)/chains.order \
  --plusargs $(5)/chains.plusargs > $(5)/trace.log && cat $(5)/trace.log

# A bench run: $(1) run folder, $(2) files, $(3) bench top, $(4) plusargs
# file. It passes when the simulator exits with 0, so also without a failed
# assertion of a model, and the bench prints BENCH PASS. Of a failed run the
# first lines that are not the bench's own are shown.
scan_sim_run = mkdir -p $(1) && printf '%s\n' $(2) tb/scan_shift_tb.sv > $(1)/files.f; \
  start=$$(date +%s%N); \
  $(call run_sim,$(1)/files.f,$(3),$(SIM_TOP_FLAGS) $$(cat $(4)),$(1)/sim.log,$(scan_sim_cells)); \
  status=$$?; \
  echo "simulator exit $$status after $$(( ($$(date +%s%N) - start) / 1000000 )) ms" > $(1)/status.txt; \
  grep -h -E '^(chain|scan shift|BENCH)' $(1)/sim.log; cat $(1)/status.txt; \
  [ $$status = 0 ] || grep -v -E '^(chain|scan shift|BENCH)' $(1)/sim.log | head -n 2; \
  test $$status = 0 && grep -qx 'BENCH PASS' $(1)/sim.log && ! grep -q 'BENCH FAIL' $(1)/sim.log

# Tile: every chain checked against the trace, whose lengths the
# placement's stitch lines confirm
scan_sim_tile = $(scan_sim_dir)/tile
tile-scan-sim: $(scan_sim_dir)/ttd_tile.v $(scan_sim_lvt) scripts/scan_chains.py
	@$(call scan_sim_trace,ttd_tile,$<,$(scan_sim_tile_clocks),--stitch-log $(scan_sim_stitch_log),$(scan_sim_tile))
	@$(call scan_sim_run,$(scan_sim_tile),$<,scan_shift_tb,$(scan_sim_tile)/chains.plusargs)

# Chip: the routed top with the routed tile inside, and the SRAM's model
scan_sim_chip = $(scan_sim_dir)/chip
top-scan-sim: $(scan_sim_chip_odb) $(scan_sim_dir)/ttd_tile.v $(scan_sim_lvt) scripts/scan_chains.py
	@$(call scan_sim_trace,cuanza_ttd,$(scan_sim_chip_netlist) $(scan_sim_dir)/ttd_tile.v,$(scan_sim_chip_clocks),\
	  --black-box fakeram_256x64,$(scan_sim_chip))
	@$(call scan_sim_run,$(scan_sim_chip),$(scan_sim_chip_netlist) $(scan_sim_dir)/ttd_tile.v sim/fakeram_256x64.sv,\
	  chip_scan_shift_tb,$(scan_sim_chip)/chains.plusargs)

# The check of the check: faults planted in copies of the tile netlist, each
# simulated against the chains traced in the intact netlist. The bench has to
# fail the chains named (for the clock gate, whichever chains its flops sit
# in) and pass the rest, and the trace of the copy has to find the same
# chains broken.
#   cross: flop 500 of chain 1 and flop 700 of chain 2 swap their SI nets
#   drop: the flop after flop 400 of chain 0 reads the SI net of flop 400
#   gate: the feed stage's clock gate has its test enable tied low
scan_sim_faults = $(scan_sim_dir)/faults
scan_sim_fault_list = cross:1,2:1+500+2+700 drop:0:0+400 gate:any:feed.feed_gate.gate
tile-scan-sim-fault: tile-scan-sim scripts/scan_fault.py
	@rm -rf $(scan_sim_faults)
	@for entry in $(scan_sim_fault_list); do \
	  fault=$${entry%%:*}; rest=$${entry#*:}; hit=$${rest%%:*}; place=$${rest#*:}; \
	  folder=$(scan_sim_faults)/$$fault; mkdir -p $$folder; \
	  python3 scripts/scan_fault.py --netlist $(scan_sim_dir)/ttd_tile.v --order $(scan_sim_tile)/chains.order \
	    --out $$folder/ttd_tile.v $$fault $${place//+/ } || exit 1; \
	  $(call scan_sim_trace,ttd_tile,$$folder/ttd_tile.v,$(scan_sim_tile_clocks),,$$folder/trace) > /dev/null || exit 1; \
	  if ( $(call scan_sim_run,$$folder,$$folder/ttd_tile.v,scan_shift_tb,$(scan_sim_tile)/chains.plusargs) ) > $$folder/summary.txt; then \
	    cat $$folder/summary.txt; echo "$$fault: the bench passed a broken chain"; exit 1; \
	  fi; \
	  grep -E '^chain [0-9]+ .*FAIL|^BENCH' $$folder/summary.txt; \
	  grep -E 'BROKEN' $$folder/trace/trace.log; \
	  failing=$$(grep -E '^chain [0-9]+ .*: FAIL' $$folder/summary.txt | cut -d' ' -f2 | paste -sd,); \
	  broken=$$(grep -E '^trace: chain [0-9]+ .* BROKEN' $$folder/trace/trace.log | cut -d' ' -f3 | paste -sd,); \
	  [ -n "$$failing" ] && { [ "$$hit" = any ] || [ "$$failing" = "$$hit" ]; } \
	    || { echo "$$fault: the bench failed chains '$$failing', not $$hit"; exit 1; }; \
	  [ "$$broken" = "$$failing" ] || { echo "$$fault: the trace found chains '$$broken' broken, the bench $$failing"; exit 1; }; \
	  echo "$$fault: refused, chains $$failing"; \
	done

.PHONY: tile-scan-sim top-scan-sim tile-scan-sim-fault

CI_TARGETS += tile-scan-sim tile-scan-sim-fault
