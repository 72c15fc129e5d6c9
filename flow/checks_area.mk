.PHONY: hold-area hold-table utilization current-density area-bad \
  hold-area-bad hold-table-bad utilization-bad current-density-bad

AREA_DIR := $(BUILD)/checks/area
AREA_LEVELS := vdec_stripe vdec

# the routed database of each level, and the layout that sign-off extracted and solved
area_database = $(BUILD)/$(1)/final.odb
area_layout = $(SIGNOFF_DIR)/$(1)/layout/final.def

# sign-off names its corners by voltage and temperature
AREA_CORNERS := slow typ fast
AREA_CORNER_slow := slow_1p08V_125C
AREA_CORNER_typ := typ_1p20V_25C
AREA_CORNER_fast := fast_1p32V_m40C
AREA_MODES := func shift

# path classes of the hold table
AREA_SRAMS_vdec_stripe := $(SRAM_SP)
AREA_SRAMS_vdec := $(SRAM_DP)
AREA_FIRST_STAGES_vdec_stripe := u_reset_sync/meta*
AREA_FIRST_STAGES_vdec := u_clock_reset/u_*_reset/meta*
AREA_LOCKUP := sg13g2_dllrq*
AREA_PARTITIONS_vdec := vdec_stripe
AREA_PORTS_vdec := vid_*

# the partition is planned at 52%, and the top has no target of its own
AREA_UTILIZATION_vdec_stripe := --target 52

# a check's report is kept, and its status is the make step's
area_report = $(1) > $(2); status=$$?; cat $(2); exit $$status

# the routed database is read as it stands and never rebuilt from here,
# so a level that is not routed yet fails the checks that need it
define area_level
area-cells-$(1):
	@test -f $(call area_database,$(1)) || (echo "FAIL  $(1)  no routed database $(call area_database,$(1))"; false)
	@mkdir -p $(AREA_DIR)/$(1)
	@env $$(call stage_env,$(1)) LAYOUT_DB=$(call area_database,$(1)) CELLS_FILE=$(AREA_DIR)/$(1)/cells.tsv \
	  $$(PNR) checks/utilization_cells.tcl > $(AREA_DIR)/$(1)/cells.log 2>&1 || (tail -20 $(AREA_DIR)/$(1)/cells.log; false)

$(AREA_DIR)/$(1)/timed_cells.tsv: $(call area_layout,$(1)) checks/utilization_cells.tcl
	@mkdir -p $$(@D)
	@env $$(call stage_env,$(1)) LAYOUT_DEF=$$< CELLS_FILE=$$@ $$(PNR) checks/utilization_cells.tcl \
	  > $$(@D)/timed_cells.log 2>&1 || (tail -20 $$(@D)/timed_cells.log; false)

hold-area-$(1): area-cells-$(1)
	@$$(call area_report,$$(PYTHON) checks/hold_area.py $(AREA_DIR)/$(1)/cells.tsv,$(AREA_DIR)/$(1)/hold_area.txt)

utilization-$(1): area-cells-$(1)
	@$$(call area_report,$$(PYTHON) checks/utilization.py $(AREA_DIR)/$(1)/cells.tsv --settings $(FLOW_DIR)/$(1).tcl \
	  $(AREA_UTILIZATION_$(1)),$(AREA_DIR)/$(1)/utilization.txt)

hold-table-$(1): $(AREA_DIR)/$(1)/timed_cells.tsv checks/hold_table.py \
  $(foreach corner,$(AREA_CORNERS),$(foreach mode,$(AREA_MODES),$(AREA_DIR)/$(1)/paths/$(corner)_$(mode).tsv))
	@$$(call area_report,$$(PYTHON) checks/hold_table.py --cells $$< --paths $(AREA_DIR)/$(1)/paths \
	  $(foreach pattern,$(AREA_SRAMS_$(1)),--sram '$(pattern)') --lockup '$(AREA_LOCKUP)' \
	  $(foreach pattern,$(AREA_FIRST_STAGES_$(1)),--first-stage '$(pattern)') \
	  $(foreach master,$(AREA_PARTITIONS_$(1)),--partition $(master)) \
	  $(foreach pattern,$(AREA_PORTS_$(1)),--ports '$(pattern)') \
	  --table $(AREA_DIR)/$(1)/hold_table.rst,$(AREA_DIR)/$(1)/hold_table.txt)

current-density-$(1): $(call area_layout,$(1)) checks/current_density.py \
  $(SIGNOFF_DIR)/$(1)/ir/VDD.current.csv $(SIGNOFF_DIR)/$(1)/ir/VSS.current.csv
	@mkdir -p $(AREA_DIR)/$(1)
	@$$(call area_report,$$(PYTHON) checks/current_density.py --def $$< \
	  $$(foreach lef,$$(TECH_LEF) $$(SC_LEF) $$($(1)_MACRO_LEFS),--lef $$(lef)) \
	  VDD=$(SIGNOFF_DIR)/$(1)/ir/VDD.current.csv VSS=$(SIGNOFF_DIR)/$(1)/ir/VSS.current.csv,$(AREA_DIR)/$(1)/current_density.txt)

.PHONY: area-cells-$(1) hold-area-$(1) utilization-$(1) hold-table-$(1) current-density-$(1)
endef

