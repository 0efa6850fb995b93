#!/usr/bin/env bash
# Equivalence of RTL mutants with the original RTL
set -euo pipefail

# Each line of the case list names a module, a patch that mutates a copy of
# it, and the verdict that the case must reach.
trap 'echo "mutant_equiv: a step failed near line $LINENO: FAIL"' ERR
cases=${MUTANT_CASES:-tests/mutants/cases.txt}
case_dir=$(dirname "$cases")
work=$(realpath -m "${MUTANT_EQUIV_DIR:-build/mutant_equiv}")
setup_dir=${SETUP_DIR:-build/stlb/setup}
threads=${THREADS:-4}
depth=${PF_QUEUE_DEPTH:-18}
budget=${BUDGET_S:-1800}
if (( threads > 4 )); then
  threads=4
fi
for file in "$cases" "$setup_dir/setup.tcl"; do
  if [[ ! -f "$file" ]]; then
    echo "mutant_equiv: missing $file: FAIL"
    exit 1
  fi
done

# Take the slow-corner libraries from the technology set-up
libs=$(tclsh <<EOF
source $setup_dir/setup.tcl
puts [join \$::setup(lib_ss) " "]
EOF
)
lib_tcl=""
lib_yaml=""
lib_flags=()
for lib in $libs; do
  lib_flags+=(--lib "$(realpath "$lib")")
  lib_tcl+="read_liberty $(realpath "$lib")"$'\n'
  lib_yaml+="${lib_yaml:+, }'$(realpath "$lib")'"
done

# Run one job and give its exit code
run_job() {
  local folder=$1
  local status
  (
    cd "$folder"
    set +e
    eqcheck --config job.yaml > run.log 2>&1
    echo $? > status
  )
  status=$(cat "$folder/status")
  grep -h "Verdict:" "$folder/run.log" | tail -1 | sed -e 's/^.*Verdict: /mutant_equiv:   /' || true
  return "$status"
}

# Write a job that compares a reference with a netlist from reset
# Registers without a reset power up alike in both designs, as they would on
# one chip, and the references hold no x.
write_job() {
  local folder=$1
  local top=$2
  cat > "$folder/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_yaml]
mode: reset
unset_registers: coupled
golden_x: free
coarse_cells: true
clock: ['clk']
reset: {rst_n: 0}
reset_cycles: 2
threads: $threads
budget_wall_s: $budget
hints: ['hints']
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF
}

passed=0
failed=0
while read -r name module patch_file verdict <&3; do
  if [[ -z "$name" || "$name" == \#* ]]; then
    continue
  fi
  echo "mutant_equiv: $name: $module, $patch_file, expected $verdict"
  folder=$work/$name
  rm -rf "$folder"

  # Copy the module twice and mutate one copy
  for copy in original mutant; do
    mkdir -p "$folder/$copy/rtl" "$folder/$copy/in"
    cp rtl/stlb_pkg.sv rtl/stlb_cg.sv "rtl/$module.sv" "$folder/$copy/rtl/"
  done
  patch -p1 -d "$folder/mutant" --quiet < "$case_dir/$patch_file"

  # Write both references
  # A read past the end of a queue of 18 entries is left open by the language.
  # Both copies fix such reads as synthesis does, so that neither holds an x.
  # The clock gates are library cells, so the libraries are read first.
  for copy in original mutant; do
    cat > "$folder/$copy/elaborate.tcl" <<EOF
$lib_tcl
read_rtl -top $module -undefined fixed -parameter PF_QUEUE_DEPTH=$depth rtl/stlb_pkg.sv rtl/stlb_cg.sv rtl/$module.sv
write_elaborated_rtl -no_params elaborated.sv
EOF
    (cd "$folder/$copy" && gatesyn elaborate.tcl > elaborate.log 2>&1)
    (cd "$folder/$copy" && gatesyn ref --top "$module" "${lib_flags[@]}" --findings in/findings.txt -o in/ref.v elaborated.sv \
      > ref.log 2>&1)
    if grep -q "^x " "$folder/$copy/in/findings.txt"; then
      echo "mutant_equiv: $name: the $copy reference holds x: FAIL"
      exit 1
    fi
  done

  # Synthesize the mutant with its registers kept under their names
  cat > "$folder/mutant/synth.tcl" <<EOF
set_thread_count $threads
$lib_tcl
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_rtl -top $module -undefined fixed -parameter PF_QUEUE_DEPTH=$depth rtl/stlb_pkg.sv rtl/stlb_cg.sv rtl/$module.sv
synthesize -stages stages
write_netlist in/net.v
write_hints hints
EOF
  (cd "$folder/mutant" && gatesyn synth.tcl > synth.log 2>&1)
  echo "mutant_equiv:   mutant synthesized"

  # Prove the mutant's netlist against the mutant's RTL
  write_job "$folder/mutant" "$module"
  synth_status=0
  run_job "$folder/mutant" || synth_status=$?

  # Compare the original RTL with the mutant's netlist
  mkdir -p "$folder/compare/in"
  cp "$folder/original/in/ref.v" "$folder/original/in/ref.v.boxes" "$folder/compare/in/"
  cp "$folder/mutant/in/net.v" "$folder/compare/in/net.v"
  cp -r "$folder/mutant/hints" "$folder/compare/hints"
  write_job "$folder/compare" "$module"
  compare_status=0
  run_job "$folder/compare" || compare_status=$?

  # Only exit 0 proves equivalence, and only exit 1 proves a difference
  if [[ $synth_status -ne 0 ]]; then
    echo "mutant_equiv: $name: the mutant's netlist was not proved (exit $synth_status): FAIL"
    failed=$((failed + 1))
  elif [[ "$verdict" == equivalent && $compare_status -eq 0 ]]; then
    echo "mutant_equiv: $name: proved equal to the original"
    passed=$((passed + 1))
  elif [[ "$verdict" == different && $compare_status -eq 1 ]]; then
    echo "mutant_equiv: $name: proved different from the original, as expected"
    passed=$((passed + 1))
  else
    echo "mutant_equiv: $name: exit $compare_status, expected $verdict: FAIL"
    failed=$((failed + 1))
  fi
done 3< "$cases"

echo "mutant_equiv: $passed passed, $failed failed"
if (( failed > 0 || passed == 0 )); then
  echo "mutant_equiv: FAIL"
  exit 1
fi
echo "mutant_equiv: PASS"
