#!/usr/bin/env bash
# Equivalence of the changed modules with release 1.0
set -Eeuo pipefail

trap '(( BASH_SUBSHELL > 0 )) || echo "release_equiv: a step failed near line $LINENO: FAIL"' ERR
release=${RELEASE_COMMIT:-294245e}
work=$(realpath -m "${RELEASE_EQUIV_DIR:-build/release_equiv}")
setup_dir=${SETUP_DIR:-build/stlb/setup}
threads=${THREADS:-4}
depth=${PF_QUEUE_DEPTH:-18}
budget=${BUDGET_S:-1800}
patch_file=${RELEASE_EQUIV_PATCH:-}
expect=${RELEASE_EQUIV_EXPECT:-equivalent}
checks=("$@")
if (( ${#checks[@]} == 0 )); then
  checks=(stlb_pfq stlb_array_gates stlb_array stlb_missq stlb_regs stlb_pfbuf)
fi
if (( threads > 4 )); then
  threads=4
fi

# Check the inputs
if ! git cat-file -e "$release^{commit}" 2>/dev/null; then
  echo "release_equiv: commit $release of release 1.0 is not in this clone: FAIL"
  exit 1
fi
for file in "$setup_dir/setup.tcl" ${patch_file:+"$patch_file"}; do
  if [[ ! -f "$file" ]]; then
    echo "release_equiv: missing $file: FAIL"
    exit 1
  fi
done
if [[ "$expect" != equivalent && "$expect" != different ]]; then
  echo "release_equiv: RELEASE_EQUIV_EXPECT must be equivalent or different: FAIL"
  exit 1
fi
echo "release_equiv: release $release against the working tree, checks ${checks[*]}, expected $expect"

# Take the slow-corner libraries from the technology set-up
# The clock gates of the new text are library cells, which both the reference
# and the checker read from these files. The macro views come last.
read_setup() {
  tclsh <<EOF
source $setup_dir/setup.tcl
puts [join \$::setup($1) " "]
EOF
}
cell_libs=$(read_setup lib_ss)
macro_libs=$(read_setup macro_libs)
if [[ -z "$cell_libs" || -z "$macro_libs" ]]; then
  echo "release_equiv: no slow-corner libraries in $setup_dir/setup.tcl: FAIL"
  exit 1
fi

# Give the library commands of one check
set_libraries() {
  local lib
  lib_tcl=""
  lib_flags=()
  lib_yaml=""
  for lib in "$@"; do
    lib_tcl+="read_liberty $(realpath "$lib")"$'\n'
    lib_flags+=(--lib "$(realpath "$lib")")
    lib_yaml+="${lib_yaml:+, }'$(realpath "$lib")'"
  done
}

# Run one job and give its exit code
run_job() {
  local folder=$1
  local start=$SECONDS
  (
    cd "$folder"
    set +e
    eqcheck --config job.yaml > run.log 2>&1
    echo $? > status
  )
  echo "release_equiv:   $(basename "$folder"): exit $(cat "$folder/status") after $((SECONDS - start)) s"
  grep -h "Verdict:" "$folder/run.log" | tail -1 | sed -e "s/^.*Verdict: /release_equiv:   /" | cut -d: -f1-3 || true
  return "$(cat "$folder/status")"
}

# Write a job that compares a reference with a netlist from reset
# Registers without a reset power up alike in both designs, as they would on
# one chip.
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

# Write the reference of one copy
# The language leaves a read past the end of a queue of 18 entries open. Both
# copies fix such values as synthesis does, so that the new netlist is proved
# against exactly what it was built from. The x that remains in arms that no
# input reaches must be matched for every value.
write_reference() {
  local copy=$1
  cat > "$folder/$copy/elaborate.tcl" <<EOF
$lib_tcl
read_rtl -top $top -undefined fixed ${parameter:+-parameter $parameter} ${files[*]}
write_elaborated_rtl -no_params elaborated.sv
EOF
  (cd "$folder/$copy" && gatesyn elaborate.tcl > elaborate.log 2>&1)
  (cd "$folder/$copy" && gatesyn ref --top "$top" "${lib_flags[@]}" --findings in/findings.txt -o in/ref.v \
    elaborated.sv > ref.log 2>&1)
}

# Copy an input of the new text into the release text, after another input
add_port() {
  local port=$1
  local after=$2
  local line
  line=$(grep -E -m1 "^\s*input\s+logic\s+$port," "$folder/new/rtl/$module.sv" || true)
  if [[ -z "$line" ]] || grep -q "\b$port\b" "$folder/release/rtl/$module.sv"; then
    return 0
  fi
  awk -v line="$line" -v after="$after" '
    { print }
    !done && $0 ~ "^[ ]*input[ ]+logic[ ]+(\\[[^]]*\\][ ]+)?" after ",$" { print line; done = 1 }
  ' "$folder/release/rtl/$module.sv" > "$folder/release/port.sv"
  mv "$folder/release/port.sv" "$folder/release/rtl/$module.sv"
  if [[ $(grep -c "\b$port\b" "$folder/release/rtl/$module.sv") -ne 1 ]]; then
    echo "release_equiv: $check: no place for $port after $after in the release text: FAIL"
    exit 1
  fi
}

# Count the escaped names of a netlist
count_names() {
  { grep -o '\\[^ ]*' "$1" || true; } | sort -u | wc -l
}

passed=0
failed=0
for check in "${checks[@]}"; do
  echo "release_equiv: $check"
  check_start=$SECONDS
  folder=$work/$check
  rm -rf "$folder"
  mkdir -p "$folder/release/in" "$folder/new/in" "$folder/compare/in"

  # List the sources of the check
  # Release 1.1 no longer reads a way or bank macro whose set holds no valid
  # way in it. The main array and the prefetch buffer are therefore compared
  # through wrappers that show the read data of a way only as the lookup takes
  # it, with their macros modelled. The clock gates of the main array are also
  # proved alone, with the macros as boxes and the release text given the new
  # macro enables. The prefetch queue is compared for the result indexes of its
  # own entries, the only ones that release 1.0 defines.
  module=$check
  files=(rtl/stlb_pkg.sv rtl/stlb_cg.sv "rtl/$check.sv")
  wrapper=""
  release_patch=""
  set_libraries $cell_libs
  case $check in
    stlb_pfq)
      top=stlb_pfq_bounded
      wrapper=tests/equiv/stlb_pfq_bounded.sv
      ;;
    stlb_array_gates)
      module=stlb_array
      top=stlb_array_masked
      files=(rtl/stlb_pkg.sv rtl/stlb_cg.sv rtl/stlb_sram_256x128.sv rtl/stlb_array.sv)
      wrapper=tests/equiv/stlb_array_masked.sv
      release_patch=tests/equiv/array_release_reads.patch
      set_libraries $cell_libs $macro_libs
      ;;
    stlb_array)
      top=stlb_array_masked
      files=(rtl/stlb_pkg.sv rtl/stlb_cg.sv rtl/stlb_sram_256x128.sv models/fakeram_256x128.v rtl/stlb_array.sv)
      wrapper=tests/equiv/stlb_array_masked.sv
      ;;
    stlb_missq | stlb_regs)
      top=$check
      ;;
    stlb_pfbuf)
      top=stlb_pfbuf_masked
      files=(rtl/stlb_pkg.sv rtl/stlb_sram_64x256.sv models/fakeram7_64x256.v rtl/stlb_pfbuf.sv)
      wrapper=tests/equiv/stlb_pfbuf_masked.sv
      ;;
    *)
      echo "release_equiv: no check is named $check: FAIL"
      exit 1
      ;;
  esac
  parameter=""
  if grep -q "parameter int PF_QUEUE_DEPTH" "rtl/$module.sv"; then
    parameter="PF_QUEUE_DEPTH=$depth"
  fi

  # Copy the release text and the working text
  for file in "${files[@]}" $wrapper; do
    mkdir -p "$folder/release/$(dirname "$file")" "$folder/new/$(dirname "$file")"
    if [[ "$file" == "$wrapper" ]]; then
      cp "$file" "$folder/release/$file"
    elif ! git show "$release:$file" > "$folder/release/$file"; then
      echo "release_equiv: $check: $file is not in $release: FAIL"
      exit 1
    fi
    cp "$file" "$folder/new/$file"
  done
  files+=($wrapper)
  if [[ -n "$release_patch" ]]; then
    patch -p1 -d "$folder/release" --quiet < "$release_patch"
    echo "release_equiv:   release text patched with $release_patch"
  fi
  if [[ -n "$patch_file" ]]; then
    if ! patch -p1 -d "$folder/new" --quiet < "$patch_file"; then
      echo "release_equiv: $check: $patch_file does not apply to the new text: FAIL"
      exit 1
    fi
    echo "release_equiv:   new text patched with $patch_file"
  fi

  # Give the release text the inputs that release 1.1 added
  # They are left unread there. The proof then holds for either value of
  # scan_en, and the main array's wrapper drives s3_main_hit as the lookup does.
  add_port scan_en rst_n
  add_port s3_main_hit s3_set

  # Write both references
  write_reference release
  write_reference new
  echo "release_equiv:   references written"

  # Synthesize the new text with its registers kept under their names
  cat > "$folder/new/synth.tcl" <<EOF
