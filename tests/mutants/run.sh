#!/usr/bin/env bash
# Proofs for three mutants that the sign-off mutant check left as survivors.
# Each prints PROVED, DIFFERS with its trace, or UNDECIDED. The script fails
# unless every mutant reaches the verdict listed for it below. SELFTEST=1
# replaces the fresh_copy mutation by one that never loads the pointer, and the
# script must then fail.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/mutants
rtl=$root/rtl
here=$root/tests/mutants
mkdir -p "$build"
cd "$build"

solver="$rtl/krems_plane_solve.sv $rtl/krems_multiply.sv $rtl/krems_compress.sv $rtl/krems_add.sv $rtl/krems_sum.sv
  $rtl/krems_divide_step.sv"
prepare='proc; flatten; delete t:$check; setattr -unset keep; setattr -mod -unset keep; opt_clean -purge; memory_map;
  opt -fast'
failed=0

# a copy of one RTL file under another module name, with one line changed
mutate() {
  local file=$1 module=$2 line=$3 from=$4 to=$5 out=$6
  sed -e "s/^module $module /module ${module}_mutant /" -e "${line}s/$from/$to/" "$rtl/$file" > "$out"
  if [ "$(diff "$rtl/$file" "$out" | grep -c '^>')" != 2 ]; then
    echo "MUTANTS ERROR: the patch of $file line $line did not apply"
    exit 2
  fi
}

# yosys takes a line break as the end of a command
run_yosys() {
  local name=$1 script
  script=$(echo "$2" | tr '\n' ' ')
  TMPDIR=/tmp timeout 1200 yosys -p "$script" > "$build/$name.log" 2>&1
}

trace() {
  sed -n '/model found/,$p' "$build/$1.log" | grep -E "^ +(init|[0-9]+) +\\\\($2)" | head -n "${3:-40}"
}

report() {
  local name=$1 verdict=$2 expected=$3
  printf "%-16s %-9s (expected %s)\n" "$name" "$verdict" "$expected"
  [ "$verdict" = "$expected" ] || failed=$((failed + 1))
}

# fresh_copy: the pointer is read only by the column sums, which load under age[1]
fresh_mutation='!window_valid'
[ "${SELFTEST:-0}" = 1 ] && fresh_mutation="1'b0"
mutate krems_screen.sv krems_screen 118 'if (window_valid) begin' "if ($fresh_mutation) begin" krems_screen_mutant.sv

run_yosys fresh_copy_fanout "read_slang $rtl/krems_screen.sv $solver --top krems_screen -G LANES=3; hierarchy;
  $prepare; opt_clean;
  select -set reach w:fresh_copy %co*:-\$dff,\$dffe,\$adff,\$adffe,\$sdff,\$sdffe,\$sdffce,\$aldff;
  select -set flops t:\$dff t:\$dffe %u t:\$adff %u t:\$adffe %u t:\$sdff %u t:\$sdffe %u t:\$sdffce %u t:\$aldff %u;
  select -set loads @reach %co1 @flops %i;
  log FANOUT_OUTPUTS; select -list @reach o:* %i; log FANOUT_LOADS; dump @loads"
outputs=$(sed -n '/^FANOUT_OUTPUTS/,/^FANOUT_LOADS/p' "$build/fresh_copy_fanout.log" | grep -c '^krems_screen/')
loads=$(grep -c 'cell \$dffe' "$build/fresh_copy_fanout.log")
enables=$(grep -E 'connect .EN' "$build/fresh_copy_fanout.log" | sort -u | tr -s ' ')
echo "fresh_copy fanout: $outputs outputs, $loads flop groups, enabled by:$enables (age[1])"
fanout_ok=0
if [ "$outputs" = 0 ] && [ "$loads" -gt 0 ] && [ "$(grep -c 'cell ' "$build/fresh_copy_fanout.log")" = "$loads" ] &&
   [ "$enables" = ' connect \EN \age [0]' ]; then
  fanout_ok=1
fi

