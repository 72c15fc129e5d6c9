#!/usr/bin/env bash
# back end synthesized with the store as a black box, then unit cases on the netlist in Poppy
set -u
cd "$(dirname "$0")/.."

out=${BACK_OUT:-build/be/gate}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
mkdir -p "$out/reports"

for tool in gatesyn poppy; do
  if ! command -v $tool >/dev/null; then
    echo "$tool not found"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

if ! env DESIGN=vdec_stripe RESULTS_DIR=$out REPORTS_DIR=$out/reports THREADS=4 \
    SDC_FILE=constraints/vdec_stripe_func.sdc SDC_HELPER_DIR=/opt/signoff \
    TECH_LEF=$kit/sg13g2_stdcell/lef/sg13g2_tech.lef \
    SC_LEF=$kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
    MACRO_LEFS=$kit/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef \
    LIB_SLOW=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    MACRO_LIBS_SLOW=$kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
    DONT_USE="sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*" \
    PARAMETERS="" BLACKBOXES="coef_store" \
    RTL_FILES="rtl/sram_sp_1024x64.sv rtl/clock_gate.sv rtl/reset_sync.sv rtl/coef_store.sv rtl/lift_step.sv rtl/lift_vertical.sv rtl/lift_horizontal.sv rtl/dc_predict.sv rtl/line_reader.sv rtl/hist_port.sv rtl/synth_ctrl.sv rtl/pixel_pack.sv rtl/vdec_stripe.sv" \
    timeout 1200 gatesyn tools/synth.tcl > $out/synth.log 2>&1; then
  echo "synthesis failed (see $out/synth.log)"
  echo "0 passed, 1 failed"
  exit 1
fi
grep -h "FLOW-040" $out/synth.log
python3 flow/unit_cells.py $out/1_synth.v --top vdec_stripe \
  --lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib > $out/reports/unit_cells.txt

cat > "$out/files.f" <<EOF
$out/1_synth.v
tb/unit/synth_store.sv
tb/unit/synth_tb.sv
-v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
-v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
EOF

# name | generator arguments | plusargs
cases="
dd_3_inner|--stripe 1 --picture 1920x16:97:3 --seed 8|
legall_1_stalls|--stripe 2 --picture 1920x16:legall:1 --seed 6|+gap=30 +stall=40 +dcstall=30
abort_change|--stripe 1 --picture 1920x32:97:2 --picture 960x16:legall:3 --seed 11|+abort=8000 +gap=10 +stall=20
"

passed=0
failed=0
while IFS='|' read -r name generator plusargs; do
  [ -z "$name" ] && continue
  log=$out/$name.log
  if python3 tb/unit/synth_vectors.py "$out/$name" $generator > "$log" 2>&1 \
     && poppy sim -f "$out/files.f" --top synth_tb --seed 1 -nospecify +notimingchecks +case="$out/$name" $plusargs >> "$log" 2>&1 \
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