set_thread_count $threads
$lib_tcl
# Build the modelled macros from registers
set_memory_limit [expr {256 * 128}]
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_rtl -top $top -undefined fixed ${parameter:+-parameter $parameter} ${files[*]}
synthesize -stages stages
write_netlist in/net.v
write_hints hints
EOF
  (cd "$folder/new" && gatesyn synth.tcl > synth.log 2>&1)
  echo "release_equiv:   new text synthesized, $(grep -c "ICGx2_ASAP7_75t_R" "$folder/new/in/net.v" || true) clock gates"

  # Prove the new netlist against the new text
  write_job "$folder/new" "$top"
  new_status=0
  run_job "$folder/new" || new_status=$?

  # Compare the release text with the new netlist
  cp "$folder/release/in/ref.v" "$folder/release/in/ref.v.boxes" "$folder/compare/in/"

  # Give the registers in generate blocks their release names
  # The checker pairs registers by name where it can, and couples the power-up
  # values of unreset ones by that pairing. Under the new names the miss queue's
  # keys and translations stayed unpaired until the budget ran out, and so did
  # the main array's valid and LRU bits beside the modelled macros.
  perl -pe '
    s/\\((?:\w+\.)*)(?:key_store|entry_store)\[(\d+)\]\.(\w+_q)\[/\\$1$3\[$2\]\[/g;
    s/\\((?:\w+\.)*)set_group\[(\d+)\]\.(valid_q|lru_q)\[(\d+)\]/"\\$1$3\[" . (8 * $2 + $4) . "]"/ge;
  ' "$folder/new/in/net.v" > "$folder/compare/in/net.v"
  if [[ $(count_names "$folder/new/in/net.v") -ne $(count_names "$folder/compare/in/net.v") ]]; then
    echo "release_equiv: $check: a release name is already taken in the new netlist: FAIL"
    exit 1
  fi
  cp -r "$folder/new/hints" "$folder/compare/hints"
  write_job "$folder/compare" "$top"
  compare_status=0
  run_job "$folder/compare" || compare_status=$?

  # Only exit 0 proves equivalence, and only exit 1 proves a difference
  took="$((SECONDS - check_start)) s in all"
  if [[ $new_status -ne 0 ]]; then
    echo "release_equiv: $check: the new netlist was not proved against the new text (exit $new_status), $took: FAIL"
    failed=$((failed + 1))
  elif [[ "$expect" == equivalent && $compare_status -eq 0 ]]; then
    echo "release_equiv: $check: proved equal to release 1.0${release_patch:+ with $release_patch}, $took"
    passed=$((passed + 1))
  elif [[ "$expect" == different && $compare_status -eq 1 ]]; then
    echo "release_equiv: $check: proved different from release 1.0${release_patch:+ with $release_patch} as expected, $took"
    passed=$((passed + 1))
  else
    echo "release_equiv: $check: exit $compare_status, expected $expect, $took: FAIL"
    failed=$((failed + 1))
  fi
done

echo "release_equiv: $passed passed, $failed failed"
if (( failed > 0 || passed == 0 )); then
  echo "release_equiv: FAIL"
  exit 1
fi
echo "release_equiv: PASS"
