# Tile testbench in the simulator, one run for each plusargs entry of the bench

ifndef SIM
include tools/tools.mk
endif

FLOW_HOME ?= /opt/orfs/flow

sim_tile_dir = build/verif_tile/sim
sim_tile_design = designs/ttd_tile.json
sim_tile_cells = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
sim_tile_query = python3 -c 'import json; design = json.load(open("$(sim_tile_design)")); bench = design["bench"]; $(1)'
sim_tile_top = $(shell $(call sim_tile_query,print(bench["top"])))
sim_tile_clock = +period_ns=$(shell $(call sim_tile_query,print(design["clocks"][0]["period_ns"])))

# A run passes when it exits with 0 and prints BENCH PASS and no BENCH FAIL
sim-tile: $(sim_tile_design)
	@mkdir -p $(sim_tile_dir)
	@$(call sim_tile_query,print("\n".join(design["files"] + bench["files"]))) > $(sim_tile_dir)/files.f
	@$(call sim_tile_query,print("\n".join(bench["plusargs"]))) > $(sim_tile_dir)/runs.txt
	@failed=0; \
	while read -r plusargs; do \
	  log=$(sim_tile_dir)/$$(echo "$$plusargs" | tr -d '+' | tr ' =' '_-').log; \
	  start=$$(date +%s%N); \
	  $(call run_sim,$(sim_tile_dir)/files.f,$(sim_tile_top),$$plusargs $(sim_tile_clock),$$log,$(sim_tile_cells)); \
	  status=$$?; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "$$plusargs: pass in $$milliseconds ms"; \
	  else \
	    echo "$$plusargs: FAIL in $$milliseconds ms, exit $$status, see $$log"; \
	    grep -m 3 'BENCH FAIL' $$log; \
	    failed=$$((failed + 1)); \
	  fi; \
	done < $(sim_tile_dir)/runs.txt; \
	test $$failed -eq 0
.PHONY: sim-tile
