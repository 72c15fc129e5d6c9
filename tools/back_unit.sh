#!/usr/bin/env bash
# unit runs of the partition back end in Poppy, one case a line
set -u
cd "$(dirname "$0")/.."

out=build/back/unit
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
tb/unit/coef_store.sv
rtl/lift_vertical.sv
rtl/lift_horizontal.sv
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
inner_1920|--stripe 1 --size 1920x16 --seed 3|
inner_stalls|--stripe 2 --size 1920x32 --seed 4|+gap=30 +stall=40
left_two_pictures|--stripe 0 --size 576x24 --size 1920x16 --seed 5|+gap=20 +stall=20
right_1920|--stripe 3 --size 1920x32 --seed 7|+gap=10 +stall=10
narrow_last_stripe|--stripe 1 --size 576x16 --size 672x16 --seed 9|+gap=50 +stall=10
stripe_outside|--stripe 1 --size 384x16 --size 672x16 --seed 11|+gap=10
smallest|--stripe 0 --size 96x16 --seed 13|+stall=60
abort_early|--stripe 1 --size 1920x32 --size 1920x16 --seed 21|+abort=3000 +stall=20 +gap=10
abort_late|--stripe 2 --size 1920x32 --size 960x16 --seed 23|+abort=20000 +gap=20
tall_1080|--stripe 1 --size 576x1080 --seed 41|+gap=10 +stall=10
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
