#!/bin/bash
# Equivalence of the ECO stage's patched netlist, before routing, with the patched RTL: the reference that gatesyn
# writes from the patched RTL, the patched synthesis's stages as hints, and eqcheck's proof. Only exit 0 passes.
# usage: tools/eco_equivalence.sh DESIGN_JSON SYNTH_STAGES NETLIST OUT_FOLDER
set -u
design=$1
stages=$2
netlist=$3
out=$4
here=$(cd "$(dirname "$0")/.." && pwd)
for path in "$netlist" "$design" "$stages"; do
  [ -e "$path" ] || { echo "eco_equivalence: $path is missing"; exit 1; }
done
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") || exit 1
macros=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))' "$design") || exit 1
rm -rf "$out" && mkdir -p "$out"
python3 "$here/tools/equivalence_job.py" --gatesyn gatesyn --threads "${THREADS:-8}" --top rfc_engine \
  --netlist "$netlist" --stages "$stages" --macros "$macros" --out "$out" --budget 1800 $rtl > "$out/job.log" 2>&1 \
  || { tail -20 "$out/job.log"; exit 1; }
cd "$(realpath "$out")" || exit 1
eqcheck --config job.yaml > equivalence.log 2>&1
status=$?
tail -3 equivalence.log
echo "eco_equivalence: eqcheck exit $status"
exit $status
