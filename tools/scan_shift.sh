#!/usr/bin/env bash
# Scan shift simulation in Poppy
set -u

usage="usage: tools/scan_shift.sh cpr_tile|louvar_cpr [--netlist FILE] [--tile-netlist FILE] [--chains FILE] [--out DIR] [--selftest]"
cd "$(dirname "$0")/.." || exit 2
level=${1:-}
case "$level" in
  cpr_tile|louvar_cpr) shift ;;
  *) echo "$usage" >&2; exit 2 ;;
esac
netlist=""
tile_netlist=""
chains_file=""
out=""
selftest=0
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist=${2:-}; shift 2 ;;
    --tile-netlist) tile_netlist=${2:-}; shift 2 ;;
    --chains) chains_file=${2:-}; shift 2 ;;
    --out) out=${2:-}; shift 2 ;;
    --selftest) selftest=1; shift ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done
[ -n "$out" ] || out=build/checks/scan/$level
time_limit=${SCAN_TIME_LIMIT:-3600}

for tool in poppy python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "scan_shift: $tool not found" >&2
    exit 2
  fi
done

# Run one simulation and judge its log: the bench must end with its pass
# line, count every chain as passed, and the simulator must exit with 0.
simulate() {
  local folder=$1
  shift
  mkdir -p "$folder"
  python3 scripts/scan_setup.py "$level" --out "$folder" "$@" || return 2
  local chains
  chains=$(grep -c '^+scan_length_' "$folder/run.f")
  echo "scan_shift: simulating $chains chains of $level, log in $folder/sim.log"
  timeout "$time_limit" poppy sim --threads 4 --build-threads 4 --seed 1 -nospecify \
    --top scan_shift_tb -f "$folder/run.f" > "$folder/sim.log" 2>&1
  local status=$?
  grep -E '^scan_shift: chain|^scan_shift: [0-9]+ passed|ERROR|[Ee]rror' "$folder/sim.log" | head -40
  if [ "$status" -eq 124 ]; then
    echo "scan_shift: the simulation passed its time limit of $time_limit s" >&2
    return 1
  fi
  if [ "$status" -ne 0 ]; then
    echo "scan_shift: the simulator exited with $status" >&2
    return 1
  fi
  if ! grep -q '^SCAN SHIFT PASS$' "$folder/sim.log" || grep -q 'SCAN SHIFT FAIL' "$folder/sim.log" \
    || ! grep -q "^scan_shift: $chains passed, 0 failed$" "$folder/sim.log"; then
    echo "scan_shift: the bench did not pass every chain" >&2
    return 1
  fi
  return 0
}

args=()
[ -n "$netlist" ] && args+=(--netlist "$netlist")
[ -n "$tile_netlist" ] && args+=(--tile-netlist "$tile_netlist")
[ -n "$chains_file" ] && args+=(--chains "$chains_file")
simulate "$out" "${args[@]}"
status=$?

# The self-test cuts the scan input of one flop of the level's own netlist
# off its chain, and the bench must then fail.
if [ "$selftest" -eq 1 ]; then
  bad=$out/selftest
  mkdir -p "$bad"
  source_netlist=$(cat "$out/netlist.txt" 2> /dev/null)
  if [ -z "$source_netlist" ] || ! sed '0,/\.SI(\([^)]*\))/s//.SI(1'"'"'b0)/' "$source_netlist" > "$bad/netlist.v" \
    || cmp -s "$source_netlist" "$bad/netlist.v"; then
    echo "scan_shift: self-test could not cut a scan input in $source_netlist" >&2
    status=1
  else
    echo "scan_shift: self-test with the first SI of $source_netlist tied low"
    bad_args=(--netlist "$bad/netlist.v")
    [ -n "$tile_netlist" ] && bad_args+=(--tile-netlist "$tile_netlist")
    [ -n "$chains_file" ] && bad_args+=(--chains "$chains_file")
    simulate "$bad" "${bad_args[@]}"
    case $? in
      1) echo "scan_shift: self-test caught" ;;
      *) echo "scan_shift: self-test NOT caught" >&2; status=1 ;;
    esac
  fi
fi

if [ "$status" -eq 0 ]; then
  echo "scan_shift: PASS"
else
  echo "scan_shift: FAIL"
  [ "$status" -eq 2 ] || status=1
fi
exit "$status"
