#!/bin/sh
# The placement check must fail on a constraint that matches nothing and on a
# buffer whose supplies were never connected.
BUILD=${BUILD:-build/krems_fpf}
OUT=$BUILD/tests/flow
OPENROAD="openroad -no_init -no_splash -exit"
export BUILD
mkdir -p $OUT
status=0

# unmatched name
rm -rf $OUT/constraints
cp -r constraints $OUT/constraints
echo 'set_false_path -from [get_ports no_such_port]' >> $OUT/constraints/func.sdc
if MODE=func CONSTRAINTS_DIR=$OUT/constraints $OPENROAD flow/check_place.tcl > $OUT/unmatched.log 2>&1; then
  echo "unmatched constraint: check passes, but it must fail"
  status=1
elif grep -q "^FAIL func: .*no_such_port" $OUT/unmatched.log; then
  echo "unmatched constraint: check fails, as expected"
else
  echo "unmatched constraint: check fails, but not on the name (see $OUT/unmatched.log)"
  status=1
fi

# floating supply
$OPENROAD tests/flow/float_supply.tcl > $OUT/float_supply.build.log 2>&1 || status=1
if MODE=func PLACED_DB=$OUT/float_supply.odb $OPENROAD flow/check_place.tcl > $OUT/float_supply.log 2>&1; then
  echo "floating supply: check passes, but it must fail"
  status=1
elif grep -q "^FAIL supply pin" $OUT/float_supply.log; then
  echo "floating supply: check fails, as expected"
else
  echo "floating supply: check fails, but not on the supply (see $OUT/float_supply.log)"
  status=1
fi

exit $status
