include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: all synth place place-stripe stitch cts grt route finish gds abstract top-synth top-place top-cts top-grt \
  top-route top-gds images parsers clean-build signoff signoff-stripe signoff-top FORCE

BUILD := build
FLOW_DIR := flow
PYTHON := python3

KIT := $(PDK_ROOT)/ihp-sg13g2
KIT_REF := $(KIT)/libs.ref
TRACKS_INFO := $(KIT)/libs.tech/librelane/sg13g2_stdcell/tracks.info
RC_FILE := $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
RCX_RULES := $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

TECH_LEF := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
SC_LEF := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
STD_LIB_slow := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
STD_LIB_fast := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
STD_LIB_typ := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# the srams' fast view is characterized at -55 C
SRAM_CORNER_slow := slow_1p08V_125C
SRAM_CORNER_fast := fast_1p32V_m55C
SRAM_CORNER_typ := typ_1p20V_25C
sram_lef = $(KIT_REF)/sg13g2_sram/lef/$(1).lef
sram_lib = $(KIT_REF)/sg13g2_sram/lib/$(1)_$(SRAM_CORNER_$(2)).lib

SRAM_SP := RM_IHPSG13_1P_1024x64_c2_bm_bist
SRAM_DP := RM_IHPSG13_2P_1024x32_c2_bm_bist

# synthesis maps to plain flops, which the scan stage swaps for their twins
DONT_USE := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* \
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*

# rtl of each level, as its design file lists it
design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
vdec_stripe_RTL := $(call design_files,designs/vdec_stripe.json)
vdec_RTL := $(call design_files,design.json)
SDC_HELPER_DIR := /opt/signoff

# empty keeps the rtl's own default, which the other levels and sign-off see
PARSERS ?=

# partition
STRIPE := $(BUILD)/vdec_stripe
vdec_stripe_MACRO_LEFS := $(call sram_lef,$(SRAM_SP))
vdec_stripe_MACRO_LIBS_slow := $(call sram_lib,$(SRAM_SP),slow)
vdec_stripe_MACRO_LIBS_fast := $(call sram_lib,$(SRAM_SP),fast)
vdec_stripe_MACRO_LIBS_typ := $(call sram_lib,$(SRAM_SP),typ)
vdec_stripe_PARAMETERS := $(if $(PARSERS),PARSERS=$(PARSERS))
vdec_stripe_BLACKBOXES :=
vdec_stripe_LEVEL := stripe
vdec_stripe_PLACE := place.tcl
vdec_stripe_SDC ?= constraints/vdec_stripe_func.sdc

# top, with the partition as a macro
TOP := $(BUILD)/vdec
ABSTRACT := $(STRIPE)/abstract
vdec_MACRO_LEFS := $(call sram_lef,$(SRAM_DP)) $(ABSTRACT)/vdec_stripe.lef
vdec_MACRO_LIBS_slow := $(call sram_lib,$(SRAM_DP),slow) $(ABSTRACT)/vdec_stripe_slow.lib
vdec_MACRO_LIBS_fast := $(call sram_lib,$(SRAM_DP),fast) $(ABSTRACT)/vdec_stripe_fast.lib
vdec_MACRO_LIBS_typ := $(call sram_lib,$(SRAM_DP),typ) $(ABSTRACT)/vdec_stripe_typ.lib
vdec_PARAMETERS :=
vdec_BLACKBOXES := vdec_stripe
vdec_LEVEL := top
vdec_PLACE := place_top.tcl
vdec_SDC ?= constraints/vdec_func.sdc

all: place abstract

synth: $(STRIPE)/1_synth.v
place: $(STRIPE)/5_place.odb
place-stripe: place
abstract: $(ABSTRACT)/vdec_stripe.lef $(ABSTRACT)/vdec_stripe_slow.lib \
  $(ABSTRACT)/vdec_stripe_fast.lib $(ABSTRACT)/vdec_stripe_typ.lib
top-synth: $(TOP)/1_synth.v
top-place: $(TOP)/5_place.odb
images: doc/images/vdec_stripe_placed.png doc/images/vdec_placed.png doc/images/vdec_stripe_routed.png \
  doc/images/vdec_routed.png doc/images/vdec_layout.png