# one timer session for each corner and mode, on the sign-off parasitics
define area_session
$(AREA_DIR)/$(1)/paths/$(2)_$(3).tsv: $(call area_layout,$(1)) \
  $(SIGNOFF_DIR)/$(1)/parasitics/$(AREA_CORNER_$(2)).spef constraints/$(1)_$(3).sdc checks/hold_table.tcl
	@mkdir -p $$(@D)
	@echo "$(1): hold paths at $(2) in $(3)"
	@env $$(call stage_env,$(1)) CORNER=$(2) MODE=$(3) SDC_FILE=constraints/$(1)_$(3).sdc LAYOUT_DEF=$$< \
	  SPEF_FILE=$(SIGNOFF_DIR)/$(1)/parasitics/$(AREA_CORNER_$(2)).spef PATHS_FILE=$$@ TIMER_NOTES="$(AREA_TIMER_NOTES)" \
	  $$(PNR) checks/hold_table.tcl > $$(@D)/$(2)_$(3).log 2>&1 || (tail -20 $$(@D)/$(2)_$(3).log; false)
endef

$(foreach level,$(AREA_LEVELS),$(eval $(call area_level,$(level))))
$(foreach level,$(AREA_LEVELS),$(foreach corner,$(AREA_CORNERS),$(foreach mode,$(AREA_MODES),\
  $(eval $(call area_session,$(level),$(corner),$(mode))))))

# every level must pass, so a level that is not built yet fails the check
hold-area: $(foreach level,$(AREA_LEVELS),hold-area-$(level))
utilization: $(foreach level,$(AREA_LEVELS),utilization-$(level))
hold-table: $(foreach level,$(AREA_LEVELS),hold-table-$(level))
current-density: $(foreach level,$(AREA_LEVELS),current-density-$(level))

# bad cases: each check must fail, and for the fault planted in its case
AREA_BAD := $(AREA_DIR)/bad
AREA_CASES := tests/area_bad

$(AREA_BAD)/hold_cells.tsv: $(AREA_CASES)/hold_heavy_def.txt checks/utilization_cells.tcl
	@mkdir -p $(@D)
	@env $(call stage_env,vdec_stripe) MACRO_LEFS= LAYOUT_DEF=$< CELLS_FILE=$@ $(PNR) checks/utilization_cells.tcl \
	  > $(AREA_BAD)/hold_cells.log 2>&1 || (tail -20 $(AREA_BAD)/hold_cells.log; false)

hold-area-bad: $(AREA_BAD)/hold_cells.tsv
	@$(PYTHON) checks/hold_area.py $< > $(AREA_BAD)/hold_area.txt; test $$? -eq 1
	@grep -q '^FAIL  area_bad  hold and delay  79.8 um2, 15.71%' $(AREA_BAD)/hold_area.txt
	@echo "hold-area-bad: failed as planted, hold and delay cells over 10%"

utilization-bad:
	@mkdir -p $(AREA_BAD)
	@$(PYTHON) checks/utilization.py $(AREA_CASES)/wide_channel.tsv --settings $(FLOW_DIR)/vdec.tcl \
	  > $(AREA_BAD)/utilization.txt; test $$? -eq 1
	@grep -q '^FAIL  vdec  channel       u_stripe1 to u_stripe2 45.12 um' $(AREA_BAD)/utilization.txt
	@test $$(grep -c '^FAIL' $(AREA_BAD)/utilization.txt) -eq 1
	@echo "utilization-bad: failed as planted, one channel of 45.12 um"

hold-table-bad: $(AREA_BAD)/hold_cells.tsv
	@$(PYTHON) checks/hold_table.py --cells $< --paths $(AREA_CASES)/hold_paths --corners fast \
	  --sram 'RM_IHPSG13_*' --lockup '$(AREA_LOCKUP)' --first-stage 'u_reset_sync/meta*' \
	  > $(AREA_BAD)/hold_table.txt; test $$? -eq 1
	@grep -q '^FAIL  area_bad fast SRAM pin        -0.120 ns' $(AREA_BAD)/hold_table.txt
	@grep -q '^INFO  area_bad fast domain crossing none' $(AREA_BAD)/hold_table.txt
	@test $$(grep -c '^FAIL' $(AREA_BAD)/hold_table.txt) -eq 1
	@echo "hold-table-bad: failed as planted, SRAM pin at -0.120 ns and no crossing reported as none"

current-density-bad:
	@mkdir -p $(AREA_BAD)
	@$(PYTHON) checks/current_density.py --def $(AREA_CASES)/grid_def.txt --lef $(TECH_LEF) \
	  VDD=$(AREA_CASES)/VDD.current.csv > $(AREA_BAD)/current_density.txt; test $$? -eq 1
	@grep -q '^FAIL  Metal1 .* 1 over the limit' $(AREA_BAD)/current_density.txt
	@grep -q '^FAIL  Via1 .* (0.6000 of 0.0722 mA, .*1 over the limit' $(AREA_BAD)/current_density.txt
	@grep -q '^FAIL  GatPoly .* none matched to a limit' $(AREA_BAD)/current_density.txt
	@test $$(grep -c '^PASS' $(AREA_BAD)/current_density.txt) -eq 1
	@echo "current-density-bad: failed as planted, one Metal1 segment at 136%, a five-cut Via1 at 831% of its cut area's limit and a layer without a limit"

area-bad: hold-area-bad hold-table-bad utilization-bad current-density-bad
