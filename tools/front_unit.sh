#!/bin/sh
set -e

if ! command -v poppy >/dev/null; then
  echo "poppy not found"
  exit 1
fi

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/front/unit
parsers=${PARSERS:-2}
seed=${SEED:-1}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
log=$out/coef_store_p$parsers.log

mkdir -p "$out"
python3 "$root/tb/unit/front_vectors.py" "$out/vectors" --seed "$seed" ${VECTORS:-}

# NETLIST names a synthesized coef_store to run in place of the RTL
if [ -n "${NETLIST:-}" ]; then
  log=$out/coef_store_netlist.log
  cat > "$out/files.f" <<LIST
+define+NETLIST
$NETLIST
$root/rtl/sram_sp_1024x64.sv
$root/tb/unit/coef_store_tb.sv
LIST
else
  cat > "$out/files.f" <<LIST
$root/rtl/clock_gate.sv
$root/rtl/sram_sp_1024x64.sv
$root/rtl/dequant.sv
$root/rtl/coef_parser.sv
$root/rtl/slice_input.sv
$root/rtl/coef_store.sv
$root/tb/unit/coef_store_tb.sv
LIST
fi

# the exit code is the simulator's, which fails on any $error or failed assertion
cd "$out/vectors"
status=0
poppy sim -f "$out/files.f" \
  -v "$cells/sg13g2_udp.v" -v "$cells/sg13g2_stdcell.v" \
  -v "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" -v "$srams/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
  +incdir+"$out/vectors" -G PARSERS="$parsers" -G SEED="$seed" ${ABORT:+-G ABORT_BEAT="$ABORT"} \
  -nospecify --threads 4 --build-threads 4 --top coef_store_tb --seed "$seed" > "$log" 2>&1 || status=$?
grep -v "warning" "$log" | tail -20
exit $status
