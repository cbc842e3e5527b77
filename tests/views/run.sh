#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
export BUILD=${BUILD:-build/krems_fpf}
export VIEWS_DIR=${VIEWS_DIR:-$BUILD/views}
export VIEWS_CHECK_DIR=${VIEWS_CHECK_DIR:-$BUILD/tests/views}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
export TMPDIR=${TMPDIR:-/tmp}
threads=${NUM_CORES:-2}
selftest=${SELFTEST:-0}
openroad="timeout 3600 openroad -no_init -no_splash -threads $threads -exit"
table=$VIEWS_CHECK_DIR/flat.tsv

command -v openroad > /dev/null || { echo "VIEWS ERROR: no openroad"; exit 2; }
for file in "$BUILD/final.odb" "$VIEWS_DIR/krems_fpf_slow.spef" "$VIEWS_DIR/krems_fpf_slow.lib" \
  "$VIEWS_DIR/krems_fpf.lef" tests/views/krems_fpf_wrapper.v; do
  [ -f "$file" ] || { echo "VIEWS ERROR: no file $file"; exit 2; }
done
case "$selftest" in
  0|1) ;;
  *) echo "VIEWS ERROR: SELFTEST=$selftest, expected 0 or 1"; exit 2 ;;
esac
mkdir -p "$VIEWS_CHECK_DIR"

# flat reference, kept while its inputs are unchanged
stale=0
[ -f "$table" ] || stale=1
for input in "$BUILD/final.odb" "$VIEWS_DIR/krems_fpf_slow.spef" scripts/check_views.tcl flow/views_common.tcl constraints/*; do
  [ "$input" -nt "$table" ] && stale=1
done
if [ "$stale" = 1 ]; then
  CHECK_STEP=flat $openroad scripts/check_views.tcl > "$VIEWS_CHECK_DIR/flat.log" 2>&1 \
    || { tail -20 "$VIEWS_CHECK_DIR/flat.log"; echo "VIEWS ERROR: flat reference failed (see $VIEWS_CHECK_DIR/flat.log)"; exit 2; }
fi

if [ "$selftest" = 0 ]; then
  CHECK_STEP=model $openroad scripts/check_views.tcl > "$VIEWS_CHECK_DIR/check.log" 2>&1
  status=$?
  grep -v "^\[INFO\|^OpenROAD\|^Features\|^This program\|^license" "$VIEWS_CHECK_DIR/check.log"
  if [ "$status" = 0 ] && grep -q "^VIEWS PASS" "$VIEWS_CHECK_DIR/check.log"; then
    exit 0
  fi
  grep -q "^VIEWS FAIL" "$VIEWS_CHECK_DIR/check.log" || echo "VIEWS ERROR: the check ended without a verdict (exit $status)"
  exit 1
fi

# self-test 1: one setup arc of the worst port 0.5 ns later
failed=0
damaged=$VIEWS_CHECK_DIR/krems_fpf_slow_damaged.lib
rm -f "$damaged"
CHECK_STEP=damage MODEL_SOURCE=$VIEWS_DIR/krems_fpf_slow.lib MODEL_LIB=$damaged \
  $openroad scripts/check_views.tcl > "$VIEWS_CHECK_DIR/damage.log" 2>&1
port=$(sed -n 's/^damaged: setup arc \S* -> \(\S*\) 0.5 ns later.*/\1/p' "$VIEWS_CHECK_DIR/damage.log")
if [ -z "$port" ] || [ ! -f "$damaged" ]; then
  tail -20 "$VIEWS_CHECK_DIR/damage.log"
  echo "self-test: the model could not be damaged"
  exit 1
fi
CHECK_STEP=model MODEL_LIB=$damaged $openroad scripts/check_views.tcl > "$VIEWS_CHECK_DIR/selftest.log" 2>&1
status=$?
if [ "$status" != 0 ] && grep -q "^VIEWS FAIL" "$VIEWS_CHECK_DIR/selftest.log" \
  && grep -qF "FAIL $port: required" "$VIEWS_CHECK_DIR/selftest.log"; then
  grep -F "FAIL $port:" "$VIEWS_CHECK_DIR/selftest.log"
  echo "self-test: the check failed on $port with its setup arc 0.5 ns later, as it must"
else
  grep "^FAIL\|^VIEWS" "$VIEWS_CHECK_DIR/selftest.log"
  echo "self-test: the check did not fail on $port with its setup arc 0.5 ns later"
  failed=1
fi

# self-test 2: the abstract without the gate area of its first input pin
lef=$VIEWS_DIR/krems_fpf.lef
damaged_lef=$VIEWS_CHECK_DIR/krems_fpf_damaged.lef
pin=$(awk '/^  PIN /{p=$2} /^    ANTENNAGATEAREA /{print p; exit}' "$lef")
if [ -z "$pin" ]; then
  echo "self-test: the abstract has no gate area to remove"
  exit 1
fi
awk '!done && /^    ANTENNAGATEAREA /{done=1; next} {print}' "$lef" > "$damaged_lef"
CHECK_STEP=model ABSTRACT_LEF=$damaged_lef $openroad scripts/check_views.tcl > "$VIEWS_CHECK_DIR/selftest_lef.log" 2>&1
status=$?
if [ "$status" != 0 ] && grep -q "^VIEWS FAIL" "$VIEWS_CHECK_DIR/selftest_lef.log" \
  && grep -qF "FAIL abstract: pin $pin antenna" "$VIEWS_CHECK_DIR/selftest_lef.log"; then
  grep -F "FAIL abstract: pin $pin antenna" "$VIEWS_CHECK_DIR/selftest_lef.log"
  echo "self-test: the check failed on $pin without its antenna gate area, as it must"
else
  grep "^FAIL\|^VIEWS" "$VIEWS_CHECK_DIR/selftest_lef.log"
  echo "self-test: the check did not fail on $pin without its antenna gate area"
  failed=1
fi
exit $failed
