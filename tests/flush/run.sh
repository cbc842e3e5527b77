#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${FLUSH_DIR:-$root/build/flush}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
netlist=${1:?usage: run.sh netlist.v scan_chains.txt}
chains=${2:?usage: run.sh netlist.v scan_chains.txt}
selftest=${SELFTEST:-0}
for file in "$netlist" "$chains"; do
  [ -f "$file" ] || { echo "FLUSH ERROR: no file $file"; exit 2; }
done
for tool in iverilog vvp python3; do
  command -v "$tool" > /dev/null || { echo "FLUSH ERROR: no $tool"; exit 2; }
done
case "$selftest" in
  0) name=flush; phases=() ;;
  1) name=selftest; phases=(+skip_capture) ;;
  bypass) name=bypass; phases=() ;;
  *) echo "FLUSH ERROR: SELFTEST=$selftest, expected 1 or bypass"; exit 2 ;;
esac
mkdir -p "$build"

# lengths and groups from the hand-off file; the wrong-length self-test makes chain 5 one flop longer
args=()
count=0
while read -r word index _ _ _ _ label group _ length rest; do
  [ "$word" = chain ] || continue
  [[ "$index" =~ ^[0-9]+$ && "$label" = group && "$group" =~ ^[0-3]$ && "$length" =~ ^[0-9]+$ && -z "$rest" ]] \
    || { echo "FLUSH ERROR: unread chain line"; exit 2; }
  if [ "$selftest" = 1 ] && [ "$index" = 5 ]; then
    length=$((length + 1))
  fi
  args+=("+length$index=$length" "+group$index=$group")
  count=$((count + 1))
done < "$chains"
[ "$count" = 16 ] || { echo "FLUSH ERROR: $count chains in $chains"; exit 2; }

# the bypass self-test runs on a copy whose scan enables skip the shift enable register
if [ "$selftest" = bypass ]; then
  python3 "$root/tests/flush/netlist.py" bypass "$netlist" "$build/bypass.v" || exit 2
  netlist=$build/bypass.v
fi
python3 "$root/tests/flush/netlist.py" probes "$netlist" "$chains" "$build/probes.vh" || exit 2

# the kit's cell models without the flops that flops.v replaces
awk '/^module (sg13g2_sdfrbpq_1|sg13g2_sdfrbpq_2|sg13g2_dfrbpq_1|sg13g2_dfrbpq_2) /{skip=1} !skip{print} /^endmodule/{skip=0}' \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$build/cells.v"
[ "$(grep -c -E "^module sg13g2_(sdfrbpq|dfrbpq)_" "$build/cells.v")" = 0 ] || { echo "FLUSH ERROR: cell models not filtered"; exit 2; }

iverilog -g2012 -o "$build/$name.vvp" -s flush_tb -I "$build" "$root/tests/flush/flush_tb.v" "$root/tests/flush/flops.v" \
  "$netlist" "$build/cells.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v" > "$build/$name.build.log" 2>&1 \
  || { grep -v "sorry: ifnone" "$build/$name.build.log" | tail -20; echo "FLUSH ERROR: build failed"; exit 2; }
status=0
timeout 1800 vvp -n "$build/$name.vvp" "${args[@]}" "${phases[@]}" > "$build/$name.log" 2>&1 || status=$?
grep -v "\$finish called" "$build/$name.log" || true
grep -q "\$finish called" "$build/$name.log" || { echo "FLUSH ERROR: simulation ended without finishing (exit $status)"; exit 2; }

flush=$(grep -c -E "^FLUSH (PASS|FAIL)" "$build/$name.log" || true)
passed=$(grep -c "^FLUSH PASS" "$build/$name.log" || true)
captured=$(grep -c "^CAPTURE PASS" "$build/$name.log" || true)
failed=$(grep -c "^CAPTURE FAIL" "$build/$name.log" || true)
case "$selftest" in
  1)
    if [ "$flush" = 1 ] && [ "$passed" = 0 ]; then
      echo "self-test: the flush failed with a wrong chain length, as it must"
      exit 0
    fi
    echo "self-test: the flush did not fail with a wrong chain length"
    exit 1 ;;
  bypass)
    if [ "$passed" = 1 ] && [ "$failed" -gt 0 ] && grep -q "^CAPTURE FAIL: .* at the capture edge" "$build/$name.log"; then
      echo "self-test: with the scan enables off the shift enable register the flush passed and the capture check failed, as it must"
      exit 0
    fi
    echo "self-test: the capture check did not fail on scan enables that bypass the shift enable register"
    exit 1 ;;
esac
[ "$passed" = 1 ] && [ "$captured" = 1 ] && [ "$failed" = 0 ] && ! grep -q "FAIL" "$build/$name.log"
