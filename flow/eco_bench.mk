# Release 1.3's bench and model on release 1.2's RTL. Every test of a changed
# rule has to fail there, and the test of a kept rule has to pass.

eco_design = designs/cuanza_ttd_eco.json
eco_release12_src = $(eco_build)/release12_src
eco_release12_sim = $(eco_build)/release12_sim
eco_release12_fail = phase_error_held phase_error_stream phase_error_ring_reset lock_mid_traffic
eco_release12_pass = lock_bsum_start

eco_field = $(shell python3 -c 'import json; d = json.load(open("$(eco_design)")); print($(1))')

$(eco_release12_src)/inputs.sha: $(eco_sources) eco/bench.patch FORCE
	@$(call hash_inputs,$(filter-out FORCE,$^),)

$(eco_release12_src)/applied: $(eco_release12_src)/inputs.sha
	rm -rf $(@D)/rtl $(@D)/model $(@D)/tb
	cp -r rtl model tb $(@D)/
	patch -d $(@D) -p1 --quiet --no-backup-if-mismatch < eco/bench.patch
	touch $@

# The files of release 1.3's description, taken from the copy instead
$(eco_release12_sim)/files.f: $(eco_design) $(eco_release12_src)/applied
	@mkdir -p $(@D)
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  [print(name.replace(sys.argv[2], sys.argv[3])) for name in d["files"] + [sys.argv[4]] + d["bench"]["files"]]' \
	  $(eco_design) $(eco_src)/ $(eco_release12_src)/ $(sim_top_models) > $@

# Each test alone. The first failure lines of each log are shown, and the
# target fails when a test comes out otherwise than listed.
eco-sim-release12: $(eco_release12_sim)/files.f
	@for test in $(eco_release12_fail) $(eco_release12_pass); do \
	  log=$(eco_release12_sim)/$$test.log; \
	  if $(call run_sim,$<,$(call eco_field,d["bench"]["top"]),$(SIM_TOP_FLAGS) +test=$$test \
	      +period_ns=$(call eco_field,d["clocks"][0]["period_ns"]),$$log,$(sim_top_cells)) \
	    && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then result=passes; else result=fails; fi; \
	  case " $(eco_release12_pass) " in *" $$test "*) wanted=passes;; *) wanted=fails;; esac; \
	  if [ $$result = $$wanted ]; then verdict="as expected"; else verdict=UNEXPECTED; fi; \
	  echo "$$test $$result on release 1.2, $$verdict"; \
	  grep -m 3 '^BENCH FAIL' $$log | sed 's/^/  /'; \
	done | tee $(eco_release12_sim)/summary.txt; \
	! grep -q UNEXPECTED $(eco_release12_sim)/summary.txt

.PHONY: eco-sim-release12
