#!/bin/sh
# one whole partition in the simulator (Poppy), stripes 1 to 3: dc_in_ values sent two cycles
# after dc_in_ready, then the slices, checked against the reference model; exits 1 on any failure
# RTL names another rtl folder (such as that of an older commit), DCMODE=same sends only while ready
root=$(cd "$(dirname "$0")/.." && pwd)
out=${OUT:-$root/build/stripe/unit}
rtl=${RTL:-$root/rtl}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
mode=${DCMODE:-late}
mkdir -p "$out"

{
  python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" \
    "$root/designs/vdec_stripe.json" | sed "s|^rtl/|$rtl/|"
  echo "$root/tb/unit/stripe_dc_tb.sv"
  for model in sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               sg13g2_stdcell/verilog/sg13g2_udp.v sg13g2_stdcell/verilog/sg13g2_stdcell.v; do
    echo "-v $kit/$model"
  done
} > "$out/files.f"

failed=0
for stripe in 1 2 3; do
  case_dir=$out/s$stripe
  log=$out/stripe_dc_s${stripe}_$mode.log
  if python3 "$root/tb/unit/stripe_dc_vectors.py" "$case_dir" --stripe "$stripe" --picture 1920x24:legall:1 > "$log" 2>&1 \
     && poppy sim -f "$out/files.f" --top stripe_dc_tb --seed 1 -nospecify +notimingchecks \
          +case="$case_dir" +dcmode="$mode" >> "$log" 2>&1 \
     && grep -q "^UNIT PASS stripe_dc_tb" "$log"; then
    echo "pass stripe $stripe: $(grep -h 'while dc_in_ready was low' "$log")"
  else
    failed=$((failed + 1))
    echo "FAIL stripe $stripe (see $log)"
  fi
done

[ "$failed" = 0 ] || exit 1
echo "UNIT PASS stripe_dc_tb"