# environment of every step of one design
stage_env = DESIGN=$(1) RESULTS_DIR=$(BUILD)/$(1) REPORTS_DIR=$(BUILD)/$(1)/reports \
  FLOW_DIR=$(FLOW_DIR) SETTINGS=$(FLOW_DIR)/$(1).tcl SDC_FILE=$($(1)_SDC) THREADS=$(THREADS) \
  TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) MACRO_LEFS="$($(1)_MACRO_LEFS)" \
  LIB_SLOW=$(STD_LIB_slow) MACRO_LIBS_SLOW="$($(1)_MACRO_LIBS_slow)" \
  LIBS_SLOW="$(STD_LIB_slow) $($(1)_MACRO_LIBS_slow)" \
  LIBS_FAST="$(STD_LIB_fast) $($(1)_MACRO_LIBS_fast)" \
  LIBS_TYP="$(STD_LIB_typ) $($(1)_MACRO_LIBS_typ)" \
  TRACKS_INFO=$(TRACKS_INFO) RC_FILE=$(RC_FILE) DONT_USE="$(DONT_USE)" EXTRACT_OPTIONS="$(EXTRACT_OPTIONS)"

LAYOUT_SCRIPTS := $(FLOW_DIR)/libraries.tcl $(FLOW_DIR)/tracks.tcl

define design_rules
$(BUILD)/$(1)/stamps/synth.sha: $($(1)_SDC) FORCE
	@$(PYTHON) $(FLOW_DIR)/stamp.py $$@ $($(1)_RTL) $($(1)_SDC) tools/synth.tcl \
	  $($(1)_MACRO_LIBS_slow) --value "$($(1)_PARAMETERS)" --value "$(DONT_USE)"

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/stamps/synth.sha
	@echo "$(1): synthesis"
	@mkdir -p $(BUILD)/$(1)/reports $(BUILD)/$(1)/logs
	@env $(call stage_env,$(1)) PARAMETERS="$($(1)_PARAMETERS)" BLACKBOXES="$($(1)_BLACKBOXES)" \
	  RTL_FILES="$($(1)_RTL)" SDC_HELPER_DIR=$(SDC_HELPER_DIR) $(SYNTH) > $(BUILD)/$(1)/logs/1_synth.log 2>&1
	@$(PYTHON) $(FLOW_DIR)/unit_cells.py $$@ --top $(1) --lib $(STD_LIB_slow) \
	  > $(BUILD)/$(1)/reports/unit_cells.txt

$(BUILD)/$(1)/stamps/floorplan.sha: $(BUILD)/$(1)/1_synth.v FORCE
	@$(PYTHON) $(FLOW_DIR)/stamp.py $$@ $$< $(FLOW_DIR)/$(1).tcl $(LAYOUT_SCRIPTS) \
	  $(FLOW_DIR)/floorplan_$($(1)_LEVEL).tcl $($(1)_MACRO_LEFS)

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/stamps/floorplan.sha
	@echo "$(1): floorplan"
	@env $(call stage_env,$(1)) $(PNR) $(FLOW_DIR)/floorplan_$($(1)_LEVEL).tcl \
	  > $(BUILD)/$(1)/logs/2_floorplan.log 2>&1 || (tail -20 $(BUILD)/$(1)/logs/2_floorplan.log; false)

$(BUILD)/$(1)/stamps/scan.sha: $(BUILD)/$(1)/2_floorplan.odb FORCE
	@$(PYTHON) $(FLOW_DIR)/stamp.py $$@ $$< $(FLOW_DIR)/scan.tcl

$(BUILD)/$(1)/3_scan.odb: $(BUILD)/$(1)/stamps/scan.sha
	@echo "$(1): scan swap"
	@env $(call stage_env,$(1)) $(PNR) $(FLOW_DIR)/scan.tcl \
	  > $(BUILD)/$(1)/logs/3_scan.log 2>&1 || (tail -20 $(BUILD)/$(1)/logs/3_scan.log; false)

$(BUILD)/$(1)/stamps/pdn.sha: $(BUILD)/$(1)/3_scan.odb FORCE
	@$(PYTHON) $(FLOW_DIR)/stamp.py $$@ $$< $(FLOW_DIR)/$(1).tcl $(FLOW_DIR)/pdn_$($(1)_LEVEL).tcl

