#!/bin/sh
# unit benches of the partition front end on the simulator (Poppy)
set -e

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/front/unit
parsers=${PARSERS:-2}
seed=${SEED:-1}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

mkdir -p "$out"
python3 "$root/tb/unit/front_vectors.py" "$out/vectors" --seed "$seed" ${VECTORS:-}

cat > "$out/files.f" <<LIST
$root/rtl/clock_gate.sv
$root/rtl/sram_sp_1024x64.sv
$root/rtl/dequant.sv
$root/rtl/coef_parser.sv
$root/rtl/slice_input.sv
$root/rtl/coef_store.sv
$root/tb/unit/coef_store_tb.sv
LIST

cd "$out/vectors"
poppy sim -f "$out/files.f" \
  -v "$cells/sg13g2_udp.v" -v "$cells/sg13g2_stdcell.v" \
  -v "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" -v "$srams/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
  +incdir+"$out/vectors" -G PARSERS="$parsers" -G SEED="$seed" \
  -nospecify --top coef_store_tb --seed "$seed" 2>&1 | tee "$out/coef_store_p$parsers.log"
