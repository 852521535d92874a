#!/bin/bash
set -euo pipefail

if [ $# -lt 3 ]; then
  echo "usage: check.sh OUT NAME MODEL [--expect ERROR] [--rumur OPTIONS] [CONSTANT=VALUE ...]" >&2
  exit 1
fi
out=$1
name=$2
model=$3
shift 3
expect=""
options=""
while [ $# -gt 0 ]; do
  case $1 in
    --expect) expect=$2; shift 2 ;;
    --rumur) options=$2; shift 2 ;;
    *) break ;;
  esac
done

mkdir -p "$out"
cp "$model" "$out/$name.m"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant: " "$out/$name.m"; then
    echo "$name: $model has no constant $constant" >&2
    exit 1
  fi
  sed -i "s/^\(  $constant:\) [^;]*;/\1 $value;/" "$out/$name.m"
done

rumur --quiet --threads "${THREADS:-4}" --pack-state off $options \
  --output "$out/$name.c" "$out/$name.m"
cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

# A verifier that runs past five minutes has outgrown its sizes.
start=$(date +%s)
status=0
timeout 300 "$out/$name" > "$out/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$out/$name.log" | tail -n 1)
found=$(grep -A 2 "error trace for the error" "$out/$name.log" | tail -n 1 | sed 's/^[[:space:]]*//' || true)
echo "$name: ${states:-?} states, ${seconds} s, exit $status${found:+, $found}"

if [ "$status" -eq 124 ]; then
  echo "$name: time-out" >&2
  exit 1
fi
# With --expect the run must fail with that error, otherwise it must find none.
if [ -z "$expect" ]; then
  if [ "$status" -ne 0 ] || ! grep -q "No error found" "$out/$name.log"; then
    echo "$name: failed, see $out/$name.log" >&2
    exit 1
  fi
else
  if [ "$status" -eq 0 ] || [[ "$found" != *"$expect"* ]]; then
    echo "$name: expected the error \"$expect\"" >&2
    exit 1
  fi
fi
