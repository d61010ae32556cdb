#!/bin/bash
set -u

NETLIST=${1:-build/flow/final/rana_tnr.v}
OUT=${2:-build/scan_shift}
SCRIPTS=$(cd "$(dirname "$0")" && pwd)
ROOT=$(dirname "$SCRIPTS")
KIT=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
UDP=$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v
MARGIN=64

fail() {
  echo "$1"
  echo "SCAN SHIFT FAIL"
  exit 1
}

for tool in python3 iverilog vvp; do
  command -v $tool > /dev/null || fail "missing tool $tool"
done
for file in "$NETLIST" "$UDP" "$ROOT/tb/scan_shift_tb.sv"; do
  [ -f "$file" ] || fail "missing file $file"
done
mkdir -p "$OUT"
rm -f "$OUT"/{chains.tsv,order.txt,flops.txt,cells.v,sram_stub.v,compile.log,sim,sim.log}

# TRACE
python3 "$SCRIPTS/scan_shift.py" trace "$NETLIST" "$OUT"
[ $? -le 1 ] && [ -f "$OUT/chains.tsv" ] || fail "trace of $NETLIST failed"

lengths=""
inverted=""
longest=0
while IFS=$'\t' read -r chain clock length parity problem; do
  lengths=$(printf "%04x" "$length")$lengths
  inverted=$parity$inverted
  [ "$length" -gt "$longest" ] && longest=$length
done < "$OUT/chains.tsv"
[ ${#lengths} -eq 32 ] || fail "trace of $NETLIST gave no length for some chains"
# The pattern runs twice the longest chain, so the whole first load comes out and is compared.
cycles=$((2 * longest + MARGIN))

# SIMULATION
start=$(date +%s)
if ! iverilog -g2012 -o "$OUT/sim" -s scan_shift_tb \
     -Pscan_shift_tb.LENGTHS=128\'h$lengths -Pscan_shift_tb.INVERTED=8\'b$inverted \
     -Pscan_shift_tb.CYCLES=$cycles \
     "$ROOT/tb/scan_shift_tb.sv" "$NETLIST" "$OUT/cells.v" "$UDP" "$OUT/sram_stub.v" \
     > "$OUT/compile.log" 2>&1; then
  tail -5 "$OUT/compile.log"
  fail "compile failed, see $OUT/compile.log"
fi
timeout 1200 vvp -n "$OUT/sim" > "$OUT/sim.log" 2>&1
simulation=$?
echo "SIM $cycles shift cycles in $(( $(date +%s) - start )) s, exit code $simulation"

# RESULT
python3 "$SCRIPTS/scan_shift.py" report "$OUT" "$OUT/sim.log" "$cycles"
report=$?
[ $simulation -eq 0 ] && [ $report -eq 0 ]
