#!/bin/bash
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

if [ $# -ne 2 ]; then
  echo "usage: tests/scan/run_broken.sh NETLIST CHAINS"
  echo "BROKEN FAIL: wrong arguments"
  exit 1
fi
work="$root/build/scan"
mkdir -p "$work"
if ! python3 "$here/break_chain.py" "$1" "$2" "$work/broken.v" "$work/broken_chains.txt"; then
  echo "BROKEN FAIL: no broken inputs written"
  exit 1
fi

# A run passes here only if the shift simulation fails on exactly the chains that were broken.
expect() {
  local log=$1
  local bad=$2
  local chain
  if ! grep -q "^SCAN FAIL" "$log"; then
    echo "BROKEN FAIL: the shift simulation did not fail ($log)"
    return 1
  fi
  for chain in 0 1 2 3 4 5 6 7; do
    if ! grep -q "^SCAN chain $chain: " "$log"; then
      echo "BROKEN FAIL: chain $chain was not reported ($log)"
      return 1
    fi
    if grep -q "^SCAN chain $chain: .* 0 mismatches" "$log"; then
      mismatched=0
    else
      mismatched=1
    fi
    if [ "$mismatched" -ne "$(echo " $bad " | grep -c " $chain ")" ]; then
      echo "BROKEN FAIL: chain $chain judged wrongly ($log)"
      return 1
    fi
  done
  echo "BROKEN PASS: the simulation fails on the broken chains ($bad) only"
}

status=0
"$here/run.sh" "$work/broken.v" "$2" "$work/broken_netlist" > "$work/broken_netlist.log" 2>&1
grep "^SCAN" "$work/broken_netlist.log"
expect "$work/broken_netlist.log" "3" || status=1
"$here/run.sh" "$1" "$work/broken_chains.txt" "$work/run" > "$work/broken_chains.log" 2>&1
grep "^SCAN" "$work/broken_chains.log"
expect "$work/broken_chains.log" "5 6" || status=1
exit $status