$(BUILD)/$(1)/4_pdn.odb: $(BUILD)/$(1)/stamps/pdn.sha
	@echo "$(1): power grid"
	@env $(call stage_env,$(1)) $(PNR) $(FLOW_DIR)/pdn_$($(1)_LEVEL).tcl \
	  > $(BUILD)/$(1)/logs/4_pdn.log 2>&1 || (tail -20 $(BUILD)/$(1)/logs/4_pdn.log; false)

$(BUILD)/$(1)/stamps/place.sha: $(BUILD)/$(1)/4_pdn.odb FORCE
	@$(PYTHON) $(FLOW_DIR)/stamp.py $$@ $$< $($(1)_SDC) $(FLOW_DIR)/$(1).tcl $(FLOW_DIR)/$($(1)_PLACE) \
	  $(FLOW_DIR)/read_constraints.tcl

$(BUILD)/$(1)/5_place.odb: $(BUILD)/$(1)/stamps/place.sha
	@echo "$(1): placement"
	@env $(call stage_env,$(1)) $(PNR) $(FLOW_DIR)/$($(1)_PLACE) \
	  > $(BUILD)/$(1)/logs/5_place.log 2>&1 || (tail -30 $(BUILD)/$(1)/logs/5_place.log; false)
endef

$(eval $(call design_rules,vdec_stripe))
$(eval $(call design_rules,vdec))

# the top reads the partition as a macro
$(TOP)/stamps/synth.sha: $(ABSTRACT)/vdec_stripe_slow.lib
$(TOP)/stamps/floorplan.sha: $(ABSTRACT)/vdec_stripe.lef $(ABSTRACT)/vdec_stripe_fast.lib $(ABSTRACT)/vdec_stripe_typ.lib

# partition abstract and its timing views, one corner a session; the
# routed database gives the top its clock insertion, and an earlier one
# lets the top start before the partition is routed
ABSTRACT_SOURCE ?= final
$(STRIPE)/stamps/abstract.sha: $(STRIPE)/$(ABSTRACT_SOURCE).odb FORCE
	@$(PYTHON) $(FLOW_DIR)/stamp.py $@ $< $(vdec_stripe_SDC) $(FLOW_DIR)/abstract.tcl \
	  $(FLOW_DIR)/timing_view.tcl $(FLOW_DIR)/view_sdc.py --value $(ABSTRACT_SOURCE)

$(ABSTRACT)/vdec_stripe.lef: $(STRIPE)/stamps/abstract.sha
	@echo "vdec_stripe: abstract"
	@mkdir -p $(@D)
	@$(PYTHON) $(FLOW_DIR)/view_sdc.py $(vdec_stripe_SDC) > $(ABSTRACT)/view.sdc
	@env $(call stage_env,vdec_stripe) ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) $(PNR) $(FLOW_DIR)/abstract.tcl \
	  > $(STRIPE)/logs/6_abstract.log 2>&1 || (tail -20 $(STRIPE)/logs/6_abstract.log; false)

$(ABSTRACT)/vdec_stripe_%.lib: $(ABSTRACT)/vdec_stripe.lef
	@echo "vdec_stripe: $* timing view"
	@env $(call stage_env,vdec_stripe) CORNER=$* VIEW_SDC=$(ABSTRACT)/view.sdc \
	  ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) RCX_RULES=$(RCX_RULES) \
	  $(PNR) $(FLOW_DIR)/timing_view.tcl > $(STRIPE)/logs/6_view_$*.log 2>&1 \
	  || (tail -20 $(STRIPE)/logs/6_view_$*.log; false)

# each level after placement: stitch, tree, global and detailed route, finish
vdec_stripe_STITCH := stitch.tcl
vdec_STITCH := stitch_top.tcl
vdec_stripe_SHIFT_SDC := constraints/vdec_stripe_shift.sdc
vdec_SHIFT_SDC := constraints/vdec_shift.sdc

define route_stage
$(BUILD)/$(1)/stamps/$(2).sha: $(BUILD)/$(1)/$(3).odb FORCE
	@$(PYTHON) $(FLOW_DIR)/stamp.py $$@ $$< $($(1)_SDC) $($(1)_SHIFT_SDC) $(FLOW_DIR)/$(1).tcl \
	  $(FLOW_DIR)/$(1)_route.tcl $(FLOW_DIR)/$(5) $(FLOW_DIR)/corners.tcl $(FLOW_DIR)/read_constraints.tcl \
	  $(FLOW_DIR)/clock_arrival.tcl \
	  $(LAYOUT_SCRIPTS) $(STAGE_HOOKS)

