#!/usr/bin/env bash
# The scan shift check must pass on the partition netlist and fail on each bad
# copy below, for the reason expected.
# Usage: scan_shift_selftest.sh "scan_shift.py command" NETLIST WORK_DIR JOBS
set -u
check=$1
netlist=$2
work=$3
jobs=$4
root=$(pwd)
rm -rf "$work"
mkdir -p "$work"

# BAD COPIES
for fault in tie open swap skip; do
  python3 "$root/flow/checks/scan_mutate.py" $fault "$netlist" "$work/$fault.v" > "$work/$fault.mutate.log" 2>&1 \
    || { cat "$work/$fault.mutate.log"; echo "scan-shift-selftest: cannot write the $fault copy"; exit 1; }
  sed "s/^/scan-shift-selftest $fault: /" "$work/$fault.mutate.log"
done

# The good run gives the longest chain, so the limit case waits for it
expect_pass() {
  if $check --top xbar_rowgroup --netlist "$netlist" --out "$work/good" > "$work/good.log" 2>&1; then
    echo "scan-shift-selftest good: passed ($(grep -m1 "flops in" "$work/good.log"))"
    return 0
  fi
  echo "scan-shift-selftest good: the check failed on $netlist (see $work/good.log)"
  return 1
}

expect_failure() {
  local name=$1 pattern=$2
  shift 2
  local log=$work/$name.log
  if $check --top xbar_rowgroup --out "$work/$name" "$@" > "$log" 2>&1; then
    echo "scan-shift-selftest $name: the check passed a bad input"
  elif ! grep -q -- "$pattern" "$log"; then
    echo "scan-shift-selftest $name: the check failed without '$pattern' (see $log)"
  else
    echo "scan-shift-selftest $name: failed as expected ($(grep -m1 -- "$pattern" "$log"))"
    return 0
  fi
  return 1
}

# Each run is single-threaded, so up to JOBS of them go side by side
launch() {
  local name=$1
  shift
  while (( $(jobs -rp | wc -l) >= jobs )); do
    wait -n
  done
  ( "$@" > "$work/$name.result" 2>&1 || touch "$work/$name.missed" ) &
}

launch good expect_pass
launch tie expect_failure tie "no shift length" --netlist "$work/tie.v"
launch open expect_failure open "unknown on scan_out" --netlist "$work/open.v"
launch swap expect_failure swap "chain 1 no shift length" --netlist "$work/swap.v"
wait
if [[ -e $work/good.missed ]]; then
  cat "$work/good.result" "$work/good.log"
  exit 1
fi
longest=$(sed -n 's/^scan_shift: chain [0-9]* length //p' "$work/good.log" | sort -n | tail -1)
launch skip expect_failure skip "the chains hold" --netlist "$work/skip.v"
launch limit expect_failure limit "over $((longest - 1))" --netlist "$netlist" --limit $((longest - 1))
launch missing expect_failure missing "not found" --netlist "$work/missing.v"
wait

failures=0
for name in good tie open swap skip limit missing; do
  cat "$work/$name.result" 2> /dev/null || echo "scan-shift-selftest $name: no result"
  if [[ -e $work/$name.missed || ! -e $work/$name.result ]]; then
    failures=$((failures + 1))
  fi
done
if (( failures )); then
  echo "scan-shift-selftest: $failures cases did not end as they must"
  exit 1
fi
echo "scan-shift-selftest: every bad input was caught"
