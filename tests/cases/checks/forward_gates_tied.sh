#!/bin/sh
set -u
netlist=${1:-build/dmx_top/synth.v}
out=build/checks/selftest/forward_gates
mkdir -p "$out"

run_check() {
  make --no-print-directory -s -f checks/checks.mk check-forward-gates FORWARD_NETLIST="$1" > "$2" 2>&1
}

if ! run_check "$netlist" "$out/good.txt"; then
  cat "$out/good.txt"
  echo "forward-gates self-test FAIL: $netlist does not pass, so the bad copies prove nothing"
  exit 1
fi
grep "^forward-gates" "$out/good.txt" | sed 's/^/good: /'

# north gate, ENA tied to a constant
awk '
  index($0, "\\u_north_clock_gate.u_icg ") { gate = 1 }
  gate && sub(/\.ENA\([^)]*\)/, ".ENA(1'"'"'b1)") { edits++ }
  gate && /\);/ { gate = 0 }
  { print }
  END { exit edits != 1 }
' "$netlist" > "$out/north_constant.v" || {
  echo "forward-gates self-test FAIL: no ENA pin of u_north_clock_gate.u_icg found in $netlist"
  exit 1
}

# east gate, ENA on a new tie cell
awk '
  index($0, "\\u_east_clock_gate.u_icg ") {
    print "  wire selftest_tie_high;"
    print "  TIEHIx1_ASAP7_75t_L selftest_tie_cell (.H(selftest_tie_high));"
    gate = 1
  }
  gate && sub(/\.ENA\([^)]*\)/, ".ENA(selftest_tie_high)") { edits++ }
  gate && /\);/ { gate = 0 }
  { print }
  END { exit edits != 1 }
' "$netlist" > "$out/east_tie.v" || {
  echo "forward-gates self-test FAIL: no ENA pin of u_east_clock_gate.u_icg found in $netlist"
  exit 1
}

status=0
for copy in north_constant east_tie; do
  if run_check "$out/$copy.v" "$out/$copy.txt"; then
    echo "forward-gates self-test FAIL: the check passed $out/$copy.v"
    status=1
    continue
  fi
  grep "^forward-gates" "$out/$copy.txt" | sed "s/^/$copy: /"
done
[ $status -eq 0 ] || exit 1

# each copy must fail on its own gate and for the planted reason only
if grep -q "north_clk .*ENA is tied to 1'b1, .*FAIL$" "$out/north_constant.txt" &&
   grep -q "east_clk .*PASS$" "$out/north_constant.txt" &&
   grep -q "east_clk .*ENA is driven by tie cell selftest_tie_cell (TIEHI.*FAIL$" "$out/east_tie.txt" &&
   grep -q "north_clk .*PASS$" "$out/east_tie.txt"; then
  echo "forward-gates self-test PASS"
else
  echo "forward-gates self-test FAIL: a copy failed for another reason"
  exit 1
fi