$(BUILD)/$(1)/$(4).odb: $(BUILD)/$(1)/stamps/$(2).sha
	@echo "$(1): $(6)"
	@env $(call stage_env,$(1)) ROUTE_SETTINGS=$(FLOW_DIR)/$(1)_route.tcl HOOKS_DIR=$(HOOKS_DIR) \
	  RCX_RULES=$(RCX_RULES) SHIFT_SDC=$($(1)_SHIFT_SDC) SDC_HELPER_DIR=$(SDC_HELPER_DIR) \
	  FINISH_NAME=$($(1)_FINISH) \
	  $(PNR) $(FLOW_DIR)/$(5) > $(BUILD)/$(1)/logs/$(4).log 2>&1 || (tail -30 $(BUILD)/$(1)/logs/$(4).log; false)
endef

define route_stages
$(eval $(call route_stage,$(1),stitch,5_place,6_stitch,$($(1)_STITCH),scan stitching))
$(eval $(call route_stage,$(1),cts,6_stitch,7_cts,cts.tcl,clock tree))
$(eval $(call route_stage,$(1),grt,7_cts,8_grt,grt.tcl,global route))
$(eval $(call route_stage,$(1),route,8_grt,9_route,route.tcl,detailed route))
$(eval $(call route_stage,$(1),eco,9_route,9_eco,eco.tcl,drivers over limits resized))
$(eval $(call route_stage,$(1),finish,9_eco,$($(1)_FINISH),finish.tcl,fill and final netlist))
endef

# both levels close on sign-off's own parasitics: the finish stage writes
# 10_fill, sign-off extracts that layout alone, and a last ECO repairs
# limits, setup and hold on those files before the final layout is written
vdec_stripe_FINISH := 10_fill
vdec_FINISH := 10_fill

$(eval $(call route_stages,vdec_stripe))
$(eval $(call route_stages,vdec))

# sign-off's extraction of a level's filled layout, judged from a folder of
# its own (the sign-off configuration's variable for the level's build
# folder points there), and the ECO on it
vdec_stripe_FOLDER_VAR := stripe
vdec_FOLDER_VAR := top

define signoff_eco
$(1)_FILL := $(BUILD)/$(1)/fill
$(BUILD)/$(1)/fill/parasitics.sha: $(BUILD)/$(1)/10_fill.odb
	@mkdir -p $(BUILD)/$(1)/fill
	@cp $(BUILD)/$(1)/10_fill.def $(BUILD)/$(1)/fill/final.def
	@cp $(BUILD)/$(1)/10_fill.v $(BUILD)/$(1)/fill/final.v
	@cp $(BUILD)/$(1)/1_synth.v $(BUILD)/$(1)/fill/synth.v
	@echo "$(1): sign-off's parasitics of the filled layout"
	@signoff run signoff/$(1).toml -j $$(SIGNOFF_JOBS) --only parasitics -D $($(1)_FOLDER_VAR)=$(BUILD)/$(1)/fill \
	  --out $(BUILD)/$(1)/fill/so > $(BUILD)/$(1)/logs/10_parasitics.log 2>&1 || true
	@for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  test -s $(BUILD)/$(1)/fill/so/parasitics/$$$$corner.spef || { tail -20 $(BUILD)/$(1)/logs/10_parasitics.log; exit 1; }; \
	done
	@$(PYTHON) $(FLOW_DIR)/stamp.py $$@ $(BUILD)/$(1)/fill/so/parasitics/slow_1p08V_125C.spef \
	  $(BUILD)/$(1)/fill/so/parasitics/fast_1p32V_m40C.spef

$(BUILD)/$(1)/stamps/signoff_eco.sha: $(BUILD)/$(1)/10_fill.odb $(BUILD)/$(1)/fill/parasitics.sha FORCE
	@$(PYTHON) $(FLOW_DIR)/stamp.py $$@ $$< $(BUILD)/$(1)/fill/parasitics.sha $($(1)_SDC) $($(1)_SHIFT_SDC) $(FLOW_DIR)/$(1).tcl \
	  $(FLOW_DIR)/$(1)_route.tcl $(FLOW_DIR)/eco_signoff.tcl $(FLOW_DIR)/clock_arrival.tcl $(FLOW_DIR)/corners.tcl \
	  $(FLOW_DIR)/read_constraints.tcl $(LAYOUT_SCRIPTS)

