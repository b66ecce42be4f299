#!/bin/sh
set -u

threads=4
timeout_seconds=300
out=build/model
name=
expect=
settings=

while [ $# -gt 1 ]; do
  case $1 in
    --threads) threads=$2; shift 2 ;;
    --timeout) timeout_seconds=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --name) name=$2; shift 2 ;;
    --set) settings="$settings $2"; shift 2 ;;
    --expect) expect=$2; shift 2 ;;
    *) echo "run.sh: unknown option $1" >&2; exit 2 ;;
  esac
done
[ $# -eq 1 ] || { echo "run.sh: one model file expected" >&2; exit 2; }
model=$1
[ -n "$name" ] || name=$(basename "$model" .m)

fail() {
  echo "$name: FAIL ($1)"
  exit 1
}

command -v rumur > /dev/null || fail "rumur not found, install the Debian package rumur"
for tool in cc timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -f "$model" ] || fail "$model not found"
mkdir -p "$out" || fail "cannot make $out"

# MODEL WITH ITS SETTINGS
source=$out/$name.m
cp "$model" "$source" || fail "cannot copy $model"
for setting in $settings; do
  constant=${setting%%=*}
  value=${setting#*=}
  count=$(grep -c "^  $constant: [^;]*;" "$source")
  [ "$count" -eq 1 ] || fail "constant $constant found $count times"
  sed -i "s/^  $constant: [^;]*;/  $constant: $value;/" "$source"
done

# VERIFIER
rumur --quiet --threads "$threads" --deadlock-detection off \
  --output "$out/$name.c" "$source" > "$out/$name.rumur.log" 2>&1 \
  || fail "rumur failed, see $out/$name.rumur.log"
cc -O2 -mcx16 -pthread -o "$out/$name" "$out/$name.c" > "$out/$name.cc.log" 2>&1 \
  || fail "cc failed, see $out/$name.cc.log"

start=$(date +%s)
timeout "$timeout_seconds" "$out/$name" > "$out/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

log=$out/$name.log
states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .* rules fired.*/\1/p' "$log")
[ "$status" -ne 124 ] || fail "timed out after $timeout_seconds s"
[ -n "$states" ] || fail "no state count in $log (exit $status)"
summary="$states states, $seconds s"

# VERDICT
# A broken variant passes only when the verifier reports the error that it was made for.
if [ -z "$expect" ]; then
  [ "$status" -eq 0 ] || fail "exit $status, $summary, see $log"
  grep -q "No error found" "$log" || fail "no verdict in $log"
  if grep -q "not hit" "$log"; then
    fail "cover not hit, $summary, see $log"
  fi
  echo "$name: pass, $summary"
else
  [ "$status" -eq 1 ] || fail "expected an error, exit $status, $summary, see $log"
  found=$(grep -F -- "$expect" "$log" | grep -E 'violated|failed' | head -n 1 | sed 's/^[[:space:]]*//')
  [ -n "$found" ] || fail "error is not the expected one, see $log"
  echo "$name: caught as expected, $summary: $found"
fi
