#!/usr/bin/env bash
# Four-state simulation in Poppy
set -u

# run and case folder
# With --selftest the output register of sym_out_valid keeps its own
# unknown state, in a copy of the top's RTL, and the check must fail on it.
cd "$(dirname "$0")/.." || exit 2
selftest=0
if [ "${1:-}" = "--selftest" ]; then
  selftest=1
  shift
fi
test_name=${1:-reset_both}
cases=${2:-tests/cases}
out=build/bench/four_state
[ "$selftest" -eq 1 ] && out=build/bench/four_state_selftest
log=$out/$test_name.log

# tools and inputs
name=four_state
source tools/bench_inputs.sh

# bad input
mkdir -p "$out"
if [ "$selftest" -eq 1 ]; then
  good='    sym_out_valid <= core_rst_n \& tile_out_valid\[0\];'
  bad='    sym_out_valid <= sym_out_valid ^ (core_rst_n \& tile_out_valid[0]);'
  sed "s/^$good\$/$bad/" rtl/louvar_cpr.sv > "$out/louvar_cpr.sv"
  if cmp -s rtl/louvar_cpr.sv "$out/louvar_cpr.sv"; then
    echo "four_state: the self-test's patch no longer applies to rtl/louvar_cpr.sv" >&2
    exit 2
  fi
  files=$(echo "$files" | sed "s#rtl/louvar_cpr.sv#$out/louvar_cpr.sv#")
fi

# compile and run
# FOUR_STATE_PLUSARGS adds the bench's own options, such as a self-test
# input of a run.
echo "four_state: $test_name from $cases in four states, log in $log ${FOUR_STATE_PLUSARGS:-}"
poppy sim --timescale 1ns/1ps --threads 1 --build-threads 4 --seed 1 --top louvar_cpr_tb $files \
  "+test=$test_name" "+cases=$cases" +xcheck +period_ns=0.6667 ${FOUR_STATE_PLUSARGS:-} > "$log" 2>&1
status=$?
grep -v " symbol " "$log" | grep -E "^$test_name: |^AXI edge " | tail -20

# verdict
last=$(grep -v '^\s*$' "$log" | grep -Ev '^(- |FIGURE )' | tail -1)
checked=$(sed -n "s/^$test_name: four-state check of \([0-9]*\) cycles, \([0-9]*\) with unknown control outputs$/\1 \2/p" "$log")
if [ "$selftest" -eq 1 ]; then
  if [ -n "$checked" ] && [ "${checked#* }" -gt 0 ]; then
    echo "four_state: self-test PASS, the check failed on the bad input with ${checked#* } of ${checked% *} cycles unknown"
    exit 0
  fi
  echo "four_state: self-test FAIL, the bad input gave '${checked:-no count}' (status $status, last line '$last')" >&2
  exit 1
fi
if [ "$status" -ne 0 ]; then
  echo "four_state: FAIL, the simulator exited with $status" >&2
  exit 1
fi
if [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
  echo "four_state: FAIL, the run ends with '$last'" >&2
  exit 1
fi
if [ -z "$checked" ] || [ "${checked% *}" -eq 0 ] || [ "${checked#* }" -ne 0 ]; then
  echo "four_state: FAIL, unknown control outputs or no cycle checked ('${checked:-no count}')" >&2
  exit 1
fi
echo "four_state: PASS, ${checked% *} cycles without an unknown control output"