$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/stamps/signoff_eco.sha
	@echo "$(1): ECO on sign-off's parasitics"
	@env $(call stage_env,$(1)) ROUTE_SETTINGS=$(FLOW_DIR)/$(1)_route.tcl SDC_HELPER_DIR=$(SDC_HELPER_DIR) \
	  SHIFT_SDC=$($(1)_SHIFT_SDC) SIGNOFF_SPEF_SLOW=$(BUILD)/$(1)/fill/so/parasitics/slow_1p08V_125C.spef \
	  SIGNOFF_SPEF_FAST=$(BUILD)/$(1)/fill/so/parasitics/fast_1p32V_m40C.spef \
	  $(PNR) $(FLOW_DIR)/eco_signoff.tcl > $(BUILD)/$(1)/logs/10_signoff_eco.log 2>&1 \
	  || (tail -30 $(BUILD)/$(1)/logs/10_signoff_eco.log; false)
endef

$(eval $(call signoff_eco,vdec_stripe))
$(eval $(call signoff_eco,vdec))

stitch: $(STRIPE)/6_stitch.odb
cts: $(STRIPE)/7_cts.odb
grt: $(STRIPE)/8_grt.odb
route: $(STRIPE)/9_route.odb
finish: $(STRIPE)/final.odb
gds: $(STRIPE)/final.gds $(STRIPE)/synth.v
top-cts: $(TOP)/7_cts.odb
top-grt: $(TOP)/8_grt.odb
top-route: $(TOP)/9_route.odb
top-gds: $(TOP)/final.gds $(TOP)/synth.v

# sign-off reads the synthesized netlist under its own name
$(BUILD)/%/synth.v: $(BUILD)/%/1_synth.v
	cp $< $@

# the kit's cell and sram layouts, and at the top the routed partition,
# merged into the routed DEF
KLAYOUT := klayout -zz
STREAM_MAP := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
STD_GDS := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
vdec_stripe_GDS := $(KIT_REF)/sg13g2_sram/gds/$(SRAM_SP).gds
vdec_GDS := $(KIT_REF)/sg13g2_sram/gds/$(SRAM_DP).gds $(STRIPE)/final.gds

$(BUILD)/%/final.gds: $(BUILD)/%/final.odb $(FLOW_DIR)/gds.py
	@echo "$*: stream"
	@$(KLAYOUT) -r $(FLOW_DIR)/gds.py -rd design_def=$(BUILD)/$*/final.def -rd out_gds=$@ \
	  -rd layer_map=$(STREAM_MAP) -rd lef_files="$(TECH_LEF) $(SC_LEF) $($*_MACRO_LEFS)" \
	  -rd gds_files="$(STD_GDS) $($*_GDS)" \
	  > $(BUILD)/$*/logs/11_gds.log 2>&1 || (tail -20 $(BUILD)/$*/logs/11_gds.log; false)

$(TOP)/final.gds: $(STRIPE)/final.gds

# pictures of the placed levels
# the partition is tall and dense, the top wide and sparse
vdec_stripe_IMAGE_WIDTH := 320
vdec_IMAGE_WIDTH := 800

# the viewer warns and exits 0 when it cannot write, so the file is checked
doc/images/%_placed.png: $(BUILD)/%/5_place.odb $(FLOW_DIR)/image.tcl
	@echo "$*: picture"
	@mkdir -p $(@D)
	@rm -f $@
	@env $(call stage_env,$*) IMAGE_FILE=$@ IMAGE_WIDTH=$($*_IMAGE_WIDTH) $(IMAGE) $(FLOW_DIR)/image.tcl \
	  > $(BUILD)/$*/logs/image.log 2>&1 || (tail -20 $(BUILD)/$*/logs/image.log; false)
	@test -s $@ || (echo "$*: no picture written, see $(BUILD)/$*/logs/image.log"; false)

doc/images/%_routed.png: $(BUILD)/%/final.odb $(FLOW_DIR)/image.tcl
	@echo "$*: routed picture"
	@mkdir -p $(@D)
	@rm -f $@
	@env $(call stage_env,$*) IMAGE_FILE=$@ IMAGE_WIDTH=$($*_IMAGE_WIDTH) \
	  IMAGE_DEF=$(BUILD)/$*/final.def $(IMAGE) $(FLOW_DIR)/image.tcl \
	  > $(BUILD)/$*/logs/image_routed.log 2>&1 || (tail -20 $(BUILD)/$*/logs/image_routed.log; false)
	@test -s $@ || (echo "$*: no picture written, see $(BUILD)/$*/logs/image_routed.log"; false)

