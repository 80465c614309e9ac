#!/bin/bash
# Elaboration of the top at 12 pixel lanes must be refused, and at 16 accepted
set -u
cd "$(dirname "$0")/.."

# The sources may come from another checkout (first argument), to see the check fail
source_root=${1:-.}
out=build/check_lanes
mkdir -p "$out"

if ! command -v yosys > /dev/null; then
  echo "check-lanes FAIL: yosys not found"
  exit 1
fi

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
paths=""
for file in $files; do
  if [ ! -f "$source_root/$file" ]; then
    echo "check-lanes FAIL: $source_root/$file is missing"
    exit 1
  fi
  paths="$paths $source_root/$file"
done

status=0

# 12 lanes: the read fails on the top's own refusal, not on anything else
yosys -p "read_slang -G PIXEL_LANES=12 --top csirx $paths" > "$out/lanes12.log" 2>&1
result=$?
if [ "$result" -ne 0 ] && grep -q "fatal encountered: csirx: PIXEL_LANES is 12" "$out/lanes12.log"; then
  echo "check-lanes: 12 lanes refused at elaboration"
elif [ "$result" -ne 0 ]; then
  echo "check-lanes FAIL: 12 lanes failed without the refusal, see $out/lanes12.log"
  status=1
else
  echo "check-lanes FAIL: 12 lanes elaborated"
  status=1
fi

# 16 lanes: the read succeeds
if yosys -p "read_slang -G PIXEL_LANES=16 --top csirx $paths" > "$out/lanes16.log" 2>&1; then
  echo "check-lanes: 16 lanes elaborated"
else
  echo "check-lanes FAIL: 16 lanes did not elaborate, see $out/lanes16.log"
  status=1
fi

if [ "$status" -eq 0 ]; then
  echo "check-lanes PASS"
fi
exit "$status"
