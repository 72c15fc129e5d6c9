#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/.." && pwd)

for parsers in ${COUNTS:-1 2 3 4}; do
  out=${OUT:-$root/build/front}/synth_p$parsers
  mkdir -p "$out"
  gatesyn "$root/tools/front_synth.tcl" "$parsers" "$out" > "$out/synth.log" 2>&1 || { tail -20 "$out/synth.log"; exit 1; }
  echo "PARSERS=$parsers"
  head -6 "$out/results.txt"
  grep -m 1 "slack" "$out/parser_loop.txt" || true
done
