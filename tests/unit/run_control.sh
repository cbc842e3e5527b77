#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit_control
kit=/opt/pdk/ihp-sg13g2/libs.ref
cells="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
sram="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
flags="--binary --timing -j 0 --timescale 1ns/1ps -Wall -Wno-SPECIFYIGN -Wno-DECLFILENAME -Wno-UNUSEDPARAM $root/tests/unit/control.vlt"
mkdir -p "$build"

# lint of every unit
for unit in krems_clocking krems_regfile krems_tap krems_mbist krems_sram_bist_check; do
  verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps "$root/tests/unit/control.vlt" \
    -y "$root/rtl" --top-module $unit "$root/rtl/$unit.sv" -v ${cells// / -v }
  echo "lint $unit clean"
done

# stand-in for the line-bank wrapper, with a fault that ignores the bit mask
cat > "$build/krems_sram_standin.sv" <<'SV'
module krems_sram_standin #(
  parameter bit MASK_STUCK = 1'b0
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       bist_enable,
  input  logic       bist_write,
  input  logic       bist_read,
  input  logic [8:0] bist_address,
  input  logic [1:0] bist_pattern,
  input  logic       bist_compare,
  input  logic [1:0] bist_expect,
  output logic       fail
);

  logic        bist_macro_enable;
  logic        memory_enable;
  logic        write_enable;
  logic        read_enable;
  logic [8:0]  address;
  logic [31:0] data;
  logic [31:0] mask;
  logic [31:0] macro_out;
  logic [31:0] read_data;

  always_ff @(posedge clk) begin
    read_data <= macro_out;
  end

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (1'b0),
    .A_WEN       (1'b0),
    .A_REN       (1'b0),
    .A_ADDR      (9'd0),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_out),
    .A_BM        (32'd0),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_macro_enable),
    .A_BIST_MEN  (memory_enable),
    .A_BIST_WEN  (write_enable),
    .A_BIST_REN  (read_enable),
    .A_BIST_ADDR (address),
    .A_BIST_DIN  (data),
    .A_BIST_BM   (MASK_STUCK ? 32'hFFFF_FFFF : mask)
  );

  krems_sram_bist_check u_check (
    .clk                 (clk),
    .rst_n               (rst_n),
    .bist_enable         (bist_enable),
    .bist_write          (bist_write),
    .bist_read           (bist_read),
    .bist_address        (bist_address),
    .bist_pattern        (bist_pattern),
    .bist_compare        (bist_compare),
    .bist_expect         (bist_expect),
    .read_data           (read_data),
    .macro_bist_enable   (bist_macro_enable),
    .macro_memory_enable (memory_enable),
    .macro_write_enable  (write_enable),
    .macro_read_enable   (read_enable),
    .macro_address       (address),
    .macro_data          (data),
    .macro_mask          (mask),
    .fail                (fail)
  );

endmodule
SV

run() {
  local name=$1
  shift
  verilator $flags -Mdir "$build/$name" -o sim --top-module "$@" > "$build/$name.build.log" 2>&1 \
    || { cat "$build/$name.build.log"; exit 1; }
  "$build/$name/sim" | tee "$build/$name.log"
  grep -q "^PASS" "$build/$name.log"
}

# memory bist, good memories and planted mask faults
for faulty in 000 020 FFF; do
  run mbist_$faulty mbist_tb -GFAULTY=12\'h$faulty +define+FUNCTIONAL -Wno-fatal \
    "$root/tests/unit/mbist_tb.sv" "$build/krems_sram_standin.sv" \
    "$root/rtl/krems_mbist.sv" "$root/rtl/krems_sram_bist_check.sv" "$root/rtl/krems_sync.sv" $sram
done

# register file
for lanes in 3 4 6; do
  run regfile_$lanes regfile_tb -GLANES=$lanes -Wno-fatal \
    "$root/tests/unit/regfile_tb.sv" "$root/rtl/krems_regfile.sv" "$root/rtl/krems_sync.sv"
done

# test access port
run tap tap_tb -Wno-fatal "$root/tests/unit/tap_tb.sv" "$root/rtl/krems_tap.sv" "$root/rtl/krems_sync.sv"

# clocking through the kit cell models
run clocking clocking_tb -Wno-fatal "$root/tests/unit/clocking_tb.sv" \
  "$root/rtl/krems_clocking.sv" "$root/rtl/krems_clock_gate.sv" "$root/rtl/krems_clock_mux.sv" \
  "$root/rtl/krems_reset_sync.sv" $cells

# cross-check in Icarus Verilog, four-state
icarus=$build/icarus
mkdir -p "$icarus"
iverilog -g2012 -DFUNCTIONAL -o "$icarus/mbist.vvp" -s mbist_tb -P mbist_tb.FAULTY=12\'h020 \
  "$root/tests/unit/mbist_tb.sv" "$build/krems_sram_standin.sv" "$root/rtl/krems_mbist.sv" \
  "$root/rtl/krems_sram_bist_check.sv" "$root/rtl/krems_sync.sv" $sram
iverilog -g2012 -o "$icarus/regfile.vvp" -s regfile_tb \
  "$root/tests/unit/regfile_tb.sv" "$root/rtl/krems_regfile.sv" "$root/rtl/krems_sync.sv" 2> /dev/null
iverilog -g2012 -o "$icarus/tap.vvp" -s tap_tb "$root/tests/unit/tap_tb.sv" "$root/rtl/krems_tap.sv" "$root/rtl/krems_sync.sv"
iverilog -g2012 -o "$icarus/clocking.vvp" -s clocking_tb "$root/tests/unit/clocking_tb.sv" \
  "$root/rtl/krems_clocking.sv" "$root/rtl/krems_clock_gate.sv" "$root/rtl/krems_clock_mux.sv" \
  "$root/rtl/krems_reset_sync.sv" $cells 2> /dev/null
for name in mbist regfile tap clocking; do
  vvp -n "$icarus/$name.vvp" | grep -E "^(PASS|FAIL)" | sed 's/^/icarus /' | tee "$icarus/$name.log"
  grep -q "^icarus PASS" "$icarus/$name.log"
done

# synthesis cell counts, generic and mapped to the typical library
lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
mkdir -p "$build/synth"
declare -A sources=(
  [krems_clocking]="krems_clocking krems_clock_gate krems_clock_mux krems_reset_sync"
  [krems_regfile]="krems_regfile krems_sync"
  [krems_tap]="krems_tap krems_sync"
  [krems_mbist]="krems_mbist krems_sync"
  [krems_sram_bist_check]="krems_sram_bist_check"
)
for unit in krems_clocking krems_regfile krems_tap krems_mbist krems_sram_bist_check; do
  files=""
  for module in ${sources[$unit]}; do
    files="$files $root/rtl/$module.sv"
  done
  TMPDIR=/tmp yosys -q -l "$build/synth/$unit.log" -p "read_liberty -lib $lib; read_slang $files --top $unit; \
    synth -flatten -top $unit; tee -o $build/synth/$unit.generic.txt stat; \
    dfflibmap -liberty $lib; abc -liberty $lib; opt_clean; tee -o $build/synth/$unit.mapped.txt stat -liberty $lib" > /dev/null
  generic=$(awk '/ cells$/ {print $1; exit}' "$build/synth/$unit.generic.txt")
  mapped=$(awk '/ cells$/ {print $1; exit}' "$build/synth/$unit.mapped.txt")
  area=$(awk '/Chip area/ {print $NF}' "$build/synth/$unit.mapped.txt")
  printf "synth %-24s generic %5s cells, mapped %5s cells, %9.1f um2\n" $unit "$generic" "$mapped" "$area"
done
