#!/usr/bin/env bash
# Usage: run.sh [--out DIR] [--drop FILE:LINE]
# --drop removes one line (for example a reset assignment) from the copy of rtl/FILE.
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/xcheck
drop=
while [[ $# -gt 0 ]]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --drop) drop=$2; shift 2 ;;
    *) echo "xcheck: unknown argument $1" >&2; exit 2 ;;
  esac
done

check_from=8        # clk rising edges after rst_n falls
period_ps=1000      # the testbench's clk

fail() {
  echo "xcheck: $*"
  echo "XCHECK FAIL"
  exit 1
}

command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"
rm -rf "$out/rtl" "$out/xcheck.vvp" "$out/selects.log" "$out/build.log" "$out/build_messages.log" "$out/sim.log"
mkdir -p "$out/rtl"

# SOURCES
for source in rtl/*.sv; do
  python3 tests/xcheck/icarus_selects.py "$source" "$out/rtl/${source##*/}" >> "$out/selects.log" \
    || fail "cannot rewrite $source"
done
echo "xcheck: $(wc -l < "$out/selects.log") selects rewritten for Icarus, listed in $out/selects.log"

if [[ -n $drop ]]; then
  python3 - "$out/rtl/${drop%%:*}" "${drop#*:}" <<'PY' || fail "cannot drop '${drop#*:}' from ${drop%%:*}"
import sys
path, text = sys.argv[1], sys.argv[2]
lines = open(path).read().split("\n")
hits = [number for number, line in enumerate(lines) if line.strip() == text]
if len(hits) != 1:
    sys.exit(f"{len(hits)} lines of {path} read '{text}', one expected")
del lines[hits[0]]
open(path, "w").write("\n".join(lines))
PY
  echo "xcheck: copy of ${drop%%:*} without '${drop#*:}'"
fi

# BUILD
# The partition's concurrent assertions are skipped; the top's are immediate ones.
iverilog -g2012 -gsupported-assertions -I tb -P xcheck_tb.CHECK_FROM=$check_from -s xcheck_tb -o "$out/xcheck.vvp" \
  tests/xcheck/xcheck_tb.sv "$out"/rtl/*.sv tb/models/fakeregfile_128x64.sv tb/cells/ICGx1_ASAP7_75t_R.sv \
  > "$out/build.log" 2>&1 || { grep -v "constant selects in always_" "$out/build.log" | head -20; fail "iverilog failed"; }

# Only the note on whole-array sensitivity of always_comb is expected
if grep -v "sorry: constant selects in always_\* processes are not fully supported" "$out/build.log" > "$out/build_messages.log"; then
  head -20 "$out/build_messages.log"
  fail "unexpected iverilog messages, see $out/build.log"
fi

# RUN
status=0
timeout 120 vvp -n "$out/xcheck.vvp" > "$out/sim.log" 2>&1 || status=$?
grep "^xcheck:" "$out/sim.log" || true
[[ $status -eq 0 ]] || fail "vvp ended with status $status"

# Assertion messages count from the same cycle as the outputs
late=0
while read -r time; do
  cycle=$(( (time + period_ps / 2) / period_ps ))
  if (( cycle >= check_from )); then
    late=$((late + 1))
  fi
done < <(grep -A1 "^ERROR:" "$out/sim.log" | sed -n 's/^ *Time: \([0-9]*\).*/\1/p')
messages=$(grep -c "^ERROR:" "$out/sim.log" || true)
echo "xcheck: $messages assertion messages, $late from cycle $check_from on"
(( late == 0 )) || fail "assertions failed after reset"
[[ $messages -eq $(grep -c "^ *Time: " "$out/sim.log" || true) ]] || fail "an assertion message without its time"
grep -qx "XCHECK PASS" "$out/sim.log" || fail "the testbench did not pass"
echo "XCHECK PASS"
