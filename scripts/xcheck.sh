#!/bin/bash
# Four-state simulation of the RTL in Icarus: control outputs must be known after reset
set -u
cd "$(dirname "$0")/.."

out=build/tb/xcheck
mkdir -p "$out"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

if ! iverilog -g2012 -s csirx_xcheck_tb -o "$out/xcheck.vvp" $files tb/csirx_xcheck_tb.sv > "$out/build.log" 2>&1; then
  echo "xcheck FAIL: the RTL does not build in Icarus, see $out/build.log"
  exit 1
fi

vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1
verdict=$(grep -m1 "^XCHECK " "$out/run.log")
if [[ "$verdict" == "XCHECK PASS"* ]]; then
  echo "xcheck PASS: ${verdict#XCHECK PASS: }"
  exit 0
fi
verdict=${verdict#XCHECK FAIL: }
echo "xcheck FAIL: ${verdict:-no verdict}, see $out/run.log"
exit 1
