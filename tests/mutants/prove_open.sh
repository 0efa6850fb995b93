#!/usr/bin/env bash
# Open proofs of the prefetch-queue mutants
set -euo pipefail

# The equivalence checker ends without an answer on mutant 19 of the gated queue, so
# these proofs stand in for it. Each case is a miter of the original and the mutant
# that SymbiYosys proves by induction or breaks with a trace from reset.
trap 'echo "prove_open: a step failed near line $LINENO: FAIL"' ERR
cases=${MUTANT_CASES:-tests/mutants/cases.txt}
contract_cases=${MUTANT_CONTRACT_CASES:-tests/mutants/contract_cases.txt}
case_dir=$(dirname "$cases")
work=$(realpath -m "${MUTANT_PROOF_DIR:-build/mutant_proof}")
depth=${PF_QUEUE_DEPTH:-18}
bmc_depth=${BMC_DEPTH:-12}
budget=${BUDGET_S:-1800}
for tool in sby yosys yices-smt2; do
  if ! command -v "$tool" > /dev/null; then
    echo "prove_open: $tool is not installed: FAIL"
    exit 1
  fi
done
for file in "$cases" "$contract_cases" "$case_dir/pfq_miter.sv" "$case_dir/icg_model.sv"; do
  if [[ ! -f "$file" ]]; then
    echo "prove_open: missing $file: FAIL"
    exit 1
  fi
done

# Write the miter job of one case
# The prove task also asserts that the registers of both copies stay equal and that
# a valid stale entry of the original has sent its walk, which makes the claim
# inductive. The differ task asserts the outputs alone, so that its trace is a
# difference at the ports. A case of the contract list holds the walker to its
# contract in both tasks, and lets the key of the entry that it names differ
# while the entry is free.
write_job() {
  local folder=$1
  local entry=$2
  local contract=1
  if [[ -z "$entry" ]]; then
    contract=0
    entry=0
  fi
  cat > "$folder/miter.sby" <<EOF
[tasks]
prove
differ

[options]
prove: mode prove
prove: depth 3
differ: mode bmc
differ: depth $bmc_depth
multiclock on
timeout $budget

[engines]
smtbmc yices

[script]
read_slang --ignore-assertions -G PF_QUEUE_DEPTH=$depth -G WALKER_CONTRACT=$contract -G FREE_KEY_ENTRY=$entry stlb_pkg.sv stlb_cg.sv icg_model.sv original.sv mutant.sv pfq_miter.sv --top pfq_miter
hierarchy -top pfq_miter
cd pfq_miter
add -assume reset_held
add -assume power_up_alike
add -assume contract_held
prove: add -assert stale_sent_ok
prove: add -assert registers_ok
add -assert outputs_ok
cd
prep -top pfq_miter
flatten
memory_map
opt -fast

[files]
stlb_pkg.sv rtl/stlb_pkg.sv
stlb_cg.sv rtl/stlb_cg.sv
icg_model.sv rtl/icg_model.sv
original.sv rtl/original.sv
mutant.sv rtl/mutant.sv
pfq_miter.sv rtl/pfq_miter.sv
EOF
}

# Run one task and print the first word of its status
run_task() {
  local folder=$1
  local task=$2
  local start=$SECONDS
  local status=ERROR
  (cd "$folder" && timeout $((budget + 120)) sby -f miter.sby "$task" > "$task.log" 2>&1) || true
  if [[ -f "$folder/miter_$task/status" ]]; then
    status=$(head -1 "$folder/miter_$task/status" | cut -d' ' -f1)
  fi
  echo "prove_open:   $task: $status after $((SECONDS - start)) s" >&2
  echo "$status"
}

passed=0
failed=0
while read -r name module patch_file verdict free_key <&3; do
  if [[ -z "$name" || "$name" == \#* ]]; then
    continue
  fi
  echo "prove_open: $name: $module, $patch_file, expected $verdict${free_key:+, walker contract, key $free_key free}"
  if [[ "$module" != stlb_pfq ]]; then
    echo "prove_open: $name: no miter for $module: FAIL"
    failed=$((failed + 1))
    continue
  fi
  folder=$work/$name
  rm -rf "$folder"

  # Copy the module twice and mutate one copy under its own name
  mkdir -p "$folder/rtl" "$folder/patched/rtl"
  cp rtl/stlb_pkg.sv rtl/stlb_cg.sv "$case_dir/icg_model.sv" "$case_dir/pfq_miter.sv" "$folder/rtl/"
  cp rtl/stlb_pfq.sv "$folder/rtl/original.sv"
  cp rtl/stlb_pfq.sv "$folder/patched/rtl/"
  patch -p1 -d "$folder/patched" --quiet < "$case_dir/$patch_file"
  sed -e 's/^module stlb_pfq$/module stlb_pfq_mutant/' "$folder/patched/rtl/stlb_pfq.sv" > "$folder/rtl/mutant.sv"
  if ! grep -q '^module stlb_pfq_mutant$' "$folder/rtl/mutant.sv"; then
    echo "prove_open: $name: the mutant could not be renamed: FAIL"
    failed=$((failed + 1))
    continue
  fi

  # Prove the miter, and look for a difference where the proof fails
  write_job "$folder" "$free_key"
  found=undecided
  if [[ $(run_task "$folder" prove) == PASS ]]; then
    found=equivalent
  elif [[ $(run_task "$folder" differ) == FAIL ]]; then
    found=different
    grep -h "counterexample trace" "$folder/differ.log" | sed -e 's/^.*summary: */prove_open:   /'
  fi

  if [[ "$found" == "$verdict" ]]; then
    echo "prove_open: $name: $found, as expected"
    passed=$((passed + 1))
  else
    echo "prove_open: $name: $found, expected $verdict: FAIL"
    failed=$((failed + 1))
  fi
done 3< <(cat "$cases" "$contract_cases")

echo "prove_open: $passed passed, $failed failed"
if (( failed > 0 || passed == 0 )); then
  echo "prove_open: FAIL"
  exit 1
fi
echo "prove_open: PASS"
