#!/usr/bin/env bash
# Gate-level four-state check

set -uo pipefail

out=$1
top=$2
slice=$3
router=$4
shift 4
plusargs=("$@")
kit=${KIT:-$FLOW_HOME/platforms/asap7/verilog/stdcell}
limit=${FOUR_STATE_GATES_TIMEOUT:-1800}
minimum=${FOUR_STATE_GATES_MIN_CHECKS:-240}
start=$(date +%s)

finish() {
  echo "four_state_gates: FAIL, $1"
  exit 1
}

remaining() {
  local left=$(( limit - ($(date +%s) - start) ))
  echo $(( left > 0 ? left : 1 ))
}

# Refuse to start without the tools and inputs
for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || finish "$tool is not installed"
done
missing=0
for file in "$top" "$slice" "$router"; do
  if [[ ! -f $file ]]; then
    echo "four_state_gates: missing netlist $file"
    missing=1
  fi
done
(( missing == 0 )) || finish "a netlist is missing"
[[ -d $kit ]] || finish "missing cell models in $kit"
mkdir -p "$out" || finish "cannot create $out"
echo "four_state_gates: netlists $top $slice $router"

# Map the cells to the kit models
timeout "$(remaining)" python3 tests/four_state/prepare_gates.py --netlist "sru=$top" --netlist "sru_slice=$slice" \
  --netlist "sru_router=$router" --kit "$kit" --macro macros/fakeregfile_128x64.sv --out "$out"
status=$?
(( status != 124 )) || finish "timed out while reading the netlists"
(( status == 0 )) || finish "the netlists cannot be simulated"

# Compile with Icarus
echo "four_state_gates: compiling with Icarus"
timeout "$(remaining)" iverilog -g2012 -o "$out/sru_four_state_gates.vvp" -s sru_four_state_tb \
  rtl/sru_pkg.sv tb/sru_test_pin_check.sv tests/four_state/sru_four_state_tb.sv \
  "$out/cells.v" "$out/sru.v" "$out/sru_slice.v" "$out/sru_router.v" macros/fakeregfile_128x64.sv \
  "$kit"/asap7sc7p5t_*.v "$kit/empty.v" > "$out/compile.log" 2>&1
status=$?
(( status != 124 )) || finish "timed out while compiling"
if (( status != 0 )); then
  tail -n 20 "$out/compile.log"
  finish "compile failed, see $out/compile.log"
fi

# Accept only the kit's known ifnone messages from the compiler
grep -v "asap7sc7p5t_SEQ_RVT_TT_220101.v:[0-9]*: sorry: ifnone with an edge-sensitive path is not supported.$" \
  "$out/compile.log" > "$out/compile_unexpected.log"
if [[ -s $out/compile_unexpected.log ]]; then
  head -n 20 "$out/compile_unexpected.log"
  finish "unexpected compiler messages, see $out/compile.log"
fi
echo "four_state_gates: compiled after $(( $(date +%s) - start )) s"

# Simulate, with a time limit
: > "$out/run.log"
timeout "$(remaining)" vvp -n "$out/sru_four_state_gates.vvp" "${plusargs[@]}" >> "$out/run.log" 2>&1 &
simulation=$!
tail -n +1 --pid=$simulation -f "$out/run.log" | grep --line-buffered "^four_state" | head -n 20
wait $simulation
status=$?
(( status != 124 )) || finish "timed out after $limit s"
(( status == 0 )) || finish "the simulation exited with status $status, see $out/run.log"

# Hold the result to the bench's summary line
summary=$(grep "^four_state: \(PASS\|FAIL\)" "$out/run.log" | tail -n 1)
[[ -n $summary ]] || finish "the simulation ended without a result, see $out/run.log"
[[ $summary == "four_state: PASS"* ]] || finish "${summary#four_state: FAIL, }, see $out/run.log"
checks=$(sed -n 's/^four_state: PASS, \([0-9]*\) checks.*/\1/p' <<< "$summary")
[[ -n $checks ]] || finish "cannot read the number of checks from '$summary'"
(( checks >= minimum )) || finish "only $checks checks, at least $minimum expected"
echo "four_state_gates: PASS, $checks checks on the gate-level netlists in $(( $(date +%s) - start )) s"
