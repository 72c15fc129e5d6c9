#!/bin/sh
# unit benches of the top level on the simulator (Poppy); exits 1 on any failure
root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/top/unit
seed=${SEED:-1}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
cases=${CASES:-"corrupt truncated chroma config_change wavelets resets paced workload workload_legall saturation units"}
passed=0
failed=0
mkdir -p "$out"

result() {
  if [ "$1" = 0 ]; then passed=$((passed + 1)); else failed=$((failed + 1)); echo "failed: $2"; fi
}

# async_fifo under each reset alone, both clock ratios
for ratio in "16.0 9.708" "9.708 13.468"; do
  set -- $ratio
  log=$out/async_fifo_$1_$2.log
  poppy sim "$root/rtl/async_fifo.sv" "$root/rtl/sync_bit.sv" "$root/rtl/reset_sync.sv" \
    "$root/tb/unit/async_fifo_tb.sv" --top async_fifo_tb --seed "$seed" \
    -G SEED="$seed" -G WR_PERIOD="$1" -G RD_PERIOD="$2" > "$log" 2>&1
  grep -q "UNIT PASS async_fifo_tb" "$log"
  result $? "$log"
done

# ingress with each reset alone
log=$out/ingress_tb.log
poppy sim "$root/rtl/async_fifo.sv" "$root/rtl/sync_bit.sv" "$root/rtl/reset_sync.sv" \
  "$root/rtl/ingress.sv" "$root/tb/unit/ingress_tb.sv" \
  --top ingress_tb --seed "$seed" -G SEED="$seed" > "$log" 2>&1
grep -q "UNIT PASS ingress_tb" "$log"
result $? "$log"

# video_out: no vid_error at a core reset with the link path 1 to 3 ns late
log=$out/video_out_tb.log
poppy sim "$root/rtl/async_fifo.sv" "$root/rtl/sync_bit.sv" "$root/rtl/reset_sync.sv" \
  "$root/rtl/video_out.sv" "$root/tb/unit/video_out_tb.sv" \
  --top video_out_tb --seed "$seed" -G SEED="$seed" > "$log" 2>&1
grep -q "UNIT PASS video_out_tb" "$log"
result $? "$log"

# parser, configuration and dealer against the reference model on the stream cases
for name in $cases; do
  stream=$root/tests/cases/$name.stream.hex
  log=$out/front_$name.log
  rm -f "$out/$name.dump"
  poppy sim "$root/rtl/header_parser.sv" "$root/rtl/config_regs.sv" "$root/rtl/slice_dealer.sv" \
    "$root/rtl/clock_gate.sv" "$root/tb/unit/front_top_tb.sv" \
    -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v" \
    --top front_top_tb --seed "$seed" -G SEED="$seed" \
    +stream="$stream" +dump="$out/$name.dump" > "$log" 2>&1
  python3 "$root/tb/unit/front_top_check.py" "$stream" "$out/$name.dump" >> "$log" 2>&1
  result $? "$log"
  tail -n 1 "$log"
done

# units that end by next_parse_offset, with s_axis_tlast only on the final word
for name in config_change wavelets; do
  stream=$out/${name}_no_tlast.stream.hex
  log=$out/front_${name}_no_tlast.log
  rm -f "$out/${name}_no_tlast.dump"
  python3 "$root/tb/unit/no_tlast.py" "$root/tests/cases/$name.stream.hex" "$stream"
  poppy sim "$root/rtl/header_parser.sv" "$root/rtl/config_regs.sv" "$root/rtl/slice_dealer.sv" \
    "$root/rtl/clock_gate.sv" "$root/tb/unit/front_top_tb.sv" \
    -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v" \
    --top front_top_tb --seed "$seed" -G SEED="$seed" \
    +stream="$stream" +dump="$out/${name}_no_tlast.dump" > "$log" 2>&1
  python3 "$root/tb/unit/front_top_check.py" "$stream" "$out/${name}_no_tlast.dump" >> "$log" 2>&1
  result $? "$log"
  tail -n 1 "$log"
done

# an ingress reset in the middle of a picture: abort, hold, discard, then the rest of the stream
for at in 15000 30500; do
  stream=$root/tests/cases/resets.stream.hex
  log=$out/front_close_$at.log
  rm -f "$out/close_$at.dump"
  poppy sim "$root/rtl/header_parser.sv" "$root/rtl/config_regs.sv" "$root/rtl/slice_dealer.sv" \
    "$root/rtl/clock_gate.sv" "$root/tb/unit/front_top_tb.sv" \
    -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v" \
    --top front_top_tb --seed "$seed" -G SEED="$seed" -G CLOSE_AT="$at" \
    +stream="$stream" +dump="$out/close_$at.dump" > "$log" 2>&1
  python3 "$root/tb/unit/front_top_check.py" "$stream" "$out/close_$at.dump" >> "$log" 2>&1
  result $? "$log"
  tail -n 1 "$log"
done

# output side: ofifo_ctrl, composer and video_out against generated stripe lines
log=$out/back_top.log
poppy sim "$root/rtl/async_fifo.sv" "$root/rtl/sync_bit.sv" "$root/rtl/reset_sync.sv" \
  "$root/rtl/clock_gate.sv" "$root/rtl/sram_dp_1024x32.sv" "$root/rtl/ofifo_ctrl.sv" \
  "$root/rtl/composer.sv" "$root/rtl/video_out.sv" "$root/tb/unit/back_top_tb.sv" \
  -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v" \
  -v "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  -v "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" \
  --top back_top_tb --seed "$seed" -G SEED="$seed" > "$log" 2>&1
grep -q "UNIT PASS back_top_tb" "$log"
result $? "$log"

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
