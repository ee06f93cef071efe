#!/usr/bin/env bash
# Gate-level four-state check on broken inputs

set -uo pipefail

out=$1
top=$2
slice=$3
router=$4
instance=${FOUR_STATE_GATES_FAULT:-u_tile.load_ready_reg}
status=0

# Refuse to start without the netlists
for file in "$top" "$slice" "$router"; do
  if [[ ! -f $file ]]; then
    echo "four_state_gates_bad: missing netlist $file"
    echo "four_state_gates_bad: FAIL, a netlist is missing"
    exit 1
  fi
done
mkdir -p "$out/no_apb_reset" "$out/cut_reset"

# Cut the reset of one slice flop in a copy of the slice netlist
python3 tests/cases/four_state_gates_bad/plant_fault.py --netlist "$slice" --instance "$instance" \
  --out "$out/cut_reset/sru_slice_fault.v" || { echo "four_state_gates_bad: FAIL, cannot plant the fault"; exit 1; }

# Run both cases side by side
echo "four_state_gates_bad: running without the APB reset and with the cut slice reset, both must fail"
tests/four_state/run_gates.sh "$out/no_apb_reset" "$top" "$slice" "$router" +skip_apb_reset \
  > "$out/no_apb_reset.log" 2>&1 &
apb_job=$!
tests/four_state/run_gates.sh "$out/cut_reset" "$top" "$out/cut_reset/sru_slice_fault.v" "$router" \
  > "$out/cut_reset.log" 2>&1 &
cut_job=$!
wait $apb_job
apb_status=$?
wait $cut_job
cut_status=$?

# Check that each case failed in the simulation, on the expected output
check() {
  local name=$1 result=$2 log=$3 output=$4
  grep -m 1 "^four_state: unknown" "$log" | sed "s/^/  /"
  grep "^four_state_gates: FAIL" "$log" | sed "s/^/  /"
  if (( result == 0 )); then
    echo "four_state_gates_bad: the $name case passed"
    status=1
  elif ! grep -q "^four_state_gates: FAIL, [0-9]* of [0-9]* checks saw an unknown control output" "$log"; then
    echo "four_state_gates_bad: the $name case failed for another reason, see $log"
    status=1
  elif ! grep -q "^four_state: unknown control output .* $output" "$log"; then
    echo "four_state_gates_bad: the $name case failed without $output, see $log"
    status=1
  else
    echo "four_state_gates_bad: the $name case failed, as it should"
  fi
}
check "no APB reset" $apb_status "$out/no_apb_reset.log" "apb_pready=x"
check "cut slice reset" $cut_status "$out/cut_reset.log" "tile_ld_ready=xxxx"

if (( status != 0 )); then
  echo "four_state_gates_bad: FAIL"
  exit 1
fi
echo "four_state_gates_bad: PASS, both broken inputs fail the gate-level check"
