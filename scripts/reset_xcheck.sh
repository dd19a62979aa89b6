#!/usr/bin/env bash
set -uo pipefail

out=$1   # build folder, followed by the RTL files
shift
mkdir -p "$out"

# BUILD
# Icarus warns about constant part-selects in always_comb; those lines are kept out of the log's tail.
if ! command -v iverilog >/dev/null || ! command -v vvp >/dev/null; then
  echo "RESET XCHECK FAIL: Icarus Verilog is not installed"
  exit 1
fi
if ! iverilog -g2012 -gno-assertions -s trc_reset_xcheck_tb -o "$out/reset_xcheck.vvp" \
    "$@" macros/*.v tests/cases/reset_xcheck_tb.sv > "$out/compile.log" 2>&1; then
  grep -v 'sorry: constant selects' "$out/compile.log" | tail -n 20
  echo "RESET XCHECK FAIL: the testbench does not compile, see $out/compile.log"
  exit 1
fi

# RUNS
# Each order starts from an unknown state of its own.
failed=0
for order in together mc_first cfg_first; do
  log="$out/$order.log"
  timeout 300 vvp -n "$out/reset_xcheck.vvp" +order="$order" > "$log" 2>&1
  verdict=$(grep -E '^RESET XCHECK (PASS|FAIL)' "$log" | tail -n 1)
  if grep -qE 'VVP ERROR|error:' "$log"; then
    grep -E 'VVP ERROR|error:' "$log" | head -n 3
    verdict="RESET XCHECK FAIL ($order): simulator error, see $log"
  fi
  grep -E '^(UNKNOWN|NO ACKNOWLEDGE|WRITE|READ|ID read|No )' "$log" | head -n 5
  echo "${verdict:-RESET XCHECK FAIL ($order): no verdict, see $log}"
  case "$verdict" in
    "RESET XCHECK PASS"*) ;;
    *) failed=1 ;;
  esac
done

if [ "$failed" -ne 0 ]; then
  echo "RESET XCHECK FAIL"
  exit 1
fi
echo "RESET XCHECK PASS"
