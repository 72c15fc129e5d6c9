.PHONY: equiv-stripe

# the stitched partition against its rtl, with scan_en held low; scan_out is
# tied low in the rtl and driven by the chains in the netlist, so it is left out
EQ_NETLIST ?= $(STRIPE)/6_stitch.v
EQ_BUDGET_S ?= 300

equiv-stripe: $(STRIPE)/6_stitch.odb
	@echo "vdec_stripe: equivalence"
	@env DESIGN=vdec_stripe NETLIST=$(EQ_NETLIST) STAGES=$(STRIPE)/1_stages WORK_DIR=$(STRIPE)/eq \
	  RTL_FILES="$(vdec_stripe_RTL)" PARAMETERS="$(vdec_stripe_PARAMETERS)" \
	  LIBS="$(STD_LIB_slow) $(vdec_stripe_MACRO_LIBS_slow)" \
	  CLOCKS=core_clk RESET="core_rst_n: 0" CONSTANTS="scan_en: 0" REMOVE_PORTS=scan_out \
	  THREADS=$(THREADS) BUDGET_S=$(EQ_BUDGET_S) tools/equivalence.sh \
	  > $(STRIPE)/logs/7_equivalence.log 2>&1 || (tail -20 $(STRIPE)/logs/7_equivalence.log; false)
	@tail -n 1 $(STRIPE)/logs/7_equivalence.log
