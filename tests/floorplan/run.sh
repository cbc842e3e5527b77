#!/bin/sh
# The floorplan check must pass on the placed database and fail on each
# deliberately damaged copy of it.
BUILD=${BUILD:-build/krems_fpf}
OUT=$BUILD/tests/floorplan
GOOD_DB=${PLACED_DB:-$BUILD/3_2_detail_place.odb}
OPENROAD="openroad -no_init -no_splash -exit"
export BUILD GOOD_DB
mkdir -p $OUT
status=0

if $OPENROAD scripts/check_floorplan.tcl > $OUT/good.log 2>&1; then
  echo "good database: check passes, as expected"
else
  echo "good database: check FAILS (see $OUT/good.log)"
  status=1
fi

for case in rotate_memory:orientation widen_layers:routing_layers old_outline:die_ratio; do
  name=${case%%:*}
  item=${case##*:}
  BAD_DB=$OUT/$name.odb $OPENROAD tests/floorplan/$name.tcl > $OUT/$name.build.log 2>&1 || status=1
  if PLACED_DB=$OUT/$name.odb $OPENROAD scripts/check_floorplan.tcl > $OUT/$name.log 2>&1; then
    echo "$name: check passes, but it must fail"
    status=1
  elif grep -q "^FAIL $item" $OUT/$name.log; then
    echo "$name: check fails on $item, as expected"
  else
    echo "$name: check fails, but not on $item (see $OUT/$name.log)"
    status=1
  fi
done

exit $status
