# scan chains
set scan_chains 8
set scan_flop_pattern sg13g2_sdfrbp*
set scan_column_width 25.0
set scan_clock_port core_clk
set scan_port_buffer sg13g2_buf_2
set lockup_master sg13g2_dllrq_1
set tie_high_master sg13g2_tiehi
set sync_first_stages {u_reset_sync/meta*}

