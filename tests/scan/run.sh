#!/bin/sh
# The scan balance check must pass on the scan-inserted database and fail on an
# unbalanced copy of it and on each damaged chain file.
BUILD=${BUILD:-build/krems_fpf}
OUT=$BUILD/tests/scan
GOOD_DB=$BUILD/3_3_scan_chains.odb
GOOD_CHAINS=$BUILD/scan_chains.txt
OPENROAD="openroad -no_init -no_splash -exit"
export BUILD GOOD_DB
mkdir -p $OUT
status=0

# expect NAME ITEM: the check must fail on ITEM
expect() {
  if $OPENROAD scripts/check_scan_balance.tcl > $OUT/$1.log 2>&1; then
    echo "$1: check passes, but it must fail"
    status=1
  elif grep -q "^FAIL $2" $OUT/$1.log; then
    echo "$1: check fails on $2, as expected"
  else
    echo "$1: check fails, but not on $2 (see $OUT/$1.log)"
    status=1
  fi
}

if SCAN_DB=$GOOD_DB CHAIN_FILE=$GOOD_CHAINS $OPENROAD scripts/check_scan_balance.tcl > $OUT/good.log 2>&1; then
  echo "good chains: check passes, as expected"
else
  echo "good chains: check FAILS (see $OUT/good.log)"
  status=1
fi

BAD_DB=$OUT/unbalanced.odb $OPENROAD tests/scan/unbalance.tcl > $OUT/unbalanced.build.log 2>&1 || status=1
SCAN_DB=$OUT/unbalanced.odb CHAIN_FILE=$GOOD_CHAINS expect unbalanced group_size

for case in sync_end excluded unparsed; do
  item=$case
  [ $case = unparsed ] && item=parse
  python3 tests/scan/edit_chains.py $case $GOOD_CHAINS $OUT/$case.txt || status=1
  SCAN_DB=$GOOD_DB CHAIN_FILE=$OUT/$case.txt expect $case $item
done

exit $status
