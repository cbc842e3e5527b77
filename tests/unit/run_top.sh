#!/usr/bin/env bash
# usage: [LANES=n] [SIM_ARGS="..."] tests/unit/run_top.sh [case ...]   (default: every case with an out.hex)
# Bench options: +ready=N (out_ready high in N of 16 cycles), +seed=N, +commit_at=N, +reset_at=N, +mbist
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit_top
kit=/opt/pdk/ihp-sg13g2/libs.ref
lanes=${LANES:-4}
mkdir -p "$build"

cells="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
sram="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"

verilator --binary --timing -j 0 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN ${VERILATOR_ARGS:-} \
  +define+FUNCTIONAL -GLANES="$lanes" -Mdir "$build/obj_$lanes" -o sim --top-module top_smoke_tb \
  "$root/tests/unit/top_smoke_tb.sv" "$root"/rtl/*.sv ${EXTRA_SOURCES:-} $cells $sram \
  > "$build/build_$lanes.log" 2>&1 || { tail -40 "$build/build_$lanes.log"; exit 1; }

if [ $# -eq 0 ]; then
  set -- $(cd "$root/tests/cases" && for name in *; do [ -f "$name/out.hex" ] && echo "$name"; done)
fi

status=0
for name in "$@"; do
  (cd "$root" && "$build/obj_$lanes/sim" +case="tests/cases/$name" ${SIM_ARGS:-}) > "$build/${name}_$lanes.log" 2>&1 || true
  grep -v "^- " "$build/${name}_$lanes.log" | grep -v "^case " | sed "s|^|$name: |"
  grep -q "^PASS" "$build/${name}_$lanes.log" || status=1
done
exit $status
