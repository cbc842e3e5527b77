#!/usr/bin/env bash
# Runs test=shift with the capture-mode pin check, clean and with one s_axi
# input moved 1, 2 and 3 clk cycles before the capture edge. The check must
# pass clean and at 3 cycles, and must report the move at 1 and 2 cycles.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/capture
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
models=("$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v")
period_ns=$(python3 -c 'import json; print(json.load(open("'"$root"'/design.json"))["clocks"][0]["period_ns"])')
mkdir -p "$build"
cd "$root"

# build, with the flags of the sign-off bench check
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -j 3 \
  --top-module krems_fpf_tb -Mdir "$build/obj" -o bench \
  rtl/*.sv tb/krems_fpf_tb.sv "${models[@]}" > "$build/build.log" 2>&1 \
  || { grep -m 20 "%Error" "$build/build.log" || tail -20 "$build/build.log"; echo "CAPTURE ERROR: build failed"; exit 2; }

failed=0

for lead in none 1 2 3; do
  glitch=()
  [ "$lead" = none ] || glitch=("+capture_glitch=$lead")
  log=$build/shift.$lead.log
  timeout 300 "$build/obj/bench" +verilator+seed+1 +test=shift "${glitch[@]}" +period_ns="$period_ns" > "$log" 2>&1 || true
  verdict=$(grep -v -e '^- ' -e '^SIGNOFF' -e '^FIGURE' -e '^\s*$' "$log" | tail -n 1)
  reported=$(grep -c "ERROR.*capture check: an s_axi input changed less" "$log" || true)
  others=$(grep "ERROR" "$log" | grep -vc "capture check: an s_axi input changed less" || true)

  # a move inside the two cycles must be reported, and nothing else may go wrong
  if [ "$lead" = 1 ] || [ "$lead" = 2 ]; then
    expected=fail
    [ "$reported" -gt 0 ] && [ "$others" = 0 ] && [[ "$verdict" == "BENCH FAIL"* ]] && result=ok || result=wrong
  else
    expected=pass
    [ "$verdict" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" -e "%Fatal" "$log" && result=ok || result=wrong
  fi
  printf "glitch %-4s expected %-4s %-5s %s\n" "$lead" "$expected" "$result" "${verdict:-no verdict}"
  grep -m 2 "capture check" "$log" || true
  [ "$result" = ok ] || failed=$((failed + 1))
done

if [ "$failed" = 0 ]; then
  echo "CAPTURE PASS"
else
  echo "CAPTURE FAIL: $failed of 4 runs wrong"
  exit 1
fi
