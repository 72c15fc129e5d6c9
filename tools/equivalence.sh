#!/usr/bin/env bash
set -euo pipefail

# the checker refuses a path through a link and inputs in its own folder,
# so it runs in the real work folder with copies one level below
work=$(realpath -m "$WORK_DIR")
rm -rf "$work"
mkdir -p "$work/in" "$work/out"
test -s "$NETLIST" || { echo "no netlist $NETLIST"; exit 1; }
test -d "$STAGES" || { echo "no synthesis stages in $STAGES"; exit 1; }
cp "$(realpath "$NETLIST")" "$work/in/net.v"

# ports taken off the comparison become inner wires of the netlist copy
python3 - "$work/in/net.v" $REMOVE_PORTS <<'PY'
import re
import sys

path, ports = sys.argv[1], sys.argv[2:]
text = open(path).read()
head, body = text.split(");", 1)
module, names = head.split("(", 1)
names = [name.strip() for name in names.split(",")]
for port in ports:
    if port not in names:
        sys.exit(f"no port {port} in {path}")
    names.remove(port)
    body, count = re.subn(rf"^(\s*)output(\s*\[[^\]]*\])?\s+{re.escape(port)};",
                          rf"\1wire\2 {port};", body, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"no output declaration of {port} in {path}")
open(path, "w").write(module + "(" + ",\n    ".join(names) + ");" + body)
PY
cp -r "$(realpath "$STAGES")" "$work/in/stages"

# reference
# bits of unpacked arrays are named as the synthesis names them
ref_options=(--top "$DESIGN" --threads "$THREADS" --names slang)
libraries=""
for lib in $LIBS; do
  ref_options+=(--lib "$(realpath "$lib")")
  libraries+="${libraries:+, }'$(realpath "$lib")'"
done
for parameter in $PARAMETERS; do
  ref_options+=(-G "$parameter")
done
for port in $REMOVE_PORTS; do
  ref_options+=(--remove-port "$port")
done
gatesyn ref "${ref_options[@]}" --findings "$work/in/ref.findings" -o "$work/in/ref.v" $RTL_FILES

# the rtl reads past the end of a few arrays, which leaves x in the reference
# and any value in the netlist, so an x of the reference may stand for any value
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: [$libraries]
mode: replace
reset: {$RESET}
reset_cycles: 4
golden_x: dont_care
coarse_cells: true
clock: [$CLOCKS]
constants: {$CONSTANTS}
hints: ['in/stages']
threads: $THREADS
budget_wall_s: $BUDGET_S
report_json: out/report.json
log_file: out/eqcheck.log
JOB

# only exit 0 is a proof, because a real fault can also end as no answer (exit 2)
cd "$work"
status=0
eqcheck --config job.yaml > out/eqcheck.txt 2>&1 || status=$?
grep -h -E 'diagnosis: suspect|Verdict' out/eqcheck.txt || echo "no verdict, see $work/out/eqcheck.txt"
if [ "$status" -ne 0 ]; then
  exit "$status"
fi
grep -q 'Verdict: EQUIVALENT (exit 0)' out/eqcheck.txt
