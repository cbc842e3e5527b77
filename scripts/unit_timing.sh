#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/unit_timing
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell
lib=$kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export TMPDIR=/tmp
mkdir -p "$build"
cd "$root"

modules=${*:-krems_plane_solve krems_fit_lane krems_screen}
files=""
for unit in add compress sum multiply divide_step plane_solve screen fit_lane clock_gate; do
  files="$files rtl/krems_$unit.sv"
done

printf "strash\ndch\nmap -D 6000\ntopo\n" > "$build/speed.abc"

# synthesis, every module in parallel
for top in $modules; do
  parameters=""
  if [ "$top" = krems_screen ]; then
    parameters="-G LANES=3"
  fi
  # shellcheck disable=SC2086
  yosys -q -l "$build/$top.yosys.log" -p "read_liberty -lib $lib; read_slang $files --top $top $parameters;
    synth -top $top -flatten -noabc; dfflibmap -liberty $lib; abc -liberty $lib -script $build/speed.abc;
    chformal -remove; opt_clean; rename -wire -suffix _reg t:sg13g2_df*; tee -q -o $build/$top.stat stat -liberty $lib; write_verilog -noattr $build/$top.v" &
done
wait

# fanout before repair, then fanout repair alone and the longest register path
for top in $modules; do
  sed -e "s|@KIT@|$kit|g" -e "s|@LIB@|$lib|g" -e "s|@NETLIST@|$build/$top.v|g" -e "s|@TOP@|$top|g" \
    scripts/unit_timing.tcl > "$build/$top.tcl"
  openroad -no_init -no_splash -exit "$build/$top.tcl" > "$build/$top.timing.log" 2>&1 &
done
wait

for top in $modules; do
  log=$build/$top.timing.log
  echo "$top"
  echo "  cells $(grep -m 1 " cells$" "$build/$top.stat" | awk '{print $1}')"
  echo "  area $(grep -m 1 "Chip area" "$build/$top.stat" | awk '{print $NF}')"
  grep -e "^flops" -e "^fanout" -e "^nets above" "$log" | sed 's/^/  /'
  echo "  worst $(grep -m 1 "data arrival time" "$log" | awk '{print $1}')"
  grep -m 1 "^Startpoint" "$log" | sed 's/^Startpoint: /  from /; s/ (.*//'
  grep -m 1 "^Endpoint:" "$log" | sed 's/^Endpoint: /  to /; s/ (.*//'
done
