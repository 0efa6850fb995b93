#!/bin/bash
# Metal ECO draws on release 1.1 bases

# Usage: scripts/eco_draws.sh FOLDER PREFIX DRAW...
# A draw is TILE:NAME with TILE one of 800, 1ghz and compact, and NAME r32 (the
# released 800 MHz base), s1 (the tile's default placement) or sN (placer seed N).
set -euo pipefail
folder=$1
prefix=$2
shift 2
mkdir -p "$folder"

# Time a layout at sign-off unless done
time_layout() {
  local out=build/signoff/$1
  shift
  local def
  def=$(echo "$@" | sed -n 's/.*-D release=\([^ ]*\).*/\1/p')
  [ -z "$def" ] && def=$(echo "$@" | sed -n 's/.*-D layout=\([^ ]*\).*/\1/p')
  def=$def/final/stlb.def
  if [ -f "$out/report.json" ] && python3 -c "import json, sys; sys.exit(json.load(open('$out/report.json'))['inputs'].get('$def') != '$(sha256sum "$def" | cut -d' ' -f1)')"; then
    echo "eco_draws: $out already timed on this DEF"
    return
  fi
  rm -rf "$out"
  echo "eco_draws: timing $out"
  signoff run "$@" --only slack --out "$out" > "$folder/$(basename "$out").log" 2>&1 || true
  test -f "$out/report.json" || { echo "eco_draws: no report in $out"; exit 1; }
}

for draw in "$@"; do
  tile=${draw%%:*}
  name=${draw#*:}
  seed=${name#s}
  [ "$name" = s1 ] && seed=

  # Build the base
  case $tile in
    800)
      if [ "$name" = r32 ]; then
        base=build/stlb
        make --no-print-directory layout > "$folder/b800_$name.log"
      else
        base=$folder/b800_$name
        make --no-print-directory layout BUILD=$base PLACE_SEED=$seed THREADS=8 > "$folder/b800_$name.log"
      fi
      eco_target=metal-eco
      tile_vars=(BUILD=$base)
      base_config=signoff/stlb_base.toml
      eco_config=signoff/stlb_eco_draw.toml
      label=b800_$name;;
    1ghz)
      base=$folder/g1_$name
      tile_vars=(GRADE_BUILD=$base GRADE_DESIGN=design.json)
      make --no-print-directory grade-layout "${tile_vars[@]}" PLACE_SEED=$seed THREADS=8 > "$folder/g1_$name.log"
      eco_target=grade-metal-eco
      base_config=signoff/stlb_1ghz.toml
      eco_config=signoff/stlb_1ghz_eco.toml
      label=g1_$name;;
    compact)
      base=$folder/c_$name
      tile_vars=(COMPACT_BUILD=$base compact_DESIGN=design.json)
      make --no-print-directory compact-layout "${tile_vars[@]}" PLACE_SEED=$seed THREADS=8 > "$folder/c_$name.log"
      eco_target=compact-metal-eco
      base_config=signoff/stlb_compact.toml
      eco_config=signoff/stlb_compact_eco.toml
      label=c_$name;;
    *)
      echo "eco_draws: unknown tile $tile"
      exit 1;;
  esac
  echo "eco_draws: base $base"

  # Record the base checksum
  if [ "$name" = r32 ]; then
    sha_file=eco/base.sha256
  else
    sha_file=$folder/$label.sha256
    sha256sum $base/final/stlb.def | awk '{print $1 "  stlb.def"}' > "$sha_file"
  fi

  # Make the ECO with both choices
  for choice in distance slack; do
    eco=$folder/${label}_$choice
    echo "eco_draws: $choice choice into $eco"
    make --no-print-directory $eco_target "${tile_vars[@]}" ECO_BUILD=$eco ECO_BASE_SHA=$sha_file ECO_CHOICE=$choice \
      > "$folder/${label}_$choice.log" 2>&1 || { tail -20 "$folder/${label}_$choice.log"; exit 1; }
  done

  # Time the base and both ECO layouts
  time_layout ${prefix}_$label $base_config -D layout=$base
  for choice in distance slack; do
    time_layout ${prefix}_${label}_$choice $eco_config -D layout=$base -D release=$folder/${label}_$choice
  done
done
echo "eco_draws: done"
