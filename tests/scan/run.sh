#!/bin/bash
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: tests/scan/run.sh NETLIST CHAINS [WORK]"
  echo "SCAN FAIL: wrong arguments"
  exit 1
fi
netlist=$(realpath -m "$1")
chains=$(realpath -m "$2")
work=$(realpath -m "${3:-$root/build/scan/run}")
threads=4
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

for tool in verilator yosys python3 timeout sha256sum; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "SCAN FAIL: $tool not found"
    exit 1
  fi
done
for file in "$netlist" "$chains"; do
  if [ ! -s "$file" ]; then
    echo "SCAN FAIL: $file is missing or empty"
    exit 1
  fi
done
mkdir -p "$work"

# chain list against the netlist
if ! python3 "$here/prepare.py" "$chains" "$netlist" "$work" > "$work/chains.log"; then
  cat "$work/chains.log"
  exit 1
fi
cat "$work/chains.log"

# The kit's own cell models are UDPs, which Verilator does not read, so the models are written from
# the typical Liberty. It leaves the clock gate out, whose model is the testbench's own.
libs=""
for flavor in LVT RVT SLVT; do
  for group in AO INVBUF OA SEQ SIMPLE; do
    lib=$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${flavor}_TT_nldm_*.lib* 2>/dev/null | head -n 1)
    if [ -z "$lib" ]; then
      echo "SCAN FAIL: no typical Liberty for $group $flavor under $platform"
      exit 1
    fi
    libs="$libs read_liberty -ignore_miss_func $lib;"
  done
done
stamp=$(cat "$netlist" "$here/scan_tb.sv" "$root"/tb/models/*.sv | sha256sum | cut -d' ' -f1)
if [ -x "$work/obj/Vscan_tb" ] && [ "$(cat "$work/stamp" 2>/dev/null)" = "$stamp" ]; then
  echo "model of this netlist already built"
else
  rm -rf "$work/obj" "$work/stamp"
  if ! yosys -q -l "$work/yosys.log" -p "$libs write_verilog -noattr $work/liberty_cells.v" > /dev/null 2>&1; then
    echo "SCAN FAIL: cell models not written, see $work/yosys.log"
    exit 1
  fi
  awk 'NR == FNR { used[$1] = 1; next }
       /^module / { name = $2; sub(/\(.*/, "", name); keep = (name in used) }
       keep { print }
       /^endmodule/ { keep = 0 }' "$work/cells.txt" "$work/liberty_cells.v" > "$work/cells.v"
  # the ECO stage may swap a clock gate to another flavor, which behaves as the LVT one
  missing=""
  for master in $(cat "$work/cells.txt"); do
    case "$master" in
      ICGx1_ASAP7_75t_R|ICGx1_ASAP7_75t_SL)
        sed "s/\bICGx1_ASAP7_75t_L\b/$master/" "$root/tb/models/ICGx1_ASAP7_75t_L.sv" >> "$work/cells.v"
        ;;
    esac
    if ! grep -q "^module $master\b" "$work/cells.v" && [ ! -f "$root/tb/models/$master.sv" ]; then
      missing="$missing $master"
    fi
  done
  if [ -n "$missing" ]; then
    echo "SCAN FAIL: no model for$missing"
    exit 1
  fi

  start=$(date +%s)
  if ! timeout 3600 verilator --binary --timing -j "$threads" --top-module scan_tb -Wno-fatal -Wno-lint -Wno-style \
      -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -CFLAGS -O1 -Mdir "$work/obj" \
      "$work/cells.v" "$root"/tb/models/*.sv "$netlist" "$here/scan_tb.sv" > "$work/build.log" 2>&1; then
    tail -n 20 "$work/build.log"
    echo "SCAN FAIL: the simulation does not build, see $work/build.log"
    exit 1
  fi
  echo "$stamp" > "$work/stamp"
  echo "model built in $(( $(date +%s) - start )) s"
fi

# shift
start=$(date +%s)
timeout 1800 "$work/obj/Vscan_tb" $(cat "$work/plusargs") > "$work/run.log" 2>&1
status=$?
grep "^SCAN" "$work/run.log"
echo "shift simulated in $(( $(date +%s) - start )) s"
if [ "$status" -ne 0 ] || [ "$(grep '^SCAN' "$work/run.log" | tail -n 1 | cut -d: -f1)" != "SCAN PASS" ]; then
  echo "SCAN FAIL: see $work/run.log (exit $status)"
  exit 1
fi
