#!/bin/sh
# trial synthesis (gatesyn) of coef_store for each parser count
set -e

root=$(cd "$(dirname "$0")/.." && pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
rtl=$root/rtl

for parsers in ${COUNTS:-1 2 3 4}; do
  out=$root/build/front/synth_p$parsers
  mkdir -p "$out/reports"
  env DESIGN=coef_store RESULTS_DIR="$out" REPORTS_DIR="$out/reports" THREADS=4 \
    LIB_SLOW="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib" MACRO_LIBS_SLOW="" \
    TECH_LEF="$kit/sg13g2_stdcell/lef/sg13g2_tech.lef" SC_LEF="$kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef" MACRO_LEFS="" \
    DONT_USE="sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*" \
    PARAMETERS="PARSERS=$parsers" BLACKBOXES="" SDC_FILE="$root/constraints/coef_store.sdc" SDC_HELPER_DIR=/opt/signoff \
    RTL_FILES="$rtl/clock_gate.sv $rtl/dequant.sv $rtl/coef_parser.sv $rtl/slice_input.sv $rtl/coef_store.sv" \
    gatesyn "$root/tools/synth.tcl" > "$out/synth.log" 2>&1 || { tail -20 "$out/synth.log"; exit 1; }
  echo "PARSERS=$parsers"
  head -30 "$out/reports/synth_results.txt"
done
