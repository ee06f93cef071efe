#!/usr/bin/env bash
# Scan shift simulation of one level

set -euo pipefail

level=$1
out=$2
build=${BUILD:-build}
stage=${SCAN_SHIFT_STAGE:-3_place_detail}
variant=${VARIANT:-base}
odb=$build/$level/$variant/$stage.odb

# The base's tree stage restitches the chains, and writes their new order
# beside its database; a later revision keeps the base's order and writes
# its report beside its own databases from placement on
chains=$build/$level/$variant
if [[ $variant == base ]]; then
  case $stage in
    2_*|3_*) chains=$build/$level ;;
  esac
fi
report=${REPORT:-$chains/scan_chains.txt}
order=$chains/scan_order.txt
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
limit=${SCAN_SHIFT_TIMEOUT:-1200}
threads=${SCAN_SHIFT_THREADS:-4}
start=$(date +%s)

# Refuse to start without the database, the report and the tools
for file in "$odb" "$report" "$order"; do
  if [[ ! -f $file ]]; then
    echo "scan_shift: $level: missing $file"
    exit 1
  fi
done
for tool in openroad iverilog vvp yosys python3 timeout; do
  command -v $tool > /dev/null || { echo "scan_shift: $level: $tool is not installed"; exit 1; }
done
mkdir -p "$out"

# Write the placed netlist
echo "scan_shift: $level: writing the netlist of $odb"
ODB=$odb NETLIST=$out/netlist.v openroad -no_init -no_splash -threads "$threads" -exit tests/scan_shift/write_netlist.tcl \
  > "$out/netlist.log" 2>&1 || { tail -n 20 "$out/netlist.log"; echo "scan_shift: $level: write_verilog failed"; exit 1; }

# Stub the partitions at the top, from their RTL port lists
blocks=""
stubs=""
if grep -q "^ *sru_slice \|^ *sru_router " "$out/netlist.v"; then
  echo "scan_shift: $level: partitions become black boxes"
  yosys -q -l "$out/stubs.log" -p "read_slang rtl/sru_pkg.sv $(ls rtl/common/*.sv rtl/slice/*.sv rtl/router/*.sv | tr '\n' ' ') \
    macros/fakeregfile_128x64.sv tb/cells/ICGx1_ASAP7_75t_L.sv --top sru_slice --top sru_router; \
    blackbox =*; write_verilog -noattr -blackboxes $out/partitions.v" > /dev/null \
    || { tail -n 20 "$out/stubs.log"; echo "scan_shift: $level: partition stubs failed"; exit 1; }
  blocks=sru_slice,sru_router
  stubs=$out/partitions.v
fi

# Map the cells to the kit models and write the chain table
python3 tests/scan_shift/prepare.py --level "$level" --netlist "$out/netlist.v" --report "$report" \
  --order "$order" --kit "$kit" --out "$out" --blocks "$blocks" ${PREPARE_ARGS:-} \
  || { echo "scan_shift: $level: FAIL, the netlist or report cannot be simulated"; exit 1; }

# Compile with Icarus
echo "scan_shift: $level: compiling with Icarus"
iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb -I "$out" \
  tests/scan_shift/scan_shift_tb.sv tb/sru_test_pin_check.sv "$out/flops.v" "$out/netlist_sim.v" $stubs \
  macros/fakeregfile_128x64.sv tb/cells/ICGx1_ASAP7_75t_L.sv \
  "$kit"/asap7sc7p5t_*.v "$kit/empty.v" > "$out/compile.log" 2>&1 \
  || { grep -v "sorry: ifnone" "$out/compile.log" | tail -n 20; echo "scan_shift: $level: compile failed"; exit 1; }
echo "scan_shift: $level: compiled in $(( $(date +%s) - start )) s"

# Shift, with a time limit
set +e
timeout "$limit" vvp -n "$out/scan_shift.vvp" ${SCAN_SHIFT_ARGS:-} | tee "$out/run.log" | grep --line-buffered "^scan_shift"
status=${PIPESTATUS[0]}
set -e
if [[ $status -eq 124 ]]; then
  echo "scan_shift: $level: FAIL, timed out after $limit s"
  exit 1
fi
if [[ $status -ne 0 ]] || ! grep -q "^scan_shift: PASS" "$out/run.log"; then
  echo "scan_shift: $level: FAIL after $(( $(date +%s) - start )) s, see $out/run.log"
  exit 1
fi
echo "scan_shift: $level: PASS in $(( $(date +%s) - start )) s"
