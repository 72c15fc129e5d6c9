.PHONY: ci check-targets check-targets-bad coverage coverage-bad

CI_DIR := build/ci

# the bench passes, so every landing also draws the partition's mutants, where most of the
# logic lies, and make signoff draws the top's with its whole run; the top reads the
# partition's abstract, timing views and netlist from the stitched placement, and routing
# with everything that needs the routed partition is left to make signoff
CI_JOBS ?= 12
CI_STRIPE_PLACED ?= build/vdec_stripe/6_stitch.def
CI_STRIPE_SOURCE ?= 6_stitch
CI_STRIPE_NETLIST ?= build/vdec_stripe/6_stitch.v
CI_TOP_SYNTH ?= build/vdec/1_synth.v
comma := ,

CI_TARGETS_OPTIONS ?=

CHECK_TARGETS = python3 flow/check_targets.py --level stripe --def $(CI_STRIPE_PLACED) \
  --settings flow/vdec_stripe.tcl $(CI_TARGETS_OPTIONS)

# the bad case must fail, and for the two faults planted in it
CHECK_TARGETS_BAD = mkdir -p $(CI_DIR) \
  && { python3 flow/check_targets.py --level stripe --def tests/cases/targets_bad/placed_def.txt \
         --settings flow/vdec_stripe.tcl > $(CI_DIR)/targets_bad.txt; test $$? -eq 1; } \
  && grep -q '^FAIL  sram/layout   u_coef1 is R270$(comma) not R90' $(CI_DIR)/targets_bad.txt \
  && grep -q '^FAIL  pins/sides .*pix_data\[0\] on south' $(CI_DIR)/targets_bad.txt

# bench coverage at both levels
# an empty COVERAGE_RUNS keeps every run, and a list of plusargs entries keeps only those
COVERAGE_RUNS ?=
COVERAGE_BAD_RUNS ?= +test=vid_slow
COVERAGE_DIR := $(CI_DIR)/coverage

coverage_config = $(if $(COVERAGE_RUNS),$(COVERAGE_DIR)/runs/$(1).toml,signoff/$(1).toml)
coverage_runs = $(if $(COVERAGE_RUNS),python3 tb/bench_subset.py signoff/$(1).toml --runs "$(COVERAGE_RUNS)" \
  --out $(COVERAGE_DIR)/runs &&)

COVERAGE = mkdir -p $(COVERAGE_DIR) \
  && $(call coverage_runs,vdec) $(call coverage_runs,vdec_stripe) \
  signoff run $(call coverage_config,vdec) -D stripe_model=$(CI_STRIPE_NETLIST) -j $(CI_JOBS) --only coverage --out $(COVERAGE_DIR)/vdec \
  && signoff run $(call coverage_config,vdec_stripe) -j $(CI_JOBS) --only coverage --out $(COVERAGE_DIR)/vdec_stripe

# the one-run bench must fail, and on the coverage bar
COVERAGE_BAD = mkdir -p $(CI_DIR) \
  && { $(MAKE) --no-print-directory coverage COVERAGE_RUNS="$(COVERAGE_BAD_RUNS)" CI_DIR=$(CI_DIR)/coverage_bad \
         > $(CI_DIR)/coverage_bad.txt 2>&1; test $$? -ne 0; } \
  && grep -Eq '^ *fail (lines|branches): [0-9.]+ % \(at least 90\)' $(CI_DIR)/coverage_bad.txt

# one line in the results for each step, and every step runs even after a failure
ci_step = if ( $(2) ) > $(CI_DIR)/$(1).log 2>&1; then echo "PASS $(1)" | tee -a $(CI_DIR)/results; \
  else echo "FAIL $(1)" | tee -a $(CI_DIR)/results; tail -n 30 $(CI_DIR)/$(1).log; fi

ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@$(call ci_step,lock,signoff lock)
	@$(call ci_step,bench-stripe,signoff run signoff/vdec_stripe.toml -j $(CI_JOBS) --only lock$(comma)design$(comma)bench$(comma)mutants)
	@$(call ci_step,place-stripe,$(MAKE) place-stripe stitch)
	@$(call ci_step,equiv-stripe,$(MAKE) equiv-stripe)
	@$(call ci_step,early-stripe,signoff run signoff/vdec_stripe.toml --early $(CI_STRIPE_PLACED))
	@$(call ci_step,abstract-stripe,$(MAKE) abstract ABSTRACT_SOURCE=$(CI_STRIPE_SOURCE))
	@$(call ci_step,bench-top,signoff run signoff/vdec.toml -D stripe_model=$(CI_STRIPE_NETLIST) -j $(CI_JOBS) \
	  --only lock$(comma)design$(comma)bench)
	@$(call ci_step,units,$(MAKE) units)
	@$(call ci_step,coverage,$(COVERAGE))
	@$(call ci_step,coverage-bad,$(COVERAGE_BAD))
	@$(call ci_step,scan-shift-stripe,$(MAKE) scan-shift-stripe SIM_STRIPE_NETLIST=$(CI_STRIPE_NETLIST))
	@$(call ci_step,reset-x,$(MAKE) reset-x-stripe reset-x-top)
	@$(call ci_step,checks-bad,$(MAKE) scan-shift-bad scan-shift-enable-bad reset-x-bad area-bad \
	  SIM_STRIPE_NETLIST=$(CI_STRIPE_NETLIST))
	@$(call ci_step,synth-top,$(MAKE) top-synth ABSTRACT_SOURCE=$(CI_STRIPE_SOURCE))
	@$(call ci_step,early-top,signoff run signoff/vdec.toml -D stripe_model=$(CI_STRIPE_NETLIST) --early $(CI_TOP_SYNTH))
	@$(call ci_step,targets,$(CHECK_TARGETS))
	@$(call ci_step,targets-bad,$(CHECK_TARGETS_BAD))
	@! grep -q '^FAIL' $(CI_DIR)/results

# unit benches of the top level and of one partition
.PHONY: units
units:
	sh tools/top_unit.sh
	sh tools/stripe_unit.sh

check-targets:
	$(CHECK_TARGETS)

check-targets-bad:
	$(CHECK_TARGETS_BAD)

coverage:
	$(COVERAGE)

coverage-bad:
	$(COVERAGE_BAD)
