#!/usr/bin/env bash
# Chain flush in Icarus on the final netlist: with SCAN_MODE loaded through the
# TAP and the staggered shift clocks running, every chain must return each bit
# exactly its length later. Lengths come from the chain hand-off file. Usage:
# run.sh netlist.v scan_chains.txt. SELFTEST=1 makes one chain one flop
# longer in the lengths and expects the flush to fail.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/flush
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
netlist=${1:?usage: run.sh netlist.v scan_chains.txt}
chains=${2:?usage: run.sh netlist.v scan_chains.txt}
for file in "$netlist" "$chains"; do
  [ -f "$file" ] || { echo "FLUSH ERROR: no file $file"; exit 2; }
done
mkdir -p "$build"

lengths=()
count=0
while read -r word index _ _ _ _ _ _ _ length rest; do
  [ "$word" = chain ] || continue
  [[ "$index" =~ ^[0-9]+$ && "$length" =~ ^[0-9]+$ ]] || { echo "FLUSH ERROR: unread chain line"; exit 2; }
  if [ "${SELFTEST:-0}" = 1 ] && [ "$index" = 5 ]; then
    length=$((length + 1))
  fi
  lengths+=("+length$index=$length")
  count=$((count + 1))
done < "$chains"
[ "$count" = 16 ] || { echo "FLUSH ERROR: $count chains in $chains"; exit 2; }

# the kit's cell models without the flops that flops.v replaces, in the build folder
awk '/^module (sg13g2_sdfrbpq_1|sg13g2_sdfrbpq_2|sg13g2_dfrbpq_1) /{skip=1} !skip{print} /^endmodule/{skip=0}' \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$build/cells.v"
[ "$(grep -c "^module sg13g2_sdfrbpq_1 " "$build/cells.v")" = 0 ] || { echo "FLUSH ERROR: cell models not filtered"; exit 2; }

name=flush
[ "${SELFTEST:-0}" = 1 ] && name=selftest
iverilog -g2012 -o "$build/$name.vvp" -s flush_tb "$root/tests/flush/flush_tb.v" "$root/tests/flush/flops.v" \
  "$netlist" "$build/cells.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v" > "$build/$name.build.log" 2>&1 \
  || { grep -v "sorry: ifnone" "$build/$name.build.log" | tail -20; echo "FLUSH ERROR: build failed"; exit 2; }
timeout 1800 vvp -n "$build/$name.vvp" "${lengths[@]}" > "$build/$name.log" 2>&1 || true
grep -v "\$finish called" "$build/$name.log"

if [ "${SELFTEST:-0}" = 1 ]; then
  if grep -q "^FLUSH FAIL" "$build/$name.log"; then
    echo "self-test: the flush failed with a wrong chain length, as it must"
    exit 0
  fi
  echo "self-test: the flush did not fail with a wrong chain length"
  exit 1
fi
grep -q "^FLUSH PASS" "$build/$name.log"
