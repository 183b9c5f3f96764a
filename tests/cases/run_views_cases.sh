#!/usr/bin/env bash
# Bad copies of a level's views that the views check must refuse

set -u
views=${1:?usage: run_views_cases.sh VIEWS_DIR WORK_DIR}
work=${2:?usage: run_views_cases.sh VIEWS_DIR WORK_DIR}
level=$(basename "$views")
cases=tests/cases
passed=0
failed=0
rm -rf "$work"
mkdir -p "$work"
test -f "$views/MANIFEST.tsv" || { echo "views cases: no views in $views, run make views first"; exit 1; }

# Link every view into the case's folder, and replace one file by a copy changed by a sed script
views_case() {
  local name=$1 file=$2 pattern=$3
  local folder=$work/$name/$level
  mkdir -p "$folder"
  for view in "$views"/*; do
    ln -s "$(realpath "$view")" "$folder/$(basename "$view")"
  done
  rm "$folder/$file"
  sed -f "$cases/views_$name.sed" "$views/$file" > "$folder/$file"
  if cmp -s "$views/$file" "$folder/$file"; then
    echo "case $name: FAIL (the sed script changed nothing in $file)"
    failed=$((failed + 1))
    return
  fi
  echo "case $name: checking"
  local log=$work/$name/check.log
  if CHECK_LEVEL=$level CHECK_VIEWS=$folder openroad -threads 4 -no_init -exit scripts/check_views.tcl > "$log" 2>&1; then
    echo "case $name: FAIL (the check passed)"
    failed=$((failed + 1))
  elif grep -q -- "$pattern" "$log"; then
    echo "case $name: ok, stopped with: $(grep -m1 -- "$pattern" "$log")"
    passed=$((passed + 1))
  else
    echo "case $name: FAIL (stopped without '$pattern', see $log)"
    failed=$((failed + 1))
  fi
}

views_case lef_pin_renamed $level.lef "LEF pins: MISS"
views_case liberty_direction ${level}_ss.lib "ss Liberty pins: MISS"
views_case spef_net_dropped ${level}_tt.spef "tt parasitics: MISS"
views_case sdc_changed $level.func.sdc "manifest: MISS"

echo "views cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
