# KLayout DRC of the ECO: the kit's deck on clips around each changed net and
# cell, in release 1.2's top and in the ECO's; a marker that only the ECO's
# clip has fails the check

ECO_DRC_BEFORE ?= $(top_build)/final/$(top_design).gds
ECO_DRC_AFTER ?= $(eco_build)/final/$(top_design).gds
ECO_DRC_BOXES ?= $(eco_build)/final/drc_boxes.txt
ECO_DRC_OUT ?= $(eco_build)/drc
ECO_DRC_JOBS ?= $(THREADS)
ECO_DRC_DECK = $(PLATFORM_DIR)/drc/asap7.lydrc

eco_drc_faults = $(eco_build)/drc_fault
eco_drc_fault_rule = M2.S.1

# $(1) after GDS, $(2) box list, $(3) output folder
eco_drc_run = python3 scripts/eco_drc.py --before $(ECO_DRC_BEFORE) --after $(1) --top $(top_design) \
  --boxes $(2) --deck $(ECO_DRC_DECK) --out $(3) --jobs $(ECO_DRC_JOBS)

eco-drc: $(ECO_DRC_BEFORE) $(ECO_DRC_AFTER)
	@mkdir -p $(ECO_DRC_OUT)
	$(call eco_drc_run,$(ECO_DRC_AFTER),$(ECO_DRC_BOXES),$(ECO_DRC_OUT)) > $(ECO_DRC_OUT)/eco_drc.log 2>&1; \
	  status=$$?; grep '^eco-drc:' $(ECO_DRC_OUT)/eco_drc.log || tail -n 20 $(ECO_DRC_OUT)/eco_drc.log; exit $$status
.PHONY: eco-drc

# The check of the check: the ECO's top with an M2 rectangle 10 nm beside a
# wire in the first box (or ECO_DRC_FAULT_BOX), checked on that box alone;
# the check has to fail with a new marker of the spacing rule there
eco-drc-fault: $(ECO_DRC_AFTER)
	@rm -rf $(eco_drc_faults) && mkdir -p $(eco_drc_faults)
	python3 scripts/eco_drc_plant.py --gds $(ECO_DRC_AFTER) --top $(top_design) --boxes $(ECO_DRC_BOXES) \
	  $(if $(ECO_DRC_FAULT_BOX),--box $(ECO_DRC_FAULT_BOX)) --out $(eco_drc_faults)/planted.gds \
	  --out-boxes $(eco_drc_faults)/boxes.txt
	@if $(call eco_drc_run,$(eco_drc_faults)/planted.gds,$(eco_drc_faults)/boxes.txt,$(eco_drc_faults)/drc) \
	  > $(eco_drc_faults)/eco_drc.log 2>&1; then \
	  cat $(eco_drc_faults)/eco_drc.log; echo "ECO DRC passed a layout with a planted M2 spacing fault"; exit 1; fi
	@grep '^eco-drc:' $(eco_drc_faults)/eco_drc.log || tail -n 20 $(eco_drc_faults)/eco_drc.log
	@grep -q '^eco-drc: FAIL [0-9]* new markers$$' $(eco_drc_faults)/eco_drc.log
	@grep -q '^eco-drc: new $(subst .,\.,$(eco_drc_fault_rule)) ' $(eco_drc_faults)/eco_drc.log
	@echo "ECO DRC failed on the planted fault with a new $(eco_drc_fault_rule) marker, as it should"
.PHONY: eco-drc-fault
