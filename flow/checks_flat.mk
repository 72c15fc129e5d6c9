.PHONY: flat-timing flat-clocks flat-sessions flat-bad flat-bad-timing flat-bad-clocks

FLAT_DIR := $(BUILD)/checks/flat
FLAT_MODES := func shift
FLAT_CORNERS := slow typ fast

# the top as soon as its routed netlist exists, the partition alone before
FLAT_DESIGN ?= $(if $(wildcard $(TOP)/final.v),vdec,vdec_stripe)

FLAT_SPEF_slow := slow_1p08V_125C
FLAT_SPEF_typ := typ_1p20V_25C
FLAT_SPEF_fast := fast_1p32V_m40C

FLAT_LEFS := $(TECH_LEF) $(SC_LEF) $(call sram_lef,$(SRAM_SP)) $(call sram_lef,$(SRAM_DP))
flat_libs = $(STD_LIB_$(1)) $(call sram_lib,$(SRAM_SP),$(1)) $(call sram_lib,$(SRAM_DP),$(1))
flat_spef = $(SIGNOFF_DIR)/$(1)/parasitics/$(FLAT_SPEF_$(2)).spef

FLAT_TOP_NETLIST ?= $(TOP)/final.v
FLAT_STRIPE_NETLIST ?= $(STRIPE)/final.v
vdec_FLAT_NETLISTS := $(FLAT_TOP_NETLIST) $(FLAT_STRIPE_NETLIST)
vdec_FLAT_BLOCKS := u_stripe0 u_stripe1 u_stripe2 u_stripe3
vdec_stripe_FLAT_NETLISTS := $(FLAT_STRIPE_NETLIST)
vdec_stripe_FLAT_BLOCKS :=

# design, mode, corner, output folder, netlists, the design's own spef
flat_env = FLAT_DESIGN=$(1) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_OUT=$(4) \
  FLAT_LEFS="$(FLAT_LEFS)" FLAT_LIBS="$(call flat_libs,$(3))" FLAT_NETLISTS="$(5)" FLAT_SPEF=$(6) \
  FLAT_BLOCKS="$($(1)_FLAT_BLOCKS)" FLAT_BLOCK_SPEF=$(call flat_spef,vdec_stripe,$(3)) \
  FLAT_SDC=constraints/$(1)_$(2).sdc FLAT_EXTRA_SDC="$(wildcard constraints/$(1)_$(2)_flat.sdc)" \
  FLAT_PARASITIC_MESSAGES="$(FLAT_PARASITIC_MESSAGES)"

flat_run = @rm -rf $(4) && mkdir -p $(4) \
  && env $(call flat_env,$(1),$(2),$(3),$(4),$(5),$(6)) $(FLAT_STA) checks/flat_session.tcl > $(4)/session.log 2>&1 \
  || (tail -20 $(4)/session.log; false)

# a session is redone when the content or the choice of an input changes
define flat_session
$(FLAT_DIR)/stamps/$(1)_$(2)_$(3).sha: FORCE
	@$(PYTHON) $(FLOW_DIR)/stamp.py $$@ $($(1)_FLAT_NETLISTS) $(call flat_spef,$(1),$(3)) \
	  $(if $($(1)_FLAT_BLOCKS),$(call flat_spef,vdec_stripe,$(3))) constraints/$(1)_$(2).sdc \
	  $(wildcard constraints/$(1)_$(2)_flat.sdc) \
	  $(call flat_libs,$(3)) checks/flat_session.tcl

$(FLAT_DIR)/$(1)/$(2)/$(3)/done: $(FLAT_DIR)/stamps/$(1)_$(2)_$(3).sha
	@echo "$(1): flat timing, $(2) at $(3)"
	$$(call flat_run,$(1),$(2),$(3),$$(@D),$($(1)_FLAT_NETLISTS),$(call flat_spef,$(1),$(3)))
endef

$(foreach design,vdec vdec_stripe,$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
  $(eval $(call flat_session,$(design),$(mode),$(corner))))))

FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(FLAT_DESIGN)/$(mode)/$(corner)))

flat-sessions: $(addsuffix /done,$(FLAT_SESSIONS))

# the verdict is kept beside the sessions, then printed
flat-timing: flat-sessions
	@$(PYTHON) checks/flat_timing.py $(FLAT_SESSIONS) > $(FLAT_DIR)/$(FLAT_DESIGN)/timing.txt; \
	  status=$$?; cat $(FLAT_DIR)/$(FLAT_DESIGN)/timing.txt; exit $$status

flat-clocks: flat-sessions
	@$(PYTHON) checks/flat_clocks.py $(FLAT_SESSIONS) > $(FLAT_DIR)/$(FLAT_DESIGN)/clocks.txt; \
	  status=$$?; cat $(FLAT_DIR)/$(FLAT_DESIGN)/clocks.txt; exit $$status

# each bad case must fail, and on a line that names what was planted
FLAT_BAD := $(FLAT_DIR)/bad/$(FLAT_DESIGN)
flat_bad_verdict = $(PYTHON) checks/$(1).py $(2) > $(3); status=$$?; cat $(3); \
  test $$status -eq 1 && grep '^FAIL' $(3) | grep -qF -- "$$(cat $(4))" \
  && echo "$(1): bad case failed as planted ($$(cat $(4)))"

flat-bad-timing: $(call flat_spef,$(FLAT_DESIGN),slow)
	@mkdir -p $(FLAT_BAD)
	@$(PYTHON) checks/flat_bad.py spef --input $< --output $(FLAT_BAD)/missing_net.spef \
	  --planted $(FLAT_BAD)/missing_net.txt
	$(call flat_run,$(FLAT_DESIGN),func,slow,$(FLAT_BAD)/missing_net,$($(FLAT_DESIGN)_FLAT_NETLISTS),$(FLAT_BAD)/missing_net.spef)
	@$(call flat_bad_verdict,flat_timing,$(FLAT_BAD)/missing_net,$(FLAT_BAD)/missing_net_verdict.txt,$(FLAT_BAD)/missing_net.txt)

flat-bad-clocks: $(firstword $($(FLAT_DESIGN)_FLAT_NETLISTS))
	@mkdir -p $(FLAT_BAD)
	@$(PYTHON) checks/flat_bad.py netlist --design $(FLAT_DESIGN) --input $< \
	  --output $(FLAT_BAD)/delayed_clock.v --planted $(FLAT_BAD)/delayed_clock.txt
	$(call flat_run,$(FLAT_DESIGN),func,slow,$(FLAT_BAD)/delayed_clock,$(FLAT_BAD)/delayed_clock.v $(wordlist 2,9,$($(FLAT_DESIGN)_FLAT_NETLISTS)),$(call flat_spef,$(FLAT_DESIGN),slow))
	@$(call flat_bad_verdict,flat_clocks,$(FLAT_BAD)/delayed_clock,$(FLAT_BAD)/delayed_clock_verdict.txt,$(FLAT_BAD)/delayed_clock.txt)

flat-bad: flat-bad-timing flat-bad-clocks
