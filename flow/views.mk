.PHONY: views-hold

VIEWS_DIR := $(BUILD)/views
VIEWS_WORK := $(VIEWS_DIR)/work
VIEW_LEVELS := vdec_stripe vdec
VIEW_CORNERS := slow typ fast

# the routed database of each level is read as it stands and never rebuilt
# from here, so its stamp names it as an input and not as a prerequisite
view_database = $(BUILD)/$(1)/final.odb
view_def = $(BUILD)/$(1)/final.def

# the top reads the partition's views of the same run
vdec_stripe_VIEW_LEFS := $(vdec_stripe_MACRO_LEFS)
vdec_VIEW_LEFS := $(call sram_lef,$(SRAM_DP)) $(VIEWS_DIR)/vdec_stripe/vdec_stripe.lef
vdec_stripe_VIEW_GDS := $(vdec_stripe_GDS)
vdec_VIEW_GDS := $(KIT_REF)/sg13g2_sram/gds/$(SRAM_DP).gds $(VIEWS_DIR)/vdec_stripe/vdec_stripe.gds
vdec_stripe_view_libs = $(STD_LIB_$(1)) $(call sram_lib,$(SRAM_SP),$(1))
vdec_view_libs = $(STD_LIB_$(1)) $(call sram_lib,$(SRAM_DP),$(1)) $(VIEWS_DIR)/vdec_stripe/vdec_stripe_$(1).lib

# constraints as the integrator reads them; flat timing of the top adds its own file
vdec_stripe_VIEW_SDC := vdec_stripe_func vdec_stripe_shift
vdec_VIEW_SDC := vdec_func vdec_shift vdec_func_flat

views_env = DESIGN=$(1) FLOW_DIR=$(FLOW_DIR) VIEW_DB=$(call view_database,$(1)) VIEWS_DIR=$(VIEWS_DIR)/$(1) \
  TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) MACRO_LEFS="$($(1)_VIEW_LEFS)" \
  LIBS_SLOW="$(call $(1)_view_libs,slow)" LIBS_TYP="$(call $(1)_view_libs,typ)" \
  LIBS_FAST="$(call $(1)_view_libs,fast)" RC_FILE=$(RC_FILE) RCX_RULES=$(RCX_RULES)

define view_level
$(VIEWS_WORK)/$(1)/source.sha: FORCE
	@mkdir -p $$(@D) $(VIEWS_DIR)/$(1)
	@$(PYTHON) $(FLOW_DIR)/stamp.py $$@ $(call view_database,$(1)) $(call view_def,$(1)) \
	  $(FLOW_DIR)/views.tcl $(FLOW_DIR)/libraries.tcl $(FLOW_DIR)/view_sdc.py $(FLOW_DIR)/gds.py $($(1)_SDC)

# the hold table is timed on the layout that sign-off exported, which is named as well
$(VIEWS_DIR)/$(1)/manifest.txt: $(VIEWS_WORK)/$(1)/source.sha
	@(echo "level $(1)"; echo "commit $$$$(git describe --always --dirty)"; \
	  sha256sum $(call view_database,$(1)) $(call view_def,$(1)) $(SIGNOFF_DIR)/$(1)/layout/final.def \
	  | sed 's/^/sha256 /') > $$@

$(VIEWS_DIR)/$(1)/$(1).lef: $(VIEWS_WORK)/$(1)/source.sha
	@echo "$(1): abstract and netlists"
	@env $$(call views_env,$(1)) VIEW_STEP=layout $$(PNR) $(FLOW_DIR)/views.tcl \
	  > $(VIEWS_WORK)/$(1)/layout.log 2>&1 || (tail -20 $(VIEWS_WORK)/$(1)/layout.log; false)

$(VIEWS_WORK)/$(1)/view.sdc: $($(1)_SDC) $(FLOW_DIR)/view_sdc.py
	@mkdir -p $$(@D)
	@$(PYTHON) $(FLOW_DIR)/view_sdc.py $$< > $$@

$(VIEWS_DIR)/$(1)/$(1)_%.lib: $(VIEWS_WORK)/$(1)/source.sha $(VIEWS_WORK)/$(1)/view.sdc
	@echo "$(1): $$* timing view and parasitics"
	@env $$(call views_env,$(1)) VIEW_STEP=timing CORNER=$$* VIEW_SDC=$(VIEWS_WORK)/$(1)/view.sdc \
	  $$(PNR) $(FLOW_DIR)/views.tcl > $(VIEWS_WORK)/$(1)/timing_$$*.log 2>&1 \
	  || (tail -20 $(VIEWS_WORK)/$(1)/timing_$$*.log; false)

$(VIEWS_DIR)/$(1)/$(1).gds: $(VIEWS_WORK)/$(1)/source.sha
	@echo "$(1): stream"
	@$(KLAYOUT) -r $(FLOW_DIR)/gds.py -rd design_def=$(call view_def,$(1)) -rd out_gds=$$@ \
	  -rd layer_map=$(STREAM_MAP) -rd lef_files="$(TECH_LEF) $(SC_LEF) $($(1)_VIEW_LEFS)" \
	  -rd gds_files="$(STD_GDS) $($(1)_VIEW_GDS)" \
	  > $(VIEWS_WORK)/$(1)/gds.log 2>&1 || (tail -20 $(VIEWS_WORK)/$(1)/gds.log; false)

$(VIEWS_DIR)/$(1)/%.sdc: constraints/%.sdc
	@mkdir -p $$(@D)
	@cp $$< $$@

VIEW_FILES += $(VIEWS_DIR)/$(1)/manifest.txt $(VIEWS_DIR)/$(1)/$(1).lef $(VIEWS_DIR)/$(1)/$(1).gds \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(1)/$(1)_$(corner).lib) \
  $(foreach name,$($(1)_VIEW_SDC),$(VIEWS_DIR)/$(1)/$(name).sdc)
endef

$(foreach level,$(VIEW_LEVELS),$(eval $(call view_level,$(level))))

# the top's abstract, timing views and layout are built on the partition's
$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/vdec/vdec_$(corner).lib): \
  $(VIEWS_DIR)/vdec/vdec_%.lib: $(VIEWS_DIR)/vdec_stripe/vdec_stripe_%.lib
$(VIEWS_DIR)/vdec/vdec.lef: $(VIEWS_DIR)/vdec_stripe/vdec_stripe.lef
$(VIEWS_DIR)/vdec/vdec.gds: $(VIEWS_DIR)/vdec_stripe/vdec_stripe.gds $(VIEWS_DIR)/vdec_stripe/vdec_stripe.lef

# hold table of each level on its sign-off layout and parasitics; a missed class
# is printed and left to the hold-table check, and a table that is not written fails
views-hold:
	@for level in $(VIEW_LEVELS); do \
	  rm -f $(VIEWS_WORK)/hold/$$level/hold_table.rst; \
	  $(MAKE) --no-print-directory hold-table-$$level AREA_DIR=$(VIEWS_WORK)/hold > $(VIEWS_WORK)/hold_$$level.log 2>&1; \
	  grep '^hold table' $(VIEWS_WORK)/hold_$$level.log | sed "s/^/$$level: /"; \
	  test -s $(VIEWS_WORK)/hold/$$level/hold_table.rst || { tail -20 $(VIEWS_WORK)/hold_$$level.log; exit 1; }; \
	  cp $(VIEWS_WORK)/hold/$$level/hold_table.rst $(VIEWS_DIR)/$$level/hold_table.rst; \
	  cp $(VIEWS_WORK)/hold/$$level/hold_table.txt $(VIEWS_DIR)/$$level/hold_table.txt; \
	done
