#!/bin/sh
set -e
if [ $# -ne 3 ]; then
  echo "usage: $0 VIEWS MEMORY_SET OUT" >&2
  exit 2
fi
here=$(cd "$(dirname "$0")" && pwd)
views=$1
memories=$2
out=$3
top=${TOP:-rfc_engine}
mkdir -p "$out"

# the views as handed off
(cd "$views" && sha256sum -c --quiet manifest.txt)

python3 "$here/top.py" --netlist "$views/$top.v" --block "$top" --out "$out/chip.v"

# flat: the block's netlist and parasitics under its own constraints
VIEWS=$views TOP=$top MEMORY_SET=$memories OUT=$out \
  sta -no_init -no_splash -exit "$here/flat.tcl" > "$out/flat.log" 2>&1 || { grep -E '^Error' "$out/flat.log"; exit 1; }
grep -E '^(worst slack|launch)' "$out/flat.log"
launch=$(sed -n 's/^launch: //p' "$out/flat.log")

# the same inputs through the Liberty view in a top of its own
VIEWS=$views TOP=$top MEMORY_SET=$memories OUT=$out LAUNCH=$launch \
  sta -no_init -no_splash -exit "$here/view.tcl" > "$out/view.log" 2>&1 || { grep -E '^Error' "$out/view.log"; exit 1; }

python3 "$here/compare.py" "$out"
