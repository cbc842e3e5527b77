#!/usr/bin/env bash
# Four-state reset check in Icarus on a gate-level netlist: every control
# output must be 0 or 1 after the resets are released. Icarus cannot read the
# RTL's packed structures, so the netlist is required. SELFTEST=1 removes the
# reset of the ingress buffer count in a copy of the netlist first and expects
# the check to fail.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/fourstate
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
models=("$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v")
netlist=${1:?usage: run.sh netlist.v}
[ -f "$netlist" ] || { echo "FOURSTATE ERROR: no netlist $netlist"; exit 2; }
mkdir -p "$build"
name=netlist

if [ "${SELFTEST:-0}" = 1 ]; then
  name=selftest
  perl -0pe 's/(u_ingress\.count\[\d\]\S*\s*\(.*?\.RESET_B\()[^)]*\)/${1}1\x27b1)/sg' "$netlist" > "$build/selftest.v"
  changed=$(diff "$netlist" "$build/selftest.v" | grep -c "^>" || true)
  if [ "$changed" != 2 ]; then
    echo "FOURSTATE ERROR: the self-test changed $changed lines instead of the two count resets"
    exit 2
  fi
  netlist=$build/selftest.v
fi

iverilog -g2012 -o "$build/$name.vvp" -s fourstate_tb "$root/tests/fourstate/fourstate_tb.v" \
  "$netlist" "${models[@]}" > "$build/$name.build.log" 2>&1 \
  || { grep -v "sorry: ifnone" "$build/$name.build.log" | tail -20; echo "FOURSTATE ERROR: build failed"; exit 2; }
timeout 600 vvp -n "$build/$name.vvp" > "$build/$name.log" 2>&1 || true
grep -v "\$finish called" "$build/$name.log"

if [ "${SELFTEST:-0}" = 1 ]; then
  if grep -q "^FOURSTATE FAIL" "$build/$name.log"; then
    echo "self-test: the check failed on the damaged netlist, as it must"
    exit 0
  fi
  echo "self-test: the check did not fail on the damaged netlist"
  exit 1
fi
grep -q "^FOURSTATE PASS" "$build/$name.log"
