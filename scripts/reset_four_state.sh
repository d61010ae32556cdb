#!/bin/bash
set -u

ROOT=$(cd "$(dirname "$0")/.." && pwd)
OUT=${1:-$ROOT/build/reset_four_state}
RTL_DIR=${2:-$ROOT/rtl}
KIT=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
TIME_LIMIT=300
start=$SECONDS

fail() {
  echo "reset_four_state: FAIL, $*"
  exit 1
}

# TOOLS AND SOURCES
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

lists=$(python3 - "$ROOT/design.json" "$RTL_DIR" <<'EOF'
import json, os, sys
design = json.load(open(sys.argv[1]))
rtl = [os.path.join(sys.argv[2], path[4:] if path.startswith("rtl/") else path) for path in design["files"]]
print(" ".join(rtl))
print(" ".join(design["macros"]))
EOF
) || fail "cannot read the file list from $ROOT/design.json"
rtl_files=$(echo "$lists" | sed -n 1p)
macros=$(echo "$lists" | sed -n 2p)
[ -n "$rtl_files" ] && [ -n "$macros" ] || fail "empty file or macro list in $ROOT/design.json"

models=""
for macro in $macros; do
  models="$models $KIT/sg13g2_sram/verilog/$macro.v"
done
models="$models $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
models="$models $KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v $KIT/sg13g2_stdcell/verilog/sg13g2_udp.v"

bench=$ROOT/tb/reset_four_state_tb.sv
for file in $bench $rtl_files $models; do
  [ -f "$file" ] || fail "missing $file"
done

# COMPILE
mkdir -p "$OUT" || fail "cannot create $OUT"
rm -f "$OUT/reset_four_state.vvp" "$OUT/sim.log"

# The bench goes first so that its timescale also covers the RTL.
if ! iverilog -g2012 -DFUNCTIONAL -s reset_four_state_tb -o "$OUT/reset_four_state.vvp" \
     $bench $rtl_files $models > "$OUT/compile.log" 2>&1; then
  grep -i -m 20 "error" "$OUT/compile.log"
  fail "compile error, see $OUT/compile.log"
fi

# SIMULATE
(cd "$OUT" && timeout "$TIME_LIMIT" vvp -n reset_four_state.vvp > sim.log 2>&1)
status=$?
[ "$status" -eq 124 ] && fail "simulation took longer than $TIME_LIMIT s, see $OUT/sim.log"
[ "$status" -ne 0 ] && fail "vvp exited with $status, see $OUT/sim.log"

# RESULTS
log=$OUT/sim.log
grep -E "^(first reset|core reset alone|AXI reset alone|checks start|control outputs checked|UNKNOWN CONTROL)" "$log"
grep -E "^(wb_data|rgb_data|axi_rdata) unknown" "$log"

# Design assertions are expected before the first release, while every flop is still X.
early=$(awk '/^checks start at/ {exit} /^ERROR: /' "$log" | wc -l)
late=$(awk '/^checks start at/ {armed = 1; next} armed && /^ERROR: /' "$log" | wc -l)
echo "design assertion messages before the checks start: $early, after: $late"

if grep -q "^RESET FOUR STATE FAIL" "$log"; then
  grep -m 20 "^ERROR at" "$log"
  unknown=$(awk '/^UNKNOWN CONTROL/ {printf " %s", $3}' "$log")
  [ -n "$unknown" ] && fail "unknown control outputs:$unknown"
  fail "see $log"
fi
grep -q "^RESET FOUR STATE PASS$" "$log" || fail "simulation did not reach its end line, see $log"
if [ "$late" -gt 0 ]; then
  awk '/^checks start at/ {armed = 1; next} armed && /^ERROR: / {print; getline; print}' "$log" | head -n 10
  fail "design assertions fired after the checks started"
fi

echo "reset_four_state: PASS in $((SECONDS - start)) s"
