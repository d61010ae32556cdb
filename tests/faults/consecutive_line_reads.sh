#!/bin/bash
# Run as: tests/faults/consecutive_line_reads.sh WORK, from the project root after make speed_copy
set -u
work=$1
source_dir=build/speed/id_register/src
copy=$work/src
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

if [ ! -f $source_dir/design.json ]; then
  echo "no speed copy in $source_dir: run make speed_copy first"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"
cp -r $source_dir "$copy"

# BAD COPY
# The macro is enabled in both cycles of a read request, so a second read
# starts before the first one's capture.
sed -i 's/^  assign read_start        = rd_en && !read_hold;$/  assign read_start        = rd_en;/' "$copy/rtl/rana_sram_512x64.sv"
if cmp -s $source_dir/rtl/rana_sram_512x64.sv "$copy/rtl/rana_sram_512x64.sv"; then
  echo "the edit left rana_sram_512x64.sv unchanged"
  exit 1
fi

# BENCH
models="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
models="$models $(ls $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_{512x64,256x48,64x64,256x32}_c2_bm_bist.v)"
models="$models $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$copy/design.json" | sed "s#$source_dir#$copy#g")
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL -j 4 \
     --top-module rana_tnr_tb -Mdir "$work/obj" -o bench $rtl "$copy/tb/rana_tnr_tb.sv" $models > "$work/build.log" 2>&1; then
  echo "bench build failed, see $work/build.log"
  exit 1
fi
"$work/obj/bench" +test=workload +period_ns=7.5 > "$work/workload.log" 2>&1
result=$?

if [ $result -ne 0 ] && grep -q "line store read before the capture of the previous read" "$work/workload.log" \
   && ! grep -q '^BENCH PASS$' "$work/workload.log"; then
  grep -m1 "Assertion failed" "$work/workload.log"
  echo "PASS the line-read assertion stops the bench on a copy that reads in consecutive cycles"
  exit 0
fi
echo "FAIL the bench did not stop on the line-read assertion (exit $result, log $work/workload.log)"
exit 1
