include = "signoff/vdec.limits.toml"
design = "design.json"

# the partition's netlist that the top's gate-level runs read (an earlier stage serves runs that
# stop before gates), and the top's build folder (a trial layout is judged from its own)
[vars]
stripe_model = "build/vdec_stripe/final.v"
top = "build/vdec"

[files]
synth = "$top/synth.v"
def = "$top/final.def"
gds = "$top/final.gds"

# the flow builds on the kit's own technology LEF, whose TopMetal1 via rule the layout uses
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# the extra rules take hours at this size, so the decks run as at a release
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/vdec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vdec_shift.sdc"]

# the tester drives and samples the functional ports on scan_clk in shift, like the scan ports
[[timing.port]]
name = ["s_axis_*", "vid_*"]
modes = ["shift"]
input_ns = [1.0, 16.0]
output_ns = [0.0, 16.0]

# func cuts the scan ports by false paths, and gives them the shift budgets only to have a clock
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [1.0, 16.0]
output_ns = [0.0, 16.0]

[[macro]]
name = "vdec_stripe"
lef = "build/vdec_stripe/abstract/vdec_stripe.lef"
gds = "build/vdec_stripe/final.gds"
report = "build/so/vdec_stripe/report.json"
# the routed netlist, so that the top's gate-level runs are gates throughout
model = "$stripe_model"
lib = { slow = "build/vdec_stripe/abstract/vdec_stripe_slow.lib", typical = "build/vdec_stripe/abstract/vdec_stripe_typ.lib", fast = "build/vdec_stripe/abstract/vdec_stripe_fast.lib" }

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n", "vid_rst_n"]
modes = ["func"]
reason = "each raw reset is released through a reset_sync in its own domain, and core_rst_n also through one on rx_clk for the ingress ready registers; a reset clears only its own side of each fifo, and the other side closes when the link's sync_bit shows it"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n", "vid_rst_n"]
modes = ["shift"]
reason = "scan_mode holds every synchronized reset inactive and the tester holds the reset pins high during shift"

[[crossing]]
scheme = "synchroniser"
from = ["*wr_ptr_gray*", "*rd_ptr_gray*"]
reason = "fifo pointers cross in Gray code through sync_bit, so one bit changes at a time"

[[crossing]]
scheme = "synchroniser"
from = ["*wr_link*", "*rd_link*"]
reason = "the fifo link states step through a Gray cycle and cross through sync_bit, which carries each reset to the other side"

[[crossing]]
scheme = "synchroniser"
from = ["*error_toggle*"]
reason = "each vid_error event flips a toggle that sync_bit carries to vid_clk, and flips are spaced so that every one is seen; its clear at a core reset reaches the compare after the video fifo's read side has closed, and its value taken up after a vid_clk reset before the compare counts that side as open, each with a cycle to spare, so neither makes a pulse"

[[crossing]]
scheme = "qualified"
from = ["*memory*"]
reason = "a fifo word is read only after the synchronized write pointer has passed it, so it is stable when sampled"

[[inserted]]
hold = { scan_en = 0, "u_stripe0/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched by location after global placement; stitching moves the first partition's scan_in pins from the scan_in ports to the top's lockup latches, and inside the partition they reach only scan inputs that scan_en = 0 closes"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "every segment that hands over to another tree ends in a lockup latch that opens on the falling edge"
