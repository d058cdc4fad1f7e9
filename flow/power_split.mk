# Power split of a level's sign-off run by class, unit and register group

# Another run of the level, and the tile's run that the top's tiles count
# with when it is not the top run's sibling folder
POWER_SPLIT_RUN ?=
POWER_SPLIT_TILE_RUN ?=
POWER_SPLIT_DIR = build/power_split
power_split_run = $(or $(POWER_SPLIT_RUN),build/signoff/$($(1)_design))

power-split-%: FORCE
	@test -n "$($*_design)" || { echo "power-split-$*: the level is tile or top"; exit 1; }
	@mkdir -p $(POWER_SPLIT_DIR)
	python3 scripts/power_split.py --level $* --run $(call power_split_run,$*) --threads $(THREADS) \
	  $(if $(POWER_SPLIT_TILE_RUN),--level-run $(tile_design)=$(POWER_SPLIT_TILE_RUN)) \
	  --work $(POWER_SPLIT_DIR)/$($*_design).work --out $(POWER_SPLIT_DIR)/$($*_design).rst
