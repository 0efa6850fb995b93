#!/usr/bin/env bash
# Open proofs of the prefetch buffer and the main array against release 1.0
set -euo pipefail

# The equivalence checker ends without an answer on both units, so these proofs
# stand in for it. SymbiYosys proves the miter of both releases by k-induction from
# reset, and breaks the miter of a deliberately wrong copy with a trace from reset.
# Give pfbuf or array to run one unit alone.
trap 'echo "prove_open: a step failed near line $LINENO: FAIL"' ERR
release=${RELEASE_COMMIT:-294245e}
work=$(realpath -m "${RELEASE_PROOF_DIR:-build/release_proof}")
budget=${BUDGET_S:-1800}
bmc_depth=${BMC_DEPTH:-12}
array_bmc_depth=${ARRAY_BMC_DEPTH:-10}
jobs=${SBY_JOBS:-2}
units=("$@")
if (( ${#units[@]} == 0 )); then
  units=(pfbuf array)
fi
pfbuf_patch=tests/equiv/pfbuf_bank0_way0_read.patch
pfbuf_sources=(rtl/stlb_pkg.sv rtl/stlb_sram_64x256.sv models/fakeram7_64x256.v rtl/stlb_pfbuf.sv
               tests/equiv/stlb_pfbuf_masked.sv tests/equiv/pfbuf_release_miter.sv)
array_patch=tests/equiv/array_group_no_s2.patch
array_sources=(rtl/stlb_pkg.sv rtl/stlb_cg.sv tests/mutants/icg_model.sv rtl/stlb_sram_256x128.sv
               models/fakeram_256x128.v rtl/stlb_array.sv tests/equiv/stlb_array_masked.sv
               tests/equiv/array_release_miter.sv)
for tool in sby yosys yices-smt2 git patch; do
  if ! command -v "$tool" > /dev/null; then
    echo "prove_open: $tool is not installed: FAIL"
    exit 1
  fi
done
for unit in "${units[@]}"; do
  if [[ "$unit" != pfbuf && "$unit" != array ]]; then
    echo "prove_open: no unit is named $unit: FAIL"
    exit 1
  fi
done
for file in "${pfbuf_sources[@]}" "$pfbuf_patch" "${array_sources[@]}" "$array_patch"; do
  if [[ ! -f "$file" ]]; then
    echo "prove_open: missing $file: FAIL"
    exit 1
  fi
done
if ! git cat-file -e "$release^{commit}" 2>/dev/null; then
  echo "prove_open: commit $release of release 1.0 is not in this clone: FAIL"
  exit 1
fi
echo "prove_open: ${units[*]} of release $release against the working tree"

# Copy both releases of the prefetch buffer under their own names
# The release 1.0 text and its wrapper are renamed, so that both copies elaborate
# side by side. A patch, where given, changes the release 1.1 copy.
prepare_pfbuf() {
  local folder=$1
  local patch_file=$2
  rm -rf "$folder"
  mkdir -p "$folder/rtl"
  cp "${pfbuf_sources[@]}" "$folder/rtl/"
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

# Copy both releases of the main array under their own names
# Release 1.0 gets the inputs scan_en and s3_main_hit of release 1.1, unread, as in
# the equivalence check. A patch, where given, changes the release 1.1 copy.
prepare_array() {
  local folder=$1
  local patch_file=$2
  local scan_line
  local hit_line
  rm -rf "$folder"
  mkdir -p "$folder/rtl"
  cp "${array_sources[@]}" "$folder/rtl/"
  scan_line=$(grep -E -m1 '^\s*input\s+logic\s+scan_en,$' rtl/stlb_array.sv || true)
  hit_line=$(grep -E -m1 '^\s*input\s+logic\s+s3_main_hit,$' rtl/stlb_array.sv || true)
  git show "$release:rtl/stlb_array.sv" \
    | awk -v scan_line="$scan_line" -v hit_line="$hit_line" '
        /^module stlb_array$/ { print "module stlb_array_release"; next }
        { print }
        /^[ ]*input[ ]+logic[ ]+rst_n,$/ { print scan_line }
        /^[ ]*input[ ]+logic[ ]+\[7:0\][ ]+s3_set,$/ { print hit_line }' > "$folder/rtl/release.sv"
  sed -e 's/^module stlb_array_masked$/module stlb_array_masked_release/' \
      -e 's/^  stlb_array u_array (/  stlb_array_release u_array (/' \
      tests/equiv/stlb_array_masked.sv > "$folder/rtl/release_masked.sv"
  if [[ -z "$scan_line" || -z "$hit_line" ]] \
     || [[ $(grep -c -w -e scan_en -e s3_main_hit "$folder/rtl/release.sv") -ne 2 ]] \
     || ! grep -q '^module stlb_array_release$' "$folder/rtl/release.sv" \
     || ! grep -q '^  stlb_array_release u_array ($' "$folder/rtl/release_masked.sv"; then
    echo "prove_open: the release 1.0 copy of the array could not be renamed or given its inputs: FAIL"
    return 1
  fi
  if [[ -n "$patch_file" ]]; then
    mkdir -p "$folder/patched/rtl"
    cp rtl/stlb_array.sv "$folder/patched/rtl/"
    if ! patch -p1 -d "$folder/patched" --quiet < "$patch_file"; then
      echo "prove_open: $patch_file does not apply to rtl/stlb_array.sv: FAIL"
      return 1
    fi
    if cmp -s rtl/stlb_array.sv "$folder/patched/rtl/stlb_array.sv"; then
      echo "prove_open: $patch_file leaves rtl/stlb_array.sv as it is: FAIL"
      return 1
    fi
    cp "$folder/patched/rtl/stlb_array.sv" "$folder/rtl/stlb_array.sv"
  fi
}

# Write the miter job of the prefetch buffer
# The read data of the four bank macros is cut and taken from the shared arrays of the
# miter, whose write check replaces an invariant over the rows. The register arrays
# are mapped to bits, which the solver handles far better than arrays with one write
# port a set. The prove task also asserts that the registers and the read data that
# can still be used are equal, which makes the claim inductive. The differ task
# asserts the writes and the outputs alone, so that its trace is a difference at the
# masked outputs.
write_pfbuf_job() {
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

# Write the miter job of the main array
# The set groups of release 1.1 run on gated clocks, so the job models the clock
# (multiclock on) and the library clock gate by the latch and gate of icg_model.sv.
# One clock cycle then takes two solver steps. The read data of the eight way macros
# is cut and taken from the four shared arrays of the miter. A single register claim
# left Yices undecided after 9 minutes, so the claim is proved in four tasks:
#   state    the S2, S3 and promotion registers, given the set bits before the edge
#   sets     the valid and LRU bits of all 256 sets, given the rest before the edge
#   lookups  the set lookups and the chosen way, given all registers
#   outputs  the macro writes, the usable read data and the masked outputs, given all registers
# Each task assumes the others only as they stood before the last clock edge, or
# assumes registers that the first two prove, so no two tasks prove each other in a
# circle. The differ task assumes equal writes, so that its trace holds for two real
# macros, and asserts the masked outputs alone. It checks its last step, where a flag
# keeps any earlier difference, and starts every register and undefined value from
# zero, a power-up state that both copies share. Without that its search had not
# ended after 9 minutes, and with it a trace takes under two.
write_array_job() {
  local folder=$1
  cat > "$folder/miter.sby" <<JOB
[tasks]
state prove
sets prove
lookups prove
outputs prove
differ

[options]
prove: mode prove
prove: depth 3
differ: mode bmc
differ: depth $array_bmc_depth
differ: skip $((array_bmc_depth - 1))
multiclock on
timeout $budget

[engines]
smtbmc yices

[script]
read_slang --ignore-assertions stlb_pkg.sv stlb_cg.sv icg_model.sv stlb_sram_256x128.sv fakeram_256x128.v release.sv stlb_array.sv release_masked.sv stlb_array_masked.sv array_release_miter.sv --top array_release_miter
hierarchy -top array_release_miter
proc
flatten
cd array_release_miter
connect -set u_release.u_array.u_way0.read_data release_read[127:0]
connect -set u_release.u_array.u_way1.read_data release_read[255:128]
connect -set u_release.u_array.u_way2.read_data release_read[383:256]
connect -set u_release.u_array.u_way3.read_data release_read[511:384]
connect -set u_new.u_array.u_way0.read_data new_read[127:0]
connect -set u_new.u_array.u_way1.read_data new_read[255:128]
connect -set u_new.u_array.u_way2.read_data new_read[383:256]
connect -set u_new.u_array.u_way3.read_data new_read[511:384]
add -assume reset_held
add -assume power_up_alike
state: add -assume sets_held
state: add -assume lookups_held
state: add -assert state_ok
sets: add -assume state_held
sets: add -assume lookups_held
sets: add -assert sets_ok
lookups: add -assume registers_ok
lookups: add -assert lookups_ok
outputs: add -assume registers_ok
outputs: add -assert writes_ok
outputs: add -assert reads_ok
outputs: add -assert outputs_ok
differ: add -assume writes_ok
differ: add -assert outputs_clean
cd
opt_clean
prep -top array_release_miter
memory_map c:*valid_q c:*lru_q c:*slot_*
opt -fast
select -assert-count 4 t:\$mem_v2
select -assert-none t:\$mem_v2 c:u_pair?.mem %d
differ: setundef -zero -init

[files]
rtl/stlb_pkg.sv
rtl/stlb_cg.sv
rtl/icg_model.sv
rtl/stlb_sram_256x128.sv
rtl/fakeram_256x128.v
rtl/release.sv
rtl/stlb_array.sv
rtl/release_masked.sv
rtl/stlb_array_masked.sv
rtl/array_release_miter.sv
JOB
}

# Run one task and print the first word of its status
run_task() {
  local folder=$1
  local task=$2
  local start=$SECONDS
  local status=ERROR
  (cd "$folder" && timeout $((budget + 120)) sby -j "$jobs" -f miter.sby "$task" > "$task.log" 2>&1) || true
  if [[ -f "$folder/miter_$task/status" ]]; then
    status=$(head -1 "$folder/miter_$task/status" | cut -d' ' -f1)
  fi
  echo "prove_open:   $task: $status after $((SECONDS - start)) s" >&2
  echo "$status"
}

failed=0
total_start=$SECONDS

for unit in "${units[@]}"; do
  unit_start=$SECONDS
  if [[ "$unit" == pfbuf ]]; then

    # Prove release 1.1 of the prefetch buffer equal to release 1.0
    echo "prove_open: release: k-induction of depth 2, expected equivalent"
    prepare_pfbuf "$work/release" ""
    write_pfbuf_job "$work/release"
    if [[ $(run_task "$work/release" prove) == PASS ]]; then
      echo "prove_open: release: equivalent, as expected"
    else
      echo "prove_open: release: undecided or different, see $work/release/prove.log: FAIL"
      failed=$((failed + 1))
    fi

    # Break the miter of the wrong prefetch buffer
    echo "prove_open: bank0_way0_read: $pfbuf_patch, bounded check of depth $bmc_depth, expected different"
    prepare_pfbuf "$work/bank0_way0_read" "$pfbuf_patch"
    write_pfbuf_job "$work/bank0_way0_read"
    if [[ $(run_task "$work/bank0_way0_read" differ) == FAIL ]]; then
      grep -h "failed assertion\|counterexample trace" "$work/bank0_way0_read/differ.log" \
        | sed -e 's/^.*summary: */prove_open:   /'
      echo "prove_open: bank0_way0_read: different, as expected"
    else
      echo "prove_open: bank0_way0_read: no difference found, see $work/bank0_way0_read/differ.log: FAIL"
      failed=$((failed + 1))
    fi

  else

    # Prove release 1.1 of the main array equal to release 1.0
    echo "prove_open: array_release: four k-induction tasks of depth 3, expected equivalent"
    prepare_array "$work/array_release" ""
    write_array_job "$work/array_release"
    undecided=0
    for task in state sets lookups outputs; do
      if [[ $(run_task "$work/array_release" "$task") != PASS ]]; then
        echo "prove_open: array_release: $task undecided or different, see $work/array_release/$task.log: FAIL"
        undecided=$((undecided + 1))
      fi
    done
    if (( undecided == 0 )); then
      echo "prove_open: array_release: equivalent, as expected"
    fi
    failed=$((failed + undecided))

    # Break the miter of the wrong main array
    echo "prove_open: array_group_no_s2: $array_patch, bounded check of depth $array_bmc_depth, expected different"
    if prepare_array "$work/array_group_no_s2" "$array_patch"; then
      write_array_job "$work/array_group_no_s2"
      if [[ $(run_task "$work/array_group_no_s2" differ) == FAIL ]]; then
        grep -h "failed assertion\|counterexample trace" "$work/array_group_no_s2/differ.log" \
          | sed -e 's/^.*summary: */prove_open:   /'
        echo "prove_open: array_group_no_s2: different at the masked outputs, as expected"
      else
        echo "prove_open: array_group_no_s2: no difference found, see $work/array_group_no_s2/differ.log: FAIL"
        failed=$((failed + 1))
      fi
    else
      failed=$((failed + 1))
    fi
  fi
  echo "prove_open: $unit took $((SECONDS - unit_start)) s"
done

echo "prove_open: all cases took $((SECONDS - total_start)) s"
if (( failed > 0 )); then
  echo "prove_open: FAIL"
  exit 1
fi
echo "prove_open: PASS"