# the README's picture: the merged layout's cells, srams and pins, without wires
doc/images/vdec_layout.png: $(TOP)/final.gds $(FLOW_DIR)/picture.py
	@echo "vdec: layout picture"
	@$(PYTHON) $(FLOW_DIR)/picture.py $< $@ --width 800 --height 400 --sram $(SRAM_SP) --sram $(SRAM_DP)

# one row of runs/runs.csv from the reports of a placed level
row-%: $(BUILD)/%/5_place.odb
	@$(PYTHON) $(FLOW_DIR)/run_row.py $(BUILD)/$* --run $(RUN) --commit $$(git rev-parse --short HEAD)

clean-build:
	rm -rf $(STRIPE) $(TOP)

FORCE:

# one synthesis of the partition for each parser count
PARSER_COUNTS := 1 2 3 4
parsers: $(foreach n,$(PARSER_COUNTS),$(BUILD)/parsers/$(n)/vdec_stripe/1_synth.v)

$(BUILD)/parsers/%/vdec_stripe/1_synth.v: FORCE
	$(MAKE) --no-print-directory BUILD=$(BUILD)/parsers/$* PARSERS=$* $@

# trial global route of a placed level; not part of the flow's checks
congestion-%: $(BUILD)/%/5_place.odb
	@echo "$*: trial global route"
	@env $(call stage_env,$*) $(PNR) $(FLOW_DIR)/congestion.tcl > $(BUILD)/$*/logs/5_congestion.log 2>&1 \
	  || (tail -20 $(BUILD)/$*/logs/5_congestion.log; false)
	@grep -E '$(CONGESTION_MESSAGES)' $(BUILD)/$*/logs/5_congestion.log || echo "$*: routed without overflow"

# equivalence of the placed partition with its rtl
include tools/equivalence.mk

# sign-off output of each level, and the project's own checks that read it
SIGNOFF_DIR := $(BUILD)/so
include $(sort $(wildcard flow/checks_*.mk))

# both levels from the RTL to GDS, then the sign-off command on each and the
# project's own checks; a failing check is recorded and the next one runs
SIGNOFF_JOBS ?= 8
PROJECT_CHECKS ?= scan-shift-stripe scan-shift-top reset-x-stripe reset-x-top flat-timing flat-clocks \
  hold-area hold-table utilization current-density

signoff-stripe: gds
	@mkdir -p $(SIGNOFF_DIR)
	signoff run signoff/vdec_stripe.toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_DIR)/vdec_stripe \
	  > $(SIGNOFF_DIR)/vdec_stripe.log 2>&1 || true
	@grep -E '^(SIGNOFF|PASS|FAIL|OPEN)' $(SIGNOFF_DIR)/vdec_stripe.log

signoff-top: abstract top-gds signoff-stripe
	signoff run signoff/vdec.toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_DIR)/vdec \
	  > $(SIGNOFF_DIR)/vdec.log 2>&1 || true
	@grep -E '^(SIGNOFF|PASS|FAIL|OPEN)' $(SIGNOFF_DIR)/vdec.log

signoff: signoff-stripe signoff-top
	@rm -f $(SIGNOFF_DIR)/checks.txt
	@for check in $(PROJECT_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > $(SIGNOFF_DIR)/$$check.log 2>&1; \
	  then echo "PASS $$check" | tee -a $(SIGNOFF_DIR)/checks.txt; \
	  else echo "FAIL $$check" | tee -a $(SIGNOFF_DIR)/checks.txt; fi; \
	done

# hand-off views of both levels from their routed databases, with the hold table
include flow/views.mk
.PHONY: views
views: $(VIEW_FILES) views-hold
	@$(foreach level,$(VIEW_LEVELS),$(PYTHON) $(FLOW_DIR)/check_views.py $(VIEWS_DIR)/$(level) \
	  --corners $(VIEW_CORNERS) --sdc $($(level)_VIEW_SDC) &&) true

# continuous integration, after the flow so that all stays the default goal
include flow/ci.mk
