#!/usr/bin/env bash
# Hand mutants of PROMOTE_EN
set -euo pipefail

trap 'echo "promote_mutants: a step failed near line $LINENO: FAIL"' ERR
sim=${SIM:?set SIM to the simulator wrapper}
design=${PROMOTE_DESIGN:-design.json}
patch_dir=${PROMOTE_PATCHES:-tests/mutants/promote}
work=${CHECK_DIR:-build/checks}/promote_mutants
run_limit=${RUN_LIMIT_S:-300}
kit_cells=$FLOW_HOME/platforms/asap7/verilog/stdcell

# Read the sources and the main bench from the design description
if [[ ! -f "$design" ]]; then
  echo "promote_mutants: missing $design: FAIL"
  exit 1
fi
field() {
  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); [print(word) for word in eval(sys.argv[2])]' "$design" "$1"
}
mapfile -t rtl_files < <(field 'd["files"]')
mapfile -t bench_files < <(field 'd["bench"]["files"]')
mapfile -t runs < <(field 'd["bench"]["plusargs"]')
mapfile -t defines < <(field '["+define+" + name for name in d["bench"].get("defines", [])]')
top=$(field '[d["bench"]["top"]]')
period=+period_ns=$(field '[str(d["clocks"][0]["period_ns"])]')
if [[ ${#rtl_files[@]} -eq 0 || ${#runs[@]} -eq 0 ]]; then
  echo "promote_mutants: $design gives no RTL files or no bench runs: FAIL"
  exit 1
fi
patches=("$patch_dir"/*.patch)
cell_files=("$kit_cells"/asap7sc7p5t_*_RVT_TT_*.v)
model_files=(models/*.v)
for file in "${rtl_files[@]}" "${bench_files[@]}" "${patches[@]}" "${cell_files[@]}" "${model_files[@]}"; do
  if [[ ! -f "$file" ]]; then
    echo "promote_mutants: missing $file: FAIL"
    exit 1
  fi
done
echo "promote_mutants: ${#patches[@]} mutants, ${#runs[@]} runs of $top on ${#rtl_files[@]} RTL files of $design"

# Copy the sources into a folder of their own and apply a patch, if one is given
prepare() {
  local folder=$1
  local patch=${2:-}
  rm -rf "$folder"
  mkdir -p "$folder/rtl"
  cp "${rtl_files[@]}" "$folder/rtl/"
  if [[ -n "$patch" ]]; then
    if ! patch -p1 -s -d "$folder" < "$patch" > "$folder/patch.log" 2>&1; then
      echo "promote_mutants: $(basename "$patch" .patch) does not apply, see $folder/patch.log: FAIL"
      exit 1
    fi
  fi
}

# Run the bench on one copy, stopping at the first run that fails, hangs or ends without a verdict
failing_run=""
run_bench() {
  local folder=$1
  local sources=()
  local file
  for file in "${rtl_files[@]}"; do
    sources+=("$folder/rtl/$(basename "$file")")
  done
  failing_run=""
  for args in "${runs[@]}"; do
    local name
    local log
    local status=0
    name=$(echo "$args" | sed -e 's/^+//' -e 's/ +/,/g')
    log=$folder/logs/$(echo "$name" | tr ',=' '__').log
    timeout "$run_limit" $sim --top "$top" --log "$log" "${defines[@]}" "${cell_files[@]}" "${model_files[@]}" \
      "${sources[@]}" "${bench_files[@]}" $args "$period" > /dev/null 2>&1 || status=$?
    if [[ $status -ne 0 ]] || grep -q 'BENCH FAIL' "$log" || [[ "$(tail -1 "$log")" != "BENCH PASS" ]]; then
      failing_run=$name
      return 1
    fi
  done
}

# The unmutated copy must pass every run
prepare "$work/unmutated"
if ! run_bench "$work/unmutated"; then
  echo "promote_mutants: the unmutated copy fails $failing_run, see $work/unmutated/logs: FAIL"
  exit 1
fi
echo "promote_mutants: unmutated copy passes ${#runs[@]} runs"

# Each mutant must make some run fail
survivors=()
for patch in "${patches[@]}"; do
  mutant=$(basename "$patch" .patch)
  prepare "$work/$mutant" "$patch"
  if run_bench "$work/$mutant"; then
    survivors+=("$mutant")
    echo "promote_mutants: $mutant survived: $(head -1 "$patch")"
  else
    echo "promote_mutants: $mutant caught by $failing_run"
  fi
done
caught=$((${#patches[@]} - ${#survivors[@]}))
if [[ ${#survivors[@]} -ne 0 ]]; then
  echo "promote_mutants: $caught of ${#patches[@]} caught, ${survivors[*]} survived: FAIL"
  exit 1
fi
echo "promote_mutants: $caught of ${#patches[@]} caught: PASS"
