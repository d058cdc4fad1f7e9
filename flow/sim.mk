# Top-level testbench in the simulator, one run for each plusargs entry of the design description

ifndef SIM
include tools/tools.mk
endif

FLOW_HOME ?= /opt/orfs/flow

sim_top_design = designs/cuanza_ttd.json
sim_top_build = build/sim_top

# The SRAM's own model, and the kit's cell model for the clock gates
sim_top_models = sim/fakeram_256x64.sv
sim_top_cells = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

design_field = $(shell python3 -c 'import json; d = json.load(open("$(sim_top_design)")); print($(1))')
sim_top_files = $(call design_field,"\n".join(d["files"] + ["$(sim_top_models)"] + d["bench"]["files"]))
sim_top_bench = $(call design_field,d["bench"]["top"])
sim_top_period = $(call design_field,d["clocks"][0]["period_ns"])

$(sim_top_build)/files.f: $(sim_top_design) FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(sim_top_files) > $@.new && \
	  { if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi; }

$(sim_top_build)/runs.txt: $(sim_top_design) FORCE
	@mkdir -p $(@D)
	@python3 -c 'import json, re; d = json.load(open("$<")); \
	  [print(re.sub(r"\W+", "_", entry.replace("+test=", "").strip("+")), entry) for entry in d["bench"]["plusargs"]]' > $@

# A run passes when the simulator exits 0 and the bench's last line is BENCH PASS
sim-top: $(sim_top_build)/files.f $(sim_top_build)/runs.txt
	@while read -r name args; do \
	  log=$(sim_top_build)/$$name.log; \
	  start=$$(date +%s); \
	  if $(call run_sim,$(sim_top_build)/files.f,$(sim_top_bench),$(SIM_TOP_FLAGS) $$args +period_ns=$(sim_top_period),$$log,$(sim_top_cells)) \
	    && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then result=pass; else result=FAIL; fi; \
	  echo "$$name $$result $$(( $$(date +%s) - start )) s"; \
	done < $(sim_top_build)/runs.txt | tee $(sim_top_build)/summary.txt; \
	! grep -q FAIL $(sim_top_build)/summary.txt

.PHONY: sim-top FORCE
