#!/bin/bash
# usage: tests/lockstep/run.sh WORK NETLIST
#
# Runs the project's bench on the top's RTL and on its final NETLIST side by side
# (tests/lockstep/timc_lockstep.sv), every run of the bench that designs/timc.json lists, and
# fails unless each run compares cycles and finds every output of the netlist equal to the RTL's.
# The lanes are their RTL on both sides, the SRAMs the kit's models and the PHY the bench's model.
# Every register starts at 0 on both sides (+verilator+rand+reset+0), and comparison starts
# with the bench's first reset.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$1
netlist=$2
jobs=${LOCKSTEP_JOBS:-4}
build_limit=${LOCKSTEP_BUILD_TIMEOUT:-2400}
run_limit=${LOCKSTEP_RUN_TIMEOUT:-600}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

fail() {
  echo "FAIL $1"
  echo "LOCKSTEP FAIL"
  exit 1
}

rm -rf "$work"
mkdir -p "$work"
cd "$root" || exit 1
[ -f "$netlist" ] || fail "no netlist $netlist"

# cell models from Liberty, and the clock gates that read_liberty leaves out
cell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
yosys -q -p "read_liberty -ignore_miss_func $cell_lib; write_verilog -noattr $work/cells.v" \
  > "$work/cells.log" 2>&1 || fail "cell models, see $work/cells.log"

# the netlist's top and the RTL's top under names of their own
sed -E 's/^module timc \(/module timc_netlist (/' "$netlist" > "$work/timc_netlist.v"
grep -q '^module timc_netlist (' "$work/timc_netlist.v" || fail "no module timc in $netlist"
sed -E 's/^module timc \(/module timc_rtl (/' rtl/timc.sv > "$work/timc_rtl.sv"
grep -q '^module timc_rtl (' "$work/timc_rtl.sv" || fail "no module timc in rtl/timc.sv"

# the RTL of designs/timc.json but its top and the PHY's black box
rtl=()
while read -r file; do
  case "$file" in
    rtl/timc.sv) rtl+=("$work/timc_rtl.sv") ;;
    rtl/adc_phy.sv) ;;
    *) rtl+=("$file") ;;
  esac
done < <(python3 -c 'import json; print("\n".join(json.load(open("designs/timc.json"))["files"]))')

models=("$work/cells.v" tests/scan/clock_gate_cells.v tb/adc_phy_pkg.sv tb/adc_phy_model.sv)
for sram in $(grep -ohw 'RM_IHPSG13_1P_[0-9a-z_]*' "$work/timc_netlist.v" rtl/*.sv | sort -u); do
  models+=("$kit/sg13g2_sram/verilog/$sram.v")
done
models+=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")

# The C++ is compiled without optimization: the runs take seconds, the build minutes less.
timeout "$build_limit" verilator --binary --timing -j "$jobs" --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= --top-module timc_tb --Mdir "$work/obj" -o bench -Itb -Irtl \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  "${models[@]}" "$work/timc_netlist.v" "${rtl[@]}" tests/lockstep/timc_lockstep.sv \
  tb/timc_model.sv tb/timc_tb.sv > "$work/build.log" 2>&1
status=$?
[ "$status" -eq 124 ] && fail "build timed out after $build_limit s"
[ "$status" -eq 0 ] || fail "build, see $work/build.log"

period=$(python3 -c 'import json; print(json.load(open("designs/timc.json"))["clocks"][0]["period_ns"])')
failed=0
index=0
while read -r plusargs; do
  index=$((index + 1))
  log=$work/run$index.log
  # shellcheck disable=SC2086
  timeout "$run_limit" "$work/obj/bench" $plusargs +period_ns="$period" +verilator+rand+reset+0 \
    > "$log" 2>&1
  status=$?
  result=$(grep -m1 '^LOCKSTEP ' "$log")
  if [ "$status" -eq 124 ]; then
    echo "FAIL $plusargs: timed out after $run_limit s"
    failed=1
  elif [ "$status" -ne 0 ]; then
    echo "FAIL $plusargs: the simulation exited with $status, see $log"
    failed=1
  elif [ -z "$result" ]; then
    echo "FAIL $plusargs: no lockstep result in $log"
    failed=1
  elif grep -q '^LOCKSTEP MISMATCH\|^LOCKSTEP FAIL' "$log" || ! grep -q '^LOCKSTEP PASS' "$log"; then
    echo "FAIL $plusargs: $(grep -m3 '^LOCKSTEP' "$log" | tr '\n' ' ')"
    failed=1
  else
    echo "ok   $plusargs: ${result#LOCKSTEP PASS: }"
  fi
done < <(python3 -c 'import json; print("\n".join(json.load(open("designs/timc.json"))["bench"]["plusargs"]))')
[ "$index" -gt 0 ] || fail "no run of the bench listed in designs/timc.json"
if [ "$failed" -ne 0 ]; then
  echo "LOCKSTEP FAIL"
  exit 1
fi
echo "LOCKSTEP PASS"
