#!/bin/sh
# The skew check must pass on the routed database and fail once one leaf net
# of group 0 is made slow in its parasitics. The fast corner is the one to
# watch, since group 0 passes there on the routed database.
BUILD=${BUILD:-build/krems_fpf}
OUT=$BUILD/tests/skew
OPENROAD="openroad -no_init -no_splash -threads 8 -exit"
export BUILD
mkdir -p $OUT
status=0

if $OPENROAD scripts/check_skew.tcl > $OUT/good.log 2>&1; then
  echo "routed database: check passes, as expected"
else
  echo "routed database: check FAILS (see $OUT/good.log)"
  status=1
fi

if [ -f $BUILD/reports/skew.spef ] && python3 tests/skew/slow_leaf.py $BUILD/reports/skew.spef $OUT/slow_leaf.spef > $OUT/slow_leaf.build.log 2>&1; then
  if SPEF_FILE=$OUT/slow_leaf.spef $OPENROAD scripts/check_skew.tcl > $OUT/slow_leaf.log 2>&1; then
    echo "slow leaf: check passes, but it must fail"
    status=1
  elif grep -q "^FAIL skew: group 0 at fast" $OUT/slow_leaf.log; then
    echo "slow leaf: check fails on group 0 at the fast corner, as expected"
  else
    echo "slow leaf: check fails, but not on group 0 at the fast corner (see $OUT/slow_leaf.log)"
    status=1
  fi
else
  echo "slow leaf: no parasitics to damage (see $OUT/slow_leaf.build.log)"
  status=1
fi

exit $status
