#!/bin/bash
set -u
level=$1
source=${SCAN_SELFTEST_DB:-build/$level/5_place.odb}
out=${CHECKS_OUT:-build/checks}/selftest/scan_shift/$level
mkdir -p "$out"

# The netlist is written from the placed database, where the chains are stitched, so that the
# self-test does not wait for a routed netlist.
write_netlist() {
  CASE=$1 SOURCE_DB=$source NETLIST=$out/$1.v openroad -exit -no_init tests/cases/checks/scan_shift_bad.tcl \
    < /dev/null > "$out/$1.copy.log" 2>&1 && [ -s "$out/$1.v" ]
}

run_check() {
  make --no-print-directory -s -f checks/checks.mk check-scan-shift LEVEL="$level" \
    SHIFT_NETLIST="$out/$1.v" SHIFT_OUT="$out/$1" < /dev/null > "$out/$1.log" 2>&1
}

verdicts() {
  grep -E ' (PASS|FAIL)$' "$1" | awk '{print $1, $NF}'
}

if ! write_netlist good; then
  echo "scan-shift self-test FAIL: no netlist written from $source"
  exit 1
fi
if ! run_check good; then
  cat "$out/good.log"
  echo "scan-shift self-test FAIL: the netlist of $source does not pass, so the bad copies prove nothing"
  exit 1
fi
verdicts "$out/good.log" > "$out/good.verdicts"

# each bad copy must turn exactly these verdicts from PASS to FAIL
case $level in
  dmx_top)
    cases="broken scan-chain-64,scan-flops,scan-shift nothing.follows
crossed scan-chain-3,scan-chain-4,scan-shift enters.u_lane0.chain.4,.not.u_lane0.chain.3"
    ;;
  *)
    cases="broken scan-chain-2,scan-flops,scan-shift nothing.follows
swapped scan-chain-0,scan-shift not.324"
    ;;
esac
failed=0
while read -r case lines reason; do
  if ! write_netlist "$case"; then
    echo "$case: the bad copy was not written"
    failed=1
    continue
  fi
  if run_check "$case"; then
    echo "$case: the check passed the bad copy"
    failed=1
    continue
  fi
  verdicts "$out/$case.log" > "$out/$case.verdicts"
  changed=$(diff "$out/good.verdicts" "$out/$case.verdicts" | awk '/^>/ {print $2}' | paste -sd, -)
  first=${lines%%,*}
  if [ "$changed" != "$lines" ]; then
    echo "$case: expected $lines to fail, verdicts changed: $changed"
    failed=1
  elif ! grep -E "^$first .*$reason" "$out/$case.log" > /dev/null; then
    echo "$case: $first failed without naming the fault"
    failed=1
  else
    echo "$case: $(grep "^$first " "$out/$case.log")"
  fi
done <<EOF
$cases
EOF

if [ $failed -ne 0 ]; then
  echo "scan-shift self-test FAIL"
  exit 1
fi
echo "scan-shift self-test PASS"
