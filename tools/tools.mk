# Commands of synthesis, place and route, simulation and equivalence

THREADS ?= 4

SYNTH      = gatesyn
SYNTH_REF  = gatesyn ref
PNR        = laypnr -threads $(THREADS) -no_splash -exit
SIM        = poppy
EQUIV      = eqcheck

# Synthesis: $(1) log file; the SYNTH_* settings come from the environment.
# A constraint that fails or matches nothing stops the run.
run_synth = $(SYNTH) tools/synth.tcl > $(1) 2>&1 || { tail -n 30 $(1); exit 1; }; \
  ! grep -E 'SDC-00[0-9]' $(1)

# Synthesis messages worth a look: a relaxed clock and a failed proof
synth_notes = grep -h -E 'FLOW-040|PROOF-001' $(1) || true

# Place and route: $(1) script, $(2) log file
run_pnr = $(PNR) -log $(2) $(1) > /dev/null 2>&1 || { tail -n 30 $(2); exit 1; }

# Warnings of place and route that are notes on the libraries, not on the
# constraints: with the fast corner loaded as a second corner, its XOR and
# XNOR cells lack timing groups of the slow corner's.
PNR_LIBRARY_NOTES = STA-1122

# Messages with which place and route refuses a macro off the legal sites and
# a supply net without a connection to its pins
PNR_ILLEGAL_MACRO = ERROR DPL-0033
PNR_UNCONNECTED_SUPPLY = ERROR PSM-0069

# Procs of the layout scripts that use the place-and-route tool's own commands
PNR_HOOKS = tools/layout_hooks.tcl

# Simulation of a bench: $(1) file list, $(2) bench top, $(3) plusargs,
# $(4) log file, $(5) cell models, whose modules are never tops.
# The exit status is that of the run, which fails on $error and failed assertions.
run_sim = $(SIM) sim -f $(1) $(addprefix -v ,$(5)) --top $(2) $(3) > $(4) 2>&1

# Equivalence of a gate netlist with the RTL.
# $(1) work folder (a real path, no link on the way), $(2) top, $(3) RTL files,
# $(4) netlist, $(5) Liberty files, $(6) clocks, $(7) inputs held, as name=value,
# $(8) the folder of synthesis stages, which guides the search, $(9) the exit
# status wanted, 0 unless given (1 for a netlist with a known fault), $(10)
# outputs that only the netlist drives (scan outputs), which are taken off both
# sides.
# The reference and the netlist go into a folder below the work folder, since
# the checker takes only files below its current folder.
# Registers are compared in mode replace: the paired mode gives no answer
# (unmatched-registers) on the tile, already on the synthesized netlist. With
# two clocks the control rule has to be off, so glitches on clocks and resets
# are not looked for.
quoted_list = [$(subst $(space),$(comma)$(space),$(foreach item,$(1),'$(item)'))]
held_map = {$(subst @,$(space),$(subst $(space),$(comma)$(space),$(subst =,:@,$(1))))}
define run_equiv
rm -rf $(1) && mkdir -p $(1)/design
$(SYNTH_REF) --top $(2) $(addprefix --lib ,$(5)) $(addprefix --remove-port ,$(10)) --findings $(1)/findings.txt \
  -o $(1)/design/reference.v $(3) > $(1)/reference.log 2>&1 || { tail -n 20 $(1)/reference.log; exit 1; }
$(if $(10),python3 flow/common/drop_ports.py $(4) $(1)/design/netlist.v $(10),cp $(4) $(1)/design/netlist.v)
cp -r $(8) $(1)/design/stages
$(call equiv_job,$(1),$(2),$(5),$(6),$(7),$(9))
endef

# The job of a proof and its run: $(1) work folder, which holds the reference,
# its boxes, the netlist and the synthesis stages in design/, $(2) top,
# $(3) Liberty files, $(4) clocks, $(5) inputs held, as name=value, $(6) the
# exit status wanted, 0 unless given
define equiv_job
printf '%s\n' \
  "input_paths:" \
  "  - ['design/reference.v', 'design/reference.v.boxes']" \
  "  - ['design/netlist.v', 'design/reference.v.boxes']" \
  "verilog_design1_top: '$(2)'" \
  "verilog_design2_top: '$(2)'" \
  "liberty_files: $(call quoted_list,$(3))" \
  "mode: replace" \
  "control_rule: off" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: $(call quoted_list,$(4))" \
  "constants: $(call held_map,$(5))" \
  "hints: ['design/stages']" \
  "threads: $(THREADS)" \
  "budget_wall_s: 900" \
  "report_json: report.json" \
  "log_file: equiv.log" > $(1)/job.yaml
cd $(1) && start=$$(date +%s); $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
  echo "exit $$status after $$(( $$(date +%s) - start )) s" | tee status.txt; \
  grep -h 'Verdict' run.log; test $$status = $(if $(6),$(6),0)
endef

# Equivalence of two releases. The black boxes are shell words, so that a
# list written by an earlier command can be given as $$(cat FILE). A box with
# parameters is named by their values in the reference and the netlist alike.
box_flags = --boxes-by-parameters $$(for box in $(1); do printf -- '--blackbox %s ' $$box; done)

# Reference of one release: $(1) file, $(2) top, $(3) RTL files, $(4) Liberty
# files, $(5) black boxes
equiv_reference = $(SYNTH_REF) --top $(2) $(addprefix --lib ,$(4)) $(call box_flags,$(5)) --findings $(1).findings \
  -o $(1) $(3) > $(1).log 2>&1 || { tail -n 20 $(1).log; exit 1; }

# Netlist of the other release for the proof, with its stages beside it:
# $(1) netlist, $(2) top, $(3) RTL files, $(4) Liberty files, $(5) black boxes.
# It is built for one period on every clock, with registers of their RTL
# polarity, since only its function is compared.
equiv_synth = mkdir -p $(dir $(1))stages && $(SYNTH) --top $(2) $(addprefix --lib ,$(4)) $(call box_flags,$(5)) \
  --same-polarity --period 1000 --threads $(THREADS) --stages $(dir $(1))stages -o $(1) $(3) \
  > $(1).log 2>&1 || { tail -n 20 $(1).log; exit 1; }

comma := ,
empty :=
space := $(empty) $(empty)

# ---------------------------------------------------------------------------
# Simulation of the top-level testbench
# ---------------------------------------------------------------------------

# Options for its runs through run_sim: a fixed seed and at most THREADS
# threads. Registers start at X, as the simulator's default.
SIM_TOP_FLAGS = --timescale 1ns/1ps --seed 1 --threads $(THREADS) --build-threads $(THREADS)
