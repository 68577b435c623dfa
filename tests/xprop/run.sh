#!/bin/sh
set -u
here=$(cd "$(dirname "$0")" && pwd)

# checkout under test, this one unless given
root=$(cd "${1:-$here/../..}" && pwd)
work="$root/build/xprop"
mkdir -p "$work"

for tool in iverilog vvp python3; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "XPROP FAIL: $tool not found"
    exit 1
  fi
done

files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json") || exit 1

cd "$root"
if ! iverilog -g2012 -o "$work/xprop.vvp" -s kellswater_gre_xprop $files tb/models/*.sv "$here/xprop_tb.sv" > "$work/build.log" 2>&1; then
  # icarus notes every constant select in an always_comb, which says nothing here
  grep -v "sorry: constant selects" "$work/build.log"
  echo "XPROP FAIL: the simulation does not build"
  exit 1
fi

timeout 300 vvp -n "$work/xprop.vvp" > "$work/run.log" 2>&1
status=$?
grep "XPROP" "$work/run.log"
if [ "$status" -ne 0 ] || [ "$(grep -v '^VCD\|finish called' "$work/run.log" | tail -n 1)" != "XPROP PASS" ]; then
  echo "XPROP FAIL: see $work/run.log (exit $status)"
  exit 1
fi
