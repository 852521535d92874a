#!/usr/bin/env bash
# Usage: run.sh [--out DIR] [--bound N] [--counter NAME]
# --counter names the link scheduler's credit counter in place of credit_q.
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/credit_loop
bound=4
defines=()
while [[ $# -gt 0 ]]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --bound) bound=$2; shift 2 ;;
    --counter) defines+=("+define+CREDIT_COUNTER=$2"); shift 2 ;;
    *) echo "credit_loop: unknown argument $1" >&2; exit 2 ;;
  esac
done

fail() {
  echo "credit_loop: $*"
  echo "CREDIT LOOP FAIL"
  exit 1
}

command -v verilator > /dev/null || fail "verilator not found"
mkdir -p "$out"

# BUILD
# A probe name that does not resolve stops the build.
verilator --binary --timing --assert -Wno-fatal -j 4 --build-jobs 4 -O1 \
  -Itb --top-module credit_loop_tb --Mdir "$out/obj" -o credit_loop_tb "${defines[@]}" \
  tests/credit_loop/credit_loop_tb.sv rtl/*.sv tb/models/fakeregfile_128x64.sv tb/cells/ICGx1_ASAP7_75t_R.sv \
  > "$out/build.log" 2>&1 || { grep -m 20 "%Error" "$out/build.log"; fail "verilator failed, see $out/build.log"; }

# RUN
status=0
timeout 60 "$out/obj/credit_loop_tb" +bound="$bound" > "$out/sim.log" 2>&1 || status=$?
grep "^credit_loop" "$out/sim.log" || true
[[ $status -eq 0 ]] || fail "simulation ended with status $status, see $out/sim.log"
! grep -q "%Error\|Assertion failed" "$out/sim.log" || fail "the design reported an error"
measured=$(sed -n 's/^credit_loop_cycles \([0-9][0-9]*\)$/\1/p' "$out/sim.log")
[[ -n $measured ]] || fail "no credit_loop_cycles line"
grep -qx "CREDIT LOOP PASS" "$out/sim.log" || fail "the harness did not pass"
(( measured <= bound )) || fail "$measured cycles exceed the bound of $bound"
echo "CREDIT LOOP PASS"
