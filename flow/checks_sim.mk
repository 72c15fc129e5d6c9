.PHONY: scan-shift-stripe scan-shift-top scan-shift-bad scan-shift-enable-bad reset-x-stripe reset-x-stripe-netlist reset-x-top \
  reset-x-top-netlist reset-x-bad

SIM_OUT := $(BUILD)/checks/sim
SIM_TOP_NETLIST ?= $(TOP)/final.v
SIM_STRIPE_NETLIST ?= $(STRIPE)/final.v

# cell and memory models, read where the kit keeps them
SIM_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(KIT_REF)/sg13g2_sram/verilog/$(SRAM_SP).v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(KIT_REF)/sg13g2_sram/verilog/$(SRAM_DP).v

# the report keeps the check's exit status
sim_report = $(1) > $(SIM_OUT)/$(2).txt; status=$$?; cat $(SIM_OUT)/$(2).txt; exit $$status

# scan shift
SCAN_SHIFT = $(PYTHON) checks/scan_shift.py --models $(SIM_MODELS) --simulator '$(SIM_CHECK)'
SCAN_STRIPE = --top vdec_stripe --report $(STRIPE)/reports/6_stitch_chains.txt --clock core_clk --hold-high core_rst_n
SCAN_TOP = --top vdec --report $(TOP)/reports/6_stitch_chains.txt --partition $(STRIPE)/final.v \
  --partition-report $(STRIPE)/reports/6_stitch_chains.txt --clock scan_clk --hold-high core_rst_n,rx_rst_n,vid_rst_n
SCAN_BAD_CHAIN := 3

scan-shift-stripe:
	@mkdir -p $(SIM_OUT)
	@$(call sim_report,$(SCAN_SHIFT) $(SCAN_STRIPE) --netlist $(SIM_STRIPE_NETLIST) --out $(SIM_OUT)/scan_stripe,scan_stripe)

scan-shift-top:
	@mkdir -p $(SIM_OUT)
	@$(call sim_report,$(SCAN_SHIFT) $(SCAN_TOP) --netlist $(SIM_TOP_NETLIST) --out $(SIM_OUT)/scan_top,scan_top)

# a copy of the partition with one flop of one chain bypassed
scan-shift-bad:
	@mkdir -p $(SIM_OUT)/scan_bad
	@$(PYTHON) checks/scan_shift_break.py --netlist $(SIM_STRIPE_NETLIST) --top vdec_stripe --models $(SIM_MODELS) \
	  --chain $(SCAN_BAD_CHAIN) --out $(SIM_OUT)/scan_bad/vdec_stripe.v
	@$(SCAN_SHIFT) $(SCAN_STRIPE) --netlist $(SIM_OUT)/scan_bad/vdec_stripe.v --out $(SIM_OUT)/scan_bad \
	  > $(SIM_OUT)/scan_bad.txt; test $$? -eq 1 \
	  && grep -q '^chain $(SCAN_BAD_CHAIN) .* mismatches [1-9][0-9]* of .*FAIL$$' $(SIM_OUT)/scan_bad.txt \
	  && test $$(grep -c '^chain .*FAIL$$' $(SIM_OUT)/scan_bad.txt) -eq 1 \
	  && echo "scan-shift-bad: only chain $(SCAN_BAD_CHAIN) fails, as planted" \
	  || { cat $(SIM_OUT)/scan_bad.txt; echo "scan-shift-bad: the check did not fail on chain $(SCAN_BAD_CHAIN) alone"; false; }

# scan_en raised half a period before the first scan clock edge
scan-shift-enable-bad:
	@mkdir -p $(SIM_OUT)
	@$(SCAN_SHIFT) $(SCAN_STRIPE) --netlist $(SIM_STRIPE_NETLIST) --enable-lead 10 --out $(SIM_OUT)/scan_enable_bad \
	  > $(SIM_OUT)/scan_enable_bad.txt; test $$? -eq 1 \
	  && grep -q 'scan_en changed' $(SIM_OUT)/scan_enable_bad/simulation.log \
	  && echo "scan-shift-enable-bad: the scan_en assertion fails, as planted" \
	  || { cat $(SIM_OUT)/scan_enable_bad.txt; echo "scan-shift-enable-bad: the scan_en assertion did not fail"; false; }

