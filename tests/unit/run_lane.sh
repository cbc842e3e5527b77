#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit_lane
kit=/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"

rtl="krems_add krems_compress krems_sum krems_multiply krems_divide_step krems_plane_solve krems_screen krems_fit_lane krems_clock_gate"
sources=()
for unit in $rtl; do
  sources+=("$root/rtl/$unit.sv")
done
cells=(-v "$kit/sg13g2_stdcell.v" -v "$kit/sg13g2_udp.v")

# lint of every unit
for unit in krems_plane_solve krems_screen krems_fit_lane; do
  verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps "$root/tests/unit/lane.vlt" \
    --top-module $unit "${sources[@]}" "${cells[@]}"
  echo "lint $unit clean"
done

# the case windows carry their own settings, so each one runs alone; the generated set runs back to back
python3 "$root/tests/unit/lane_vectors.py" "$build/cases.hex" --cases "$root/tests/cases/windows"
python3 "$root/tests/unit/lane_vectors.py" "$build/stream.hex" 400 1

status=0
for lanes in 4 3; do
  obj=$build/lanes_$lanes
  verilator --binary --timing --assert -j 0 --timescale 1ns/1ps -Wno-fatal -Wno-SPECIFYIGN -Wno-lint -Wno-style \
    "$root/tests/unit/lane.vlt" -GLANES=$lanes --top-module lane_tb -Mdir "$obj" -o sim \
    "$root/tests/unit/lane_tb.sv" "${sources[@]}" "${cells[@]}" > "$obj.build.log" 2>&1 \
    || { cat "$obj.build.log"; exit 1; }
  for set in cases stream; do
    "$obj/sim" +vectors="$build/$set.hex" +count="$(wc -l < "$build/$set.hex")" | tee "$build/${set}_$lanes.log"
    grep -q "^PASS" "$build/${set}_$lanes.log" || status=1
  done
done
exit $status
