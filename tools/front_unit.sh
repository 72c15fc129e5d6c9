#!/bin/sh
# coef_store unit bench: every wavelet and depth on stripes 0 and 1, with one abort
set -e

root=$(cd "$(dirname "$0")/.." && pwd)
out=${OUT:-$root/build/front/unit}
parsers=${PARSERS:-3}
seed=${SEED:-1}
abort=${ABORT:-16000}
stripes=${STRIPES:-"0 1"}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

mkdir -p "$out"

# NETLIST names a synthesized coef_store, which runs in the simulator from unknown flops
if [ -n "${NETLIST:-}" ]; then
  if ! command -v poppy >/dev/null; then
    echo "poppy not found"
    exit 1
  fi
  sources="$NETLIST $root/rtl/sram_sp_1024x64.sv $root/tb/unit/coef_store_tb.sv"
else
  if ! command -v verilator >/dev/null; then
    echo "verilator not found"
    exit 1
  fi
  sources="$root/rtl/clock_gate.sv $root/rtl/sram_sp_1024x64.sv $root/rtl/dequant.sv $root/rtl/coef_parser.sv
           $root/rtl/slice_input.sv $root/rtl/coef_store.sv $root/tb/unit/coef_store_tb.sv"
fi
models="$cells/sg13g2_udp.v $cells/sg13g2_stdcell.v $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        $srams/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"

status=0
for stripe in $stripes; do
  run=$out/stripe$stripe
  log=$out/coef_store_s${stripe}_p$parsers.log
  python3 "$root/tb/unit/front_vectors.py" "$run" --seed "$seed" --stripe "$stripe" ${VECTORS:-}
  cd "$run"
  if [ -n "${NETLIST:-}" ]; then
    poppy sim $sources -v "$cells/sg13g2_udp.v" -v "$cells/sg13g2_stdcell.v" \
      -v "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" -v "$srams/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
      +define+NETLIST +incdir+"$run" -G SEED="$seed" -G ABORT_BEAT="$abort" \
      -nospecify --threads 4 --build-threads 4 --top coef_store_tb --seed "$seed" > "$log" 2>&1 || status=1
  else
    # the bench stops on the first $error, and a run that does not reach its summary fails
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
      --top-module coef_store_tb -I"$run" -GPARSERS="$parsers" -GSEED="$seed" -GABORT_BEAT="$abort" \
      -Mdir "$run/obj" $sources $models > "$log" 2>&1 || status=1
    "$run/obj/Vcoef_store_tb" >> "$log" 2>&1 || status=1
  fi
  grep -q "^1 passed, 0 failed" "$log" || status=1
  grep "^picture\|^band words\|passed\|Error" "$log" | head -20
done
exit $status
