# Equivalence of release 1.2's RTL with release 1.1's, by level

RELEASE_1_1_COMMIT ?= f7f7471
release_equiv = build/release_equiv
release_1_1 = $(release_equiv)/release_1.1
release_1_2 = rtl

# Sources of a level in a folder of RTL. The globs are the shell's, since
# release 1.1's folder is filled only when the target runs.
release_tile_rtl = $(addprefix $(1)/,ttd_pkg.sv clock_gate.sv sync_cell.sv tile_*.sv ttd_tile.sv)
release_top_rtl = $(addprefix $(1)/,cuanza_pkg.sv clock_gate.sv sync_cell.sv ram_256x64.sv feeder.sv top_*.sv \
  cuanza_ttd.sv ttd_pkg.sv ttd_tile.sv)
release_tile_old = $(call release_tile_rtl,$(release_1_1))
release_tile_new = $(call release_tile_rtl,$(release_1_2))
release_top_old = $(call release_top_rtl,$(release_1_1))
release_top_new = $(call release_top_rtl,$(release_1_2))
release_top_libs = $(call corner_libs,$(top_vt),SS) $(PLATFORM_LIB)/fakeram_256x64.lib

# Proof of one level: $(1) work folder, $(2) top, $(3) sources of release
# 1.1, $(4) sources of release 1.2, $(5) Liberty files, $(6) black boxes of
# both releases, $(7) the exit status wanted.
# Units whose ports or registers differ between the releases are cut out of
# both: their outputs become free inputs and their inputs outputs, so the
# proof covers the rest of the level and what enters the cut units.
define release_level
rm -rf $(1) && mkdir -p $(1)/release_1.1 $(1)/release_1.2 $(1)/proof/design

python3 scripts/release_equiv.py modules --exclude $(2) $(3) > $(1)/release_1.1/modules.txt
python3 scripts/release_equiv.py modules --exclude $(2) $(4) > $(1)/release_1.2/modules.txt
$(call equiv_reference,$(1)/release_1.1/units.v,$(2),$(3),$(5),$$(cat $(1)/release_1.1/modules.txt))
$(call equiv_reference,$(1)/release_1.2/units.v,$(2),$(4),$(5),$$(cat $(1)/release_1.2/modules.txt))
$(call equiv_reference,$(1)/release_1.1/flat.v,$(2),$(3),$(5),$(6))
$(call equiv_reference,$(1)/release_1.2/flat.v,$(2),$(4),$(5),$(6))
python3 scripts/release_equiv.py plan --top $(2) --old $(1)/release_1.1 --new $(1)/release_1.2 \
  --old-name 1.1 --new-name 1.2 --keep $(6) --out $(1) > /dev/null

$(call equiv_reference,$(1)/reference.v,$(2),$(3),$(5),$(6) $$(cat $(1)/cut_old.txt))
$(call equiv_synth,$(1)/synth/netlist.v,$(2),$(4),$(5),$(6) $$(cat $(1)/cut_new.txt))
python3 scripts/release_equiv.py cut --reference $(1)/reference.v --netlist $(1)/synth/netlist.v \
  --boxes $(1)/reference.v.boxes --old-boxes $(1)/release_1.1/units.v.boxes --new-boxes $(1)/release_1.2/units.v.boxes \
  --reference-out $(1)/proof/design/reference.v --netlist-out $(1)/proof/design/netlist.v \
  --boxes-out $(1)/proof/design/reference.v.boxes $$(cat $(1)/cut_old.txt $(1)/cut_new.txt)
cp -r $(1)/synth/stages $(1)/proof/design/stages
$(call equiv_job,$(realpath build)/$(patsubst build/%,%,$(1))/proof,$(2),$(5),clk_core ring_clk,scan_en=0,$(7))
endef

# Release 1.1's RTL from its commit
release-equiv-source:
	rm -rf $(release_1_1) && mkdir -p $(release_1_1)
	git archive $(RELEASE_1_1_COMMIT) rtl | tar -x -C $(release_1_1) --strip-components=1
	@echo "release 1.1: $$(git rev-parse --short $(RELEASE_1_1_COMMIT)), $$(ls $(release_1_1) | wc -l) files of RTL"
.PHONY: release-equiv-source

# The tile, and the top with the tile as a black box
release-equiv-tile: release-equiv-source
	$(call release_level,$(release_equiv)/ttd_tile,ttd_tile,$(release_tile_old),$(release_tile_new),$(tile_libs))
.PHONY: release-equiv-tile

release-equiv-top: release-equiv-source
	$(call release_level,$(release_equiv)/cuanza_ttd,cuanza_ttd,$(release_top_old),$(release_top_new),$(release_top_libs),ttd_tile)
.PHONY: release-equiv-top

# Both proofs, and the registers that they leave to the benches
release_levels = ttd_tile cuanza_ttd
release-equiv: release-equiv-tile release-equiv-top
	cat $(foreach level,$(release_levels),$(release_equiv)/$(level)/registers.txt) > $(release_equiv)/registers.txt
	@cat $(release_equiv)/registers.txt
	@$(foreach level,$(release_levels),echo "$(level): proof $$(cat $(release_equiv)/$(level)/proof/status.txt)";)
.PHONY: release-equiv

# A flipped operator in the cascade of a copy of release 1.2's RTL, which the
# tile's proof has to refuse
release_fault = $(release_equiv)/fault
release-equiv-fault: release-equiv-source
	rm -rf $(release_fault) && mkdir -p $(release_fault)/rtl
	cp $(release_1_2)/*.sv $(release_fault)/rtl
	sed -i '0,/ \^ /s// | /' $(release_fault)/rtl/tile_cascade.sv
	! cmp -s $(release_1_2)/tile_cascade.sv $(release_fault)/rtl/tile_cascade.sv
	$(call release_level,$(release_fault)/ttd_tile,ttd_tile,$(release_tile_old),$(call release_tile_rtl,$(release_fault)/rtl),$(tile_libs),,1)
	@echo "flipped cascade operator: refused"
.PHONY: release-equiv-fault
