#!/bin/bash
# Run as: tests/faults/damaged_views.sh FLOW_DIR WORK
set -u
flow=$(realpath "$1")
work=$2
status=0

damage() {
  local name=$1 view=$2 edit=$3
  local copy=$work/$name
  rm -rf "$copy"
  mkdir -p "$copy/handoff"
  ln -s "$flow/final" "$copy/final"
  ln -s "$flow/place" "$copy/place"
  ln -s "$flow"/handoff/* "$copy/handoff/"
  rm "$copy/handoff/$view"
  sed "$edit" "$flow/handoff/$view" > "$copy/handoff/$view"
  if cmp -s "$flow/handoff/$view" "$copy/handoff/$view"; then
    echo "$name: the edit left $view unchanged"
    status=1
  elif ${PYTHON_EXE:-python3} scripts/check_views.py "$copy" | tail -n 1 | sed "s/^/$name: /"; [ "${PIPESTATUS[0]}" -eq 0 ]; then
    echo "$name: the check passed a damaged $view"
    status=1
  fi
}

# DAMAGED COPIES
damage lef_pin       rana_tnr.lef      '/^  PIN rgb_valid$/,/^  END rgb_valid$/d'
damage lef_size      rana_tnr.lef      's/^  SIZE .*/  SIZE 2352.96 BY 1470.00 ;/'
damage lib_direction rana_tnr_fast.lib '/pin("axi_rvalid")/,/direction/s/direction : output/direction : input/'
damage slice_site    slice_map.csv     '2s/,MX$/,R0/'

exit $status
