#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-$root/build/tb}
cores=${BENCH_JOBS:-8}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
models="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
period_ns=8.51
mkdir -p "$build"
cd "$root"

# build, with the flags of the sign-off bench check
# The probes reach inside the block, which the sign-off bench may not do, so only this build has them.
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -j "$cores" \
  --top-module krems_fpf_tb -Mdir "$build/obj" -o bench \
  rtl/*.sv tb/krems_fpf_tb.sv tb/krems_fpf_probes.sv $models > "$build/build.log" 2>&1 \
  || { grep -m 20 "%Error" "$build/build.log" || tail -20 "$build/build.log"; exit 1; }

# runs of the sign-off bench, and a memory fault that only the probes can plant
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
runs+=("+test=mbist +memory_fault=6")

# every run side by side, BENCH_JOBS at a time if set
limit=${BENCH_JOBS:-${#runs[@]}}
for entry in "${runs[@]}"; do
  name=$(echo "$entry" | tr -d '+' | tr ' ' ',')
  while [ "$(jobs -rp | wc -l)" -ge "$limit" ]; do wait -n || true; done
  # shellcheck disable=SC2086
  "$build/obj/bench" +verilator+seed+1 $entry +period_ns=$period_ns > "$build/run.$name.log" 2>&1 &
done
wait

passed=0
failed=0
total=0
for entry in "${runs[@]}"; do
  name=$(echo "$entry" | tr -d '+' | tr ' ' ',')
  log=$build/run.$name.log
  verdict=$(grep -v -e '^- ' -e '^SIGNOFF' -e '^FIGURE' -e '^\s*$' "$log" | tail -n 1)
  cpu=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log")
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" -e "%Fatal" "$log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    grep -m 3 "ERROR" "$log" || true
  fi
  total=$(python3 -c "print(round($total + ${cpu:-0}, 3))")
  printf "%-26s %-44s cpu %s s\n" "$name" "$verdict" "${cpu:-?}"
  grep "^FIGURE" "$log" || true
done
echo "total cpu $total s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
