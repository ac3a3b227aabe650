#!/bin/bash
# Functional models of the kit's standard cells, written by Yosys from Liberty
set -euo pipefail

out=$1
shift
[ $# -gt 0 ] || { echo "cell_models: no Liberty files given"; exit 1; }

# Yosys skips cells whose outputs have no function, which are the clock gates
# (statetable). These come from tb/models/icg_cell.sv instead.
commands=""
for liberty in "$@"; do
  commands+="read_liberty -ignore_miss_func $liberty; "
done
yosys -q -l "$out.log" -p "$commands write_verilog -noattr $out.tmp"
mv "$out.tmp" "$out"
echo "cell_models: $(grep -c '^module' "$out") cells from $# Liberty files"
