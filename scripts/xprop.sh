#!/usr/bin/env bash
# Four-state reset check
set -euo pipefail

sim=${SIM:?set SIM to the simulator wrapper}
out_dir=${CHECK_DIR:-build/checks}/xprop
kit_cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$out_dir"

# Collect the RTL, the macro models and the kit's cell models
if [[ -n "${XPROP_RTL:-}" ]]; then
  rtl_files=($XPROP_RTL)
else
  rtl_files=($(python3 -c 'import json; print(" ".join(json.load(open("'"${DESIGN_JSON:-design.json}"'"))["files"]))'))
fi
model_files=(models/*.v)
cell_files=("$kit_cells"/asap7sc7p5t_*_RVT_TT_*.v)
echo "xprop: ${#rtl_files[@]} RTL files, ${#model_files[@]} macro models, ${#cell_files[@]} cell model files"

# Simulate from unknown state
log=$out_dir/xprop.log
set +e
$sim --top xprop_tb --log "$log" "${cell_files[@]}" "${model_files[@]}" "${rtl_files[@]}" tests/xprop_tb.sv > /dev/null
status=$?
set -e
grep '^xprop:' "$log" || true

# Judge the run by its exit and its final line
result=$(grep '^xprop: ' "$log" | tail -1 || true)
if [[ $status -eq 0 && "$result" == *": PASS" ]]; then
  exit 0
fi
echo "xprop: simulation exit $status, see $log: FAIL"
exit 1
