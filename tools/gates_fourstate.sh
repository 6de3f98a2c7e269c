#!/bin/bash
set -uo pipefail

level=$1
build=$2
pins=$3
top=$4
shift 4
threads=${GATES_THREADS:-2}
mkdir -p "$build"

log="$build/$level.log"
status=0
poppy sim --timescale 1ns/1ps -nospecify --threads "$threads" --build-threads "$threads" \
  --cache "$build/cache_$level" --top "$top" --seed "${GATES_SEED:-1}" "$@" > "$log" 2>&1 || status=$?
grep -E '^(FIGURE|BENCH)|ERROR|rror' "$log" | head -30

# VERDICT
figure() {
  sed -n "s/^FIGURE $1 \([0-9][0-9]*\)$/\1/p" "$log" | tail -1
}

wrappers=$(figure gate_wrappers)
checked=$(figure gate_wrappers_checked)
found_pins=$(figure gate_sram_pins)
edges=$(figure gate_edges_checked)
unknown=$(figure gate_unknown)
in_reset=$(figure gate_unknown_in_unit_reset)
reasons=()

if [ "$status" -ne 0 ]; then
  reasons+=("simulator exit $status")
fi
error_lines=$(grep -v '^BENCH' "$log" | grep -Eic 'error|fatal')
if [ "$error_lines" -ne 0 ]; then
  reasons+=("$error_lines error lines")
fi
if [ "$(grep -c '^BENCH PASS' "$log")" -ne 1 ]; then
  reasons+=("the testbench did not pass")
fi
if [ -z "$wrappers" ] || [ -z "$checked" ] || [ -z "$found_pins" ] || [ -z "$edges" ] || [ -z "$unknown" ] || [ -z "$in_reset" ]; then
  reasons+=("a gate figure is missing")
else
  [ "$wrappers" -gt 0 ] || reasons+=("no wrapper watched")
  [ "$checked" -eq "$wrappers" ] || reasons+=("$checked of $wrappers wrappers checked")
  [ "$found_pins" -eq "$pins" ] || reasons+=("$found_pins SRAM clock pins watched, $pins expected")
  [ "$edges" -gt 0 ] || reasons+=("no clock edge checked")
  [ "$unknown" -eq 0 ] || reasons+=("$unknown unknown clock values")
fi

if [ "${#reasons[@]}" -ne 0 ]; then
  echo "GATES FAIL $level: $(IFS=,; echo "${reasons[*]}" | sed 's/,/, /g') (log $log)"
  exit 1
fi
echo "GATES PASS $level: $wrappers wrappers, $found_pins SRAM clock pins, $edges clock edges checked, none unknown ($in_reset unknown while a unit was in reset)"