run_yosys fresh_copy "read_slang $rtl/krems_screen.sv $solver krems_screen_mutant.sv $here/fresh_copy_proof.sv
  --top fresh_copy_proof; hierarchy; $prepare; sat -tempinduct -prove holds 1 -set-init-zero -maxsteps 8 -show-inputs"
if [ "$fanout_ok" = 1 ] && grep -q "Induction step proven: SUCCESS" "$build/fresh_copy.log"; then
  verdict=PROVED
  grep -E "Induction step|Base case" "$build/fresh_copy.log"
elif grep -q "model found" "$build/fresh_copy.log"; then
  verdict=DIFFERS
  trace fresh_copy 'window_request|holds'
else
  verdict=UNDECIDED
fi
report fresh_copy "$verdict" PROVED

# divisor_times5: the c result of a solve takes 5 d of the previous divisor. The bench run far_flying
# catches it at the block outputs, and the proof here covers the solver alone.
mutate krems_plane_solve.sv krems_plane_solve 361 'if (fourth_copy\[0\]) begin' 'if (!fourth_copy[0]) begin' \
  krems_plane_solve_mutant.sv
run_yosys divisor_times5 "read_slang $solver krems_plane_solve_mutant.sv $here/divisor_proof.sv --top divisor_proof;
  hierarchy; $prepare; sat -seq 22 -prove differs 0 -set-init-zero -show-inputs -show-outputs -timeout 600"
if grep -q "model found: FAIL" "$build/divisor_times5.log"; then
  verdict=DIFFERS
  trace divisor_times5 'window_request|differs' 200 | awk '$NF == 1'
  echo "full trace in $build/divisor_times5.log"
else
  verdict=UNDECIDED
fi
report divisor_times5 "$verdict" DIFFERS

# Booth digit 4 of sum_xy in cofactor unit 1: never +-2 while |sum_xy| <= 383
mutate krems_multiply.sv krems_multiply 59 '{PARTIAL_BITS{two}} & double)' \
  "({PARTIAL_BITS{two}} \\& double \\& ~PARTIAL_BITS'((term == 1 \\&\\& digit == 4) ? 2 : 0)))" krems_multiply_mutant.sv
run_yosys booth_digit "read_slang $rtl/krems_multiply.sv $rtl/krems_compress.sv $rtl/krems_add.sv krems_multiply_mutant.sv
  $here/booth_proof.sv --top booth_proof; hierarchy; proc; flatten; opt_clean; opt -fast;
  sat -prove differs_in_range 0 -timeout 300; sat -prove differs 0 -show-inputs -timeout 300"
run_yosys lane_range "read_slang $rtl/krems_fit_lane.sv $solver $here/clock_gate_model.sv $here/lane_range_proof.sv
  --top lane_range_proof; hierarchy; $prepare; sat -tempinduct -prove holds 1 -set-init-zero -maxsteps 12 -timeout 600"
in_range=$(grep -c "no model found: SUCCESS" "$build/booth_digit.log")
outside=$(grep -c "model found: FAIL" "$build/booth_digit.log")
echo "product equal for |sum_xy| <= 383: $([ "$in_range" = 1 ] && echo proved || echo not proved)"
echo "product outside that range: $([ "$outside" = 1 ] && echo differs || echo no difference found)"
trace booth_digit 'a|b|negate' 3
if grep -q "Induction step proven: SUCCESS" "$build/lane_range.log"; then
  echo "lane 1 sum_xy within -270 to 270: proved, $(grep -c 'Induction step failed' "$build/lane_range.log") failed induction lengths first"
  range_ok=1
else
  echo "lane 1 sum_xy within -270 to 270: not proved"
  range_ok=0
fi
if [ "$in_range" = 1 ] && [ "$range_ok" = 1 ]; then
  verdict=PROVED
elif [ "$outside" = 1 ] && [ "$in_range" = 0 ]; then
  verdict=DIFFERS
else
  verdict=UNDECIDED
fi
report booth_digit "$verdict" PROVED

if [ "$failed" = 0 ]; then
  echo "MUTANTS PASS"
else
  echo "MUTANTS FAIL: $failed of 3 verdicts not as expected"
  exit 1
fi
