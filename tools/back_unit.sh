#!/usr/bin/env bash
# unit runs of the partition back end in Poppy, one case a line
set -u
cd "$(dirname "$0")/.."

out=${BACK_OUT:-build/be/unit}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
mkdir -p "$out"

if ! command -v poppy >/dev/null; then
  echo "poppy not found"
  echo "0 passed, 1 failed"
  exit 1
fi

cat > "$out/files.f" <<EOF
rtl/sram_sp_1024x64.sv
rtl/clock_gate.sv
rtl/reset_sync.sv
tb/unit/synth_store.sv
rtl/lift_step.sv
rtl/lift_vertical.sv
rtl/lift_horizontal.sv
rtl/dc_predict.sv
rtl/line_reader.sv
rtl/hist_port.sv
rtl/synth_ctrl.sv
rtl/pixel_pack.sv
rtl/vdec_stripe.sv
tb/unit/synth_tb.sv
-v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
-v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
EOF

# name | generator arguments | plusargs
cases="
legall_1_inner|--stripe 1 --picture 1920x16:legall:1 --seed 3|
legall_2_left|--stripe 0 --picture 1920x32:legall:2 --seed 4|+gap=20 +stall=20 +dcstall=20
legall_3_right|--stripe 3 --picture 1920x32:legall:3 --seed 5|+gap=10 +stall=10
dd_1_inner_stalls|--stripe 2 --picture 1920x24:97:1 --seed 6|+gap=30 +stall=40 +dcstall=30
dd_2_right|--stripe 3 --picture 1920x32:97:2 --seed 7|
dd_3_inner|--stripe 1 --picture 1920x64:97:3 --seed 8|
dd_3_left_stalls|--stripe 0 --picture 1920x32:97:3 --seed 9|+gap=30 +stall=40 +dcstall=30
change|--stripe 1 --picture 1920x32:97:3 --picture 1920x16:legall:1 --picture 960x24:97:2 --seed 10|+gap=10 +stall=10
abort_dd_3|--stripe 1 --picture 1920x48:97:3 --picture 1920x16:legall:2 --seed 11|+abort=15000 +gap=10 +stall=20
narrow|--stripe 1 --picture 576x16:97:3 --picture 672x16:legall:3 --seed 12|+gap=50 +stall=10
stripe_outside|--stripe 1 --picture 384x16:97:2 --picture 672x16:97:1 --seed 13|+gap=10
smallest|--stripe 0 --picture 96x16:97:3 --seed 14|+stall=60
tall_1080|--stripe 1 --picture 576x1080:97:3 --seed 15|+gap=10 +stall=10
"

passed=0
failed=0
while IFS='|' read -r name generator plusargs; do
  [ -z "$name" ] && continue
  log=$out/$name.log
  if python3 tb/unit/synth_vectors.py "$out/$name" $generator > "$log" 2>&1 \
     && poppy sim -f "$out/files.f" --top synth_tb --seed 1 +notimingchecks +case="$out/$name" $plusargs >> "$log" 2>&1 \
     && grep -q "^1 passed, 0 failed" "$log"; then
    passed=$((passed + 1))
    echo "PASS $name $(grep -h '^FIGURE' "$log")"
  else
    failed=$((failed + 1))
    echo "FAIL $name (see $log)"
  fi
done <<< "$cases"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
