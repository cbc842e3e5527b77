#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BIST_DIR:-$root/build/bist_netlist}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
netlist=${1:?usage: run.sh netlist.v}
selftest=${SELFTEST:-0}
memory=$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
for file in "$netlist" "$memory" "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
            "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"; do
  [ -f "$file" ] || { echo "BIST ERROR: no file $file"; exit 2; }
done
for tool in iverilog vvp; do
  command -v "$tool" > /dev/null || { echo "BIST ERROR: no $tool"; exit 2; }
done
mkdir -p "$build"

# Review finding R7 as a memory that ignores its bit mask: the fault entry edits the RTL wrapper, which the
# final netlist no longer has, so a copy of the kit's memory model takes every write on all 32 bits instead.
case "$selftest" in
  0) name=bist ;;
  1)
    name=r7
    sed 's/^assign BM_MUX=(A_BIST_EN==1'"'"'b1)?A_BIST_BM:A_BM;$/assign BM_MUX={P_DATA_WIDTH{1'"'"'b1}};/' \
      "$memory" > "$build/memory_ignores_mask.v"
    [ "$(grep -c "^assign BM_MUX={P_DATA_WIDTH{1'b1}};$" "$build/memory_ignores_mask.v")" = 1 ] \
      && [ "$(grep -c "BM_MUX" "$build/memory_ignores_mask.v")" = "$(grep -c "BM_MUX" "$memory")" ] \
      || { echo "BIST ERROR: the mask fault did not apply to the memory model"; exit 2; }
    memory=$build/memory_ignores_mask.v ;;
  *) echo "BIST ERROR: SELFTEST=$selftest, expected 1"; exit 2 ;;
esac

# The kit's flops settle Q in zero time, so behind a clock tree a flop can take its neighbour's new value on
# the same edge; the flops with 100 ps to Q from the flush stand in for them.
awk '/^module (sg13g2_sdfrbpq_1|sg13g2_sdfrbpq_2|sg13g2_dfrbpq_1|sg13g2_dfrbpq_2) /{skip=1} !skip{print} /^endmodule/{skip=0}' \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$build/cells.v"
[ "$(grep -c -E "^module sg13g2_(sdfrbpq|dfrbpq)_" "$build/cells.v")" = 0 ] || { echo "BIST ERROR: cell models not filtered"; exit 2; }
unknown=$(grep -o -E "^ *sg13g2_[a-z0-9_]*(df|dl[hl]|lat)[a-z0-9_]* " "$netlist" | sort -u \
  | grep -v -E "sg13g2_(sdfrbpq_1|sdfrbpq_2|dfrbpq_1|dfrbpq_2|dlygate4sd3_1) " || true)
[ -z "$unknown" ] || { echo "BIST ERROR: storage cells without a delayed model: $unknown"; exit 2; }

iverilog -g2012 -DFUNCTIONAL -o "$build/$name.vvp" -s bist_tb "$root/tests/bist_netlist/bist_tb.v" \
  "$root/tests/flush/flops.v" "$netlist" "$build/cells.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$memory" "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v" > "$build/$name.build.log" 2>&1 \
  || { grep -v "sorry: ifnone" "$build/$name.build.log" | tail -20; echo "BIST ERROR: build failed"; exit 2; }
status=0
timeout 1800 vvp -n "$build/$name.vvp" > "$build/$name.log" 2>&1 || status=$?
grep -v "\$finish called" "$build/$name.log" || true
grep -q "\$finish called" "$build/$name.log" || { echo "BIST ERROR: simulation ended without finishing (exit $status)"; exit 2; }
verdict=$(grep -E "^BIST (PASS|FAIL|ERROR)" "$build/$name.log" | tail -n 1)

if [ "$selftest" = 1 ]; then
  case "$verdict" in
    "BIST FAIL"*) echo "self-test: memory BIST failed with the R7 memory that ignores its bit mask, as it must"; exit 0 ;;
    "BIST PASS"*) echo "self-test: memory BIST passed with the R7 memory that ignores its bit mask"; exit 1 ;;
    *) echo "self-test: no BIST verdict with the R7 memory"; exit 2 ;;
  esac
fi
case "$verdict" in
  "BIST PASS"*) exit 0 ;;
  "BIST FAIL"*) exit 1 ;;
  *) exit 2 ;;
esac
