#!/usr/bin/env bash
# Builds the unit benches in Verilator and runs them; the lane bench over every generated vector.
# Usage: scripts/unit_benches.sh BUILD_FOLDER
set -uo pipefail
cd "$(dirname "$0")/.."
out=$(realpath -m "${1:-build/units}")
mkdir -p "$out"
passed=0
failed=0
open=0

# Runs listed open in signoff/pending; any other failing run fails the script.
open_runs=" "

record() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1))
  elif [ -n "${3:-}" ] && [[ "$open_runs" == *" $3 "* ]]; then
    open=$((open + 1))
    echo "OPEN: $2, listed in signoff/pending"
  else
    failed=$((failed + 1))
    echo "FAILED: $2"
  fi
}

# BUILD
build() {
  local top=$1
  if verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal --top-module "$top" \
       -f "tests/unit/$top.f" $2 --Mdir "$out/$top" > "$out/$top.build.log" 2>&1; then
    return 0
  fi
  tail -20 "$out/$top.build.log"
  return 1
}

# PARTITION AND TOP UNITS
for top in part_tb top_units_tb; do
  if build "$top" ""; then
    "$out/$top/V$top" > "$out/$top.log" 2>&1
    status=$?
    if [ $status -eq 0 ] && grep -qE "^(PASS top_units_tb|part_tb PASSED)" "$out/$top.log"; then
      record 0 "$top"
    else
      record 1 "$top (see $out/$top.log)"
    fi
  else
    record 1 "$top build"
  fi
done

# LANE
python3 tests/unit/gen_lane_vectors.py "$out/lane_vectors" > "$out/lane_vectors.log" 2>&1
record $? "lane vector generation"
if build lane_tb ""; then
  for config in "$out"/lane_vectors/*.cfg; do
    name=$(basename "$config" .cfg)
    for switch in 0 300; do
      log="$out/lane.$name.$switch.log"
      "$out/lane_tb/Vlane_tb" +case="$name" +dir="$out/lane_vectors" +switch=$switch +slow=0 > "$log" 2>&1
      status=$?
      if [ $status -eq 0 ] && grep -q "^PASS $name" "$log" && ! grep -q "^FAIL" "$log"; then
        record 0 "lane $name switch=$switch"
      else
        record 1 "lane $name switch=$switch (see $log)"
      fi
    done

    # token port held off at each chunk end
    log="$out/lane.$name.hold.log"
    "$out/lane_tb/Vlane_tb" +case="$name" +dir="$out/lane_vectors" +switch=0 +slow=0 +hold=200 > "$log" 2>&1
    status=$?
    if [ $status -eq 0 ] && grep -q "^PASS $name" "$log" && ! grep -q "^FAIL" "$log"; then
      record 0 "lane $name hold=200"
    else
      record 1 "lane $name hold=200 (see $log)" "$name.hold"
    fi
  done
else
  record 1 "lane_tb build"
fi

echo "units: $passed passed, $failed failed, $open open"
[ "$failed" -eq 0 ]
