#!/usr/bin/env bash
# The exit criteria check must fail every run on a partition netlist whose first
# macro is never written.
# Usage: exit_criteria_selftest.sh "exit_criteria.py command" TOP_NETLIST PARTITION_NETLIST WORK_DIR
set -u
check=$1
top=$2
partition=$3
work=$4
rm -rf "$work"
mkdir -p "$work"

# BAD COPY
sed '0,/\.wen_in([^()]*)/s//.wen_in(1'"'"'b0)/' "$partition" > "$work/xbar_rowgroup.v"
if cmp -s "$partition" "$work/xbar_rowgroup.v"; then
  echo "exit-criteria-selftest: no write enable found to tie off in $partition"
  exit 1
fi
diff "$partition" "$work/xbar_rowgroup.v" | sed 's/^/exit-criteria-selftest: /'

# The macro holds packet data of input 0 in every partition, so every run that
# sends traffic must fail. With a fault in every macro the bench sends none and
# expects every engine to fail, so that run passes.
if $check --top-netlist "$top" --partition-netlist "$work/xbar_rowgroup.v" --out "$work/check" \
    --draw ones > "$work/check.log" 2>&1; then
  cat "$work/check.log"
  echo "exit-criteria-selftest: the check passed a partition with a macro never written"
  exit 1
fi
grep "^exit_criteria: [a-z_=,0-9]* ones \|^exit_criteria: compiled" "$work/check.log"
missed=0
for run in workload,seed=1 workload,seed=2 workload,seed=3 latency mbist mbist,sram_fault=u_rowgroup2; do
  if ! grep -q "^exit_criteria: $run ones FAIL" "$work/check.log"; then
    echo "exit-criteria-selftest: the $run run did not fail"
    missed=$((missed + 1))
  fi
done
if (( missed )) || ! grep -q "^EXIT CRITERIA FAIL" "$work/check.log"; then
  echo "exit-criteria-selftest: the bad copy was not caught as expected (see $work/check.log)"
  exit 1
fi
echo "exit-criteria-selftest: failed as expected"
