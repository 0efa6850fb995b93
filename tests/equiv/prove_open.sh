#!/usr/bin/env bash
# Open proof of the prefetch buffer against release 1.0
set -euo pipefail

# The equivalence checker ends without an answer on the prefetch buffer, so this proof
# stands in for it. SymbiYosys proves the miter of both releases by k-induction from
# reset, and breaks the miter of a deliberately wrong copy with a trace from reset.
trap 'echo "prove_open: a step failed near line $LINENO: FAIL"' ERR
release=${RELEASE_COMMIT:-294245e}
work=$(realpath -m "${RELEASE_PROOF_DIR:-build/release_proof}")
budget=${BUDGET_S:-1800}
bmc_depth=${BMC_DEPTH:-12}
bad_patch=tests/equiv/pfbuf_bank0_way0_read.patch
sources=(rtl/stlb_pkg.sv rtl/stlb_sram_64x256.sv models/fakeram7_64x256.v rtl/stlb_pfbuf.sv
         tests/equiv/stlb_pfbuf_masked.sv tests/equiv/pfbuf_release_miter.sv)
for tool in sby yosys yices-smt2 git patch; do
  if ! command -v "$tool" > /dev/null; then
    echo "prove_open: $tool is not installed: FAIL"
    exit 1
  fi
done
for file in "${sources[@]}" "$bad_patch"; do
  if [[ ! -f "$file" ]]; then
    echo "prove_open: missing $file: FAIL"
    exit 1
  fi
done
if ! git cat-file -e "$release^{commit}" 2>/dev/null; then
  echo "prove_open: commit $release of release 1.0 is not in this clone: FAIL"
  exit 1
fi
echo "prove_open: prefetch buffer of release $release against the working tree"

# Copy both releases under their own names
# The release 1.0 text and its wrapper are renamed, so that both copies elaborate
# side by side. A patch, where given, changes the release 1.1 copy.
prepare_case() {
  local folder=$1
  local patch_file=$2
  rm -rf "$folder"
  mkdir -p "$folder/rtl"
  cp "${sources[@]}" "$folder/rtl/"
  git show "$release:rtl/stlb_pfbuf.sv" \
    | sed -e 's/^module stlb_pfbuf$/module stlb_pfbuf_release/' > "$folder/rtl/release.sv"
  sed -e 's/^module stlb_pfbuf_masked$/module stlb_pfbuf_masked_release/' \
      -e 's/^  stlb_pfbuf u_pfbuf (/  stlb_pfbuf_release u_pfbuf (/' \
      tests/equiv/stlb_pfbuf_masked.sv > "$folder/rtl/release_masked.sv"
  if ! grep -q '^module stlb_pfbuf_release$' "$folder/rtl/release.sv" \
     || ! grep -q '^  stlb_pfbuf_release u_pfbuf ($' "$folder/rtl/release_masked.sv"; then
    echo "prove_open: the release 1.0 copy could not be renamed: FAIL"
    return 1
  fi
  if [[ -n "$patch_file" ]]; then
    mkdir -p "$folder/patched/rtl"
    cp rtl/stlb_pfbuf.sv "$folder/patched/rtl/"
    patch -p1 -d "$folder/patched" --quiet < "$patch_file"
    cp "$folder/patched/rtl/stlb_pfbuf.sv" "$folder/rtl/stlb_pfbuf.sv"
  fi
}

# Write the miter job
# The read data of the four bank macros is cut and taken from the shared arrays of the
# miter, whose write check replaces an invariant over the rows. The register arrays
# are mapped to bits, which the solver handles far better than arrays with one write
# port a set. The prove task also asserts that the registers and the read data that
# can still be used are equal, which makes the claim inductive. The differ task
# asserts the writes and the outputs alone, so that its trace is a difference at the
# masked outputs.
write_job() {
  local folder=$1
  cat > "$folder/miter.sby" <<JOB
[tasks]
prove
differ

[options]
prove: mode prove
prove: depth 2
differ: mode bmc
differ: depth $bmc_depth
timeout $budget

[engines]
smtbmc yices

[script]
read_slang --ignore-assertions stlb_pkg.sv stlb_sram_64x256.sv fakeram7_64x256.v release.sv stlb_pfbuf.sv release_masked.sv stlb_pfbuf_masked.sv pfbuf_release_miter.sv --top pfbuf_release_miter
hierarchy -top pfbuf_release_miter
proc
flatten
cd pfbuf_release_miter
connect -set u_release.u_pfbuf.u_bank0.read_data release_read[255:0]
connect -set u_release.u_pfbuf.u_bank1.read_data release_read[511:256]
connect -set u_new.u_pfbuf.u_bank0.read_data new_read[255:0]
connect -set u_new.u_pfbuf.u_bank1.read_data new_read[511:256]
add -assume reset_held
add -assume power_up_alike
prove: add -assert registers_ok
prove: add -assert reads_ok
add -assert writes_ok
add -assert outputs_ok
cd
opt_clean
prep -top pfbuf_release_miter
memory_map c:*valid_q c:*pointer_q
opt -fast
select -assert-count 2 t:\$mem_v2

[files]
rtl/stlb_pkg.sv
rtl/stlb_sram_64x256.sv
rtl/fakeram7_64x256.v
rtl/release.sv
rtl/stlb_pfbuf.sv
rtl/release_masked.sv
rtl/stlb_pfbuf_masked.sv
rtl/pfbuf_release_miter.sv
JOB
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

failed=0
total_start=$SECONDS

# Prove release 1.1 equal to release 1.0
echo "prove_open: release: k-induction of depth 2, expected equivalent"
prepare_case "$work/release" ""
write_job "$work/release"
if [[ $(run_task "$work/release" prove) == PASS ]]; then
  echo "prove_open: release: equivalent, as expected"
else
  echo "prove_open: release: undecided or different, see $work/release/prove.log: FAIL"
  failed=$((failed + 1))
fi

# Break the miter of the wrong copy
echo "prove_open: bank0_way0_read: $bad_patch, bounded check of depth $bmc_depth, expected different"
prepare_case "$work/bank0_way0_read" "$bad_patch"
write_job "$work/bank0_way0_read"
if [[ $(run_task "$work/bank0_way0_read" differ) == FAIL ]]; then
  grep -h "failed assertion\|counterexample trace" "$work/bank0_way0_read/differ.log" \
    | sed -e 's/^.*summary: */prove_open:   /'
  echo "prove_open: bank0_way0_read: different, as expected"
else
  echo "prove_open: bank0_way0_read: no difference found, see $work/bank0_way0_read/differ.log: FAIL"
  failed=$((failed + 1))
fi

echo "prove_open: both cases took $((SECONDS - total_start)) s"
if (( failed > 0 )); then
  echo "prove_open: FAIL"
  exit 1
fi
echo "prove_open: PASS"
