#!/usr/bin/env bash
set -uo pipefail

netlist=$1       # flat netlist of a placed or final database
out=$2           # build folder of this netlist
cells=$3         # cell models read from the Liberty
clocks=$4        # clock port of each chain, comma separated
expected=${5:-}  # chain table to hold the netlist to, in place of its own trace
python=${PYTHON_EXE:-python3}
threads=${CHECKS_THREADS:-4}
mkdir -p "$out"

for tool in "$python" verilator; do
  if ! command -v "$tool" >/dev/null; then
    echo "SCAN SHIFT FAIL: $tool is not installed"
    exit 1
  fi
done
for file in "$netlist" "$cells"; do
  if [ ! -s "$file" ]; then
    echo "SCAN SHIFT FAIL: $file is missing"
    exit 1
  fi
done

# TRACE
# The chains are followed from each scan_in port through the scan inputs, buffers and inverters to scan_out.
"$python" scripts/scan_chains.py "$netlist" --chains "$out/chains.txt" --flops "$out/flops.txt" \
  --clocks "$clocks" --models "$cells" macros/*.v --extra-models "$out/extra_cells.v" | tee "$out/trace.log"
traced=${PIPESTATUS[0]}
table=${expected:-$out/chains.txt}
if [ "$traced" -ne 0 ] && [ -z "$expected" ]; then
  echo "SCAN SHIFT FAIL: the chains could not be traced"
  exit 1
fi
if grep -q 'no simulation model' "$out/trace.log"; then
  echo "SCAN SHIFT FAIL: cells without a model"
  exit 1
fi

# BUILD
# The simulator is built again only when the netlist, the models or the testbench are newer than it.
binary="$out/obj/Vscan_shift"
sources=("$cells" "$out/extra_cells.v" macros/*.v "$netlist" tests/cases/scan_shift_tb.sv)
rebuild=0
[ -x "$binary" ] || rebuild=1
for source in "${sources[@]}"; do
  [ "$source" -nt "$binary" ] && rebuild=1
done
if [ "$rebuild" -ne 0 ]; then
  rm -rf "$out/obj"
  if ! timeout 900 verilator --binary --timing -j "$threads" --top-module trc_scan_shift_tb \
      --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
      --Mdir "$out/obj" -o Vscan_shift "${sources[@]}" > "$out/build.log" 2>&1; then
    grep '%Error' "$out/build.log" | head -n 5
    echo "SCAN SHIFT FAIL: the simulation does not build, see $out/build.log"
    exit 1
  fi
fi

# SHIFT
# Flops start from random values, so only the shifted pattern can make the comparison pass.
plusargs=$(awk '{printf "+length%d=%d +inverting%d=%d ", $1, $2, $1, $3}' "$table")
log="$out/shift_$(basename "$table" .txt).log"
timeout 300 "$binary" $plusargs +verilator+rand+reset+2 +verilator+seed+11 > "$log" 2>&1
grep -E '^chain ' "$log"
verdict=$(grep -E '^SCAN SHIFT (PASS|FAIL)' "$log" | tail -n 1)
echo "${verdict:-SCAN SHIFT FAIL: no verdict, see $log}"

if [ "$traced" -ne 0 ] || [ "${verdict%%:*}" != "SCAN SHIFT PASS" ]; then
  echo "SCAN SHIFT FAIL"
  exit 1
fi
echo "SCAN SHIFT PASS"
