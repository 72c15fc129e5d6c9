# timed flat, a partition's scan_in leads on to its first scan flops, which the partition's own view
# leaves out; every path through it ends at a scan input that scan_en = 0 closes
set_false_path -through [get_pins {u_stripe*/scan_in[*]}]