# four-state reset
RESET_X = $(PYTHON) checks/reset_x.py --models $(SIM_MODELS) --simulator '$(SIM_CHECK)'
RESET_STRIPE = --top vdec_stripe --clock core_clk=9.708 --reset core_rst_n \
  --control slc_ready@core_clk --control pix_valid@core_clk --control dc_in_ready@core_clk --control dc_out_valid@core_clk \
  --data pix_data@core_clk/pix_valid --data dc_out_data@core_clk/dc_out_valid \
  --low-in-reset slc_ready --high pix_ready,dc_out_ready
RESET_TOP = --top vdec --clock core_clk=9.708 --clock rx_clk=16.0 --clock vid_clk=13.468 \
  --reset core_rst_n --reset rx_rst_n --reset vid_rst_n \
  --control s_axis_tready@rx_clk --control vid_valid@vid_clk --control vid_frame@vid_clk \
  --control vid_line@vid_clk --control vid_error@vid_clk --data vid_data@vid_clk/vid_valid \
  --low-in-reset s_axis_tready
RESET_BAD_FILE := rtl/slice_input.sv
RESET_BAD_REGISTER := beat_count

# the rtl drives scan_out low, and the chains drive it in the netlist
reset-x-stripe:
	@mkdir -p $(SIM_OUT)
	@$(call sim_report,$(RESET_X) $(RESET_STRIPE) --control scan_out@core_clk --design designs/vdec_stripe.json \
	  --out $(SIM_OUT)/reset_stripe,reset_stripe)

reset-x-stripe-netlist:
	@mkdir -p $(SIM_OUT)
	@$(call sim_report,$(RESET_X) $(RESET_STRIPE) --netlist $(STRIPE)/final.v --out $(SIM_OUT)/reset_stripe_netlist,reset_stripe_netlist)

reset-x-top-netlist:
	@mkdir -p $(SIM_OUT)
	@$(call sim_report,$(RESET_X) $(RESET_TOP) --netlist $(SIM_TOP_NETLIST) $(STRIPE)/final.v --out $(SIM_OUT)/reset_top_netlist,reset_top_netlist)

reset-x-top:
	@mkdir -p $(SIM_OUT)
	@$(call sim_report,$(RESET_X) $(RESET_TOP) --control scan_out@core_clk --design design.json --out $(SIM_OUT)/reset_top,reset_top)

# the counter behind slc_ready left out of reset
reset-x-bad:
	@mkdir -p $(SIM_OUT)/reset_bad
	@$(PYTHON) checks/reset_x_break.py --rtl $(RESET_BAD_FILE) --register $(RESET_BAD_REGISTER) \
	  --out $(SIM_OUT)/reset_bad/$(notdir $(RESET_BAD_FILE))
	@$(RESET_X) $(RESET_STRIPE) --design designs/vdec_stripe.json \
	  --replace $(RESET_BAD_FILE)=$(SIM_OUT)/reset_bad/$(notdir $(RESET_BAD_FILE)) --out $(SIM_OUT)/reset_bad \
	  > $(SIM_OUT)/reset_bad.txt; test $$? -eq 1 \
	  && grep -q '^slc_ready .* FAIL unknown' $(SIM_OUT)/reset_bad.txt \
	  && test $$(grep -c ' FAIL' $(SIM_OUT)/reset_bad.txt) -eq 1 \
	  && echo "reset-x-bad: only slc_ready fails, as planted" \
	  || { cat $(SIM_OUT)/reset_bad.txt; echo "reset-x-bad: the check did not fail on slc_ready alone"; false; }
