#!/usr/bin/env bash
# Four-state reset simulation

set -uo pipefail
ROOT="$(cd "$(dirname "$0")/.." && pwd)"
SOURCE="$(cd "${1:-$ROOT}" && pwd)"
BUILD="${BUILD:-$ROOT/build/reset_xcheck}"
FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
CELLS="$FLOW_HOME/platforms/asap7/verilog/stdcell"

# Take the RTL in design.json's order from the source tree
if ! FILES=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$SOURCE/design.json"); then
  echo "Reset X check: FAIL, cannot read $SOURCE/design.json"
  exit 1
fi
SOURCES=()
for file in $FILES; do
  SOURCES+=("$SOURCE/$file")
done

# Compile with the kit's models of the cells that the RTL instantiates
mkdir -p "$BUILD"
echo "Reset X check: compiling the RTL of $SOURCE with Icarus"
if ! iverilog -g2012 -o "$BUILD/reset_xcheck.vvp" -s reset_xcheck_tb \
     "${SOURCES[@]}" "$ROOT/tb/fakeram_256x64.sv" "$ROOT/tests/reset_xcheck_tb.sv" \
     "$CELLS"/asap7sc7p5t_*.v > "$BUILD/compile.log" 2>&1; then
  grep -v "sorry:" "$BUILD/compile.log" | head -20
  echo "Reset X check: FAIL, iverilog stopped, see $BUILD/compile.log"
  exit 1
fi

# Simulate
echo "Reset X check: simulating"
timeout 900 vvp -n "$BUILD/reset_xcheck.vvp" 2>&1 | tee "$BUILD/simulation.log"
if [ "$(grep -c '^RESET XCHECK PASS$' "$BUILD/simulation.log")" -ne 1 ] || grep -q "FAIL" "$BUILD/simulation.log"; then
  echo "Reset X check: FAIL"
  exit 1
fi
echo "Reset X check: PASS"
