include = "signoff/vdec_stripe.limits.toml"
design = "designs/vdec_stripe.json"

# the partition's build folder (a filled layout is extracted from a folder of its own)
[vars]
stripe = "build/vdec_stripe"

[files]
synth = "$stripe/synth.v"
def = "$stripe/final.def"
gds = "$stripe/final.gds"

[timing]
max_delay_ns = 9.7

# the flow builds on the kit's own technology LEF, whose TopMetal1 via rule the layout uses
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# the extra rules take hours at this size, so the decks run as at a release
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/vdec_stripe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vdec_stripe_shift.sdc"]

# scan segments end in a lockup latch that opens on the falling edge, so they are half-period paths
# counted from the clock pin, as the tester's ports at the top
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_pct = [52.5, 65]
output_pct = [0, 25]
against = "pin"

# func keeps shares of its own period under its false paths
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [2.5, 60]
output_pct = [0, 40]

# every other signal port is registered on both sides of the boundary
[[timing.port]]
name = ["cfg_*", "slc_*", "dc_*", "pix_*"]
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 25

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# the top's output fifos stand in the bench around the partition
[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the top's synchronized core reset is retimed by the partition's own reset_sync before its reset tree"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "scan_mode holds the retimed reset inactive and the top holds core_rst_n high during shift"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched by location after global placement"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "each scan segment ends in a lockup latch that opens on the falling edge of the clock"

