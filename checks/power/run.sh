#!/bin/sh
# usage: checks/power/run.sh [limit], with ODB=database and SPEF=its parasitics (optional) to measure another layout,
# WORKLOAD=the bench's plusargs of the run that gives the windows, and TB=the bench of another release

root=$(cd "$(dirname "$0")/../.." && pwd)
odb=${ODB:-$root/build/flow/results/final.odb}
sdc=${SDC:-$root/constraints/sce_func.sdc}
limit=${1:-15}
period=${PERIOD_NS:-0.941}
seed=${SEED:-1}
workload=${WORKLOAD:-+test=workload}
bench=${TB:-$root/tb/sce_tb.sv}
build=$root/build/checks/power
here=$root/checks/power
kit=/opt/orfs/flow/platforms/asap7/verilog/stdcell
scope=sce_power_top/bench/dut

fail() {
  echo "POWER FAIL $*"
  exit 1
}

for tool in openroad verilator awk sed tac python3; do
  command -v $tool > /dev/null || fail "no $tool"
done

# the scan shift simulation's cell models: the kit's combinational ones read in place, and its own sequential ones
cells="$kit/asap7sc7p5t_AO_RVT_TT_201020.v $kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v $kit/asap7sc7p5t_OA_RVT_TT_201020.v $kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
sources="$here/sce_power_top.sv $bench $root/checks/scan_shift/sequential_cells.v $root/tb/fakeram_256x128.v $cells"
for file in $odb $sdc $here/power.tcl $here/vcd_scope.py $root/checks/scan_shift/netlist.tcl $sources; do
  [ -f $file ] || fail "missing $file"
done
if [ -n "$SPEF" ]; then
  [ -f "$SPEF" ] || fail "missing $SPEF"
fi

rm -rf $build
mkdir -p $build

ODB=$odb NETLIST=$build/written.v openroad -no_init -no_splash -threads 1 -exit $root/checks/scan_shift/netlist.tcl \
  > $build/netlist.log 2>&1
grep "^NETLIST" $build/netlist.log | sed 's/^NETLIST/POWER netlist:/'
grep -q "^NETLIST FAIL" $build/netlist.log && fail "no netlist from $odb"
[ -s $build/written.v ] || { tail -n 20 $build/netlist.log; fail "no netlist from $odb"; }

# The kit models RVT alone. The LVT and SLVT cells have the same functions, so they take the RVT models.
sed 's/^\( *[A-Za-z0-9]*_ASAP7_75t_\)\(L\|SL\) /\1R /' $build/written.v > $build/netlist.v

# the simulation takes seconds, so the 200 MB of traced C++ are compiled unoptimized, which took the build from 7 to 5 minutes
echo "POWER verilator build"
verilator --binary --timing --trace -j 3 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module sce_power_top \
  -Mdir $build/verilator -o power $sources $build/netlist.v > $build/verilator_build.log 2>&1 \
  || { grep "%Error" $build/verilator_build.log | head -n 20; fail "verilator build"; }

# the whole workload first, for its verdict and its windows
run="$build/verilator/power $workload +period_ns=$period +verilator+rand+reset+2 +verilator+seed+$seed"
$run > $build/workload.log 2>&1
grep "^BENCH\|^FIGURE" $build/workload.log | sed 's/^/POWER workload: /'
grep -q "BENCH FAIL\|%Error\|Assertion" $build/workload.log && fail "the workload failed on the netlist"
grep -q "^BENCH PASS" $build/workload.log || fail "the workload gave no verdict on the netlist"

figure() {
  sed -n "s/^FIGURE $1 \([0-9.]*\)$/\1/p" $build/workload.log | tail -n 1
}

for window in full idle; do
  from=$(figure ${window}_start_ns)
  to=$(figure ${window}_end_ns)
  [ -n "$from" ] || fail "the workload printed no ${window}_start_ns"
  [ -n "$to" ] || fail "the workload printed no ${window}_end_ns"
  cycles=$(awk -v from=$from -v to=$to -v period=$period 'BEGIN { printf "%d", (to - from) / period }')
  [ $cycles -gt 0 ] || fail "the $window window from $from to $to ns is empty"

  # The architecture's idle window waits at least 500 cycles for a challenge.
  [ $window = idle ] && [ $cycles -lt 500 ] && fail "the idle window is $cycles cycles, under 500"

  # a second run of the same workload dumps the window alone, and must stop at its end
  $run +dump=$build/$window.vcd +from_ns=$from +to_ns=$to > $build/dump_$window.log 2>&1
  grep -q "BENCH FAIL\|%Error\|Assertion" $build/dump_$window.log && fail "the $window dump run failed"
  first=$(grep -m 1 "^#" $build/$window.vcd)
  last=$(tac $build/$window.vcd | grep -m 1 "^#")
  expected_first=$(awk -v time=$from 'BEGIN { printf "#%.0f", time * 1000 }')
  expected_last=$(awk -v time=$to 'BEGIN { printf "#%.0f", time * 1000 }')
  [ "$first $last" = "$expected_first $expected_last" ] \
    || fail "the $window dump spans ${first#\#} to ${last#\#} ps, not $from to $to ns"
  # only the design's signals, since read_vcd stops on some of the bench's own (vcd_scope.py)
  mv $build/$window.vcd $build/${window}_bench.vcd
  python3 $here/vcd_scope.py $scope $build/${window}_bench.vcd $build/$window.vcd > $build/scope_$window.log 2>&1 \
    || fail "the $window dump has no scope $scope: $(cat $build/scope_$window.log)"
  rm $build/${window}_bench.vcd
  echo "POWER $window window: $from to $to ns, $cycles core_clk cycles, $(du -m $build/$window.vcd | cut -f 1) MB of dump"
done

ODB=$odb SDC=$sdc SPEF=$SPEF FULL_VCD=$build/full.vcd IDLE_VCD=$build/idle.vcd SCOPE=$scope PERIOD_NS=$period \
  IDLE_MAX_PCT=$limit REPORTS=$build openroad -no_init -no_splash -threads 3 -exit $here/power.tcl > $build/power.log 2>&1
grep "^POWER" $build/power.log
grep -q "^POWER PASS" $build/power.log && exit 0
grep -q "^POWER FAIL" $build/power.log || { grep "^Error\|\[ERROR" $build/power.log | head -n 5; fail "power analysis stopped"; }
exit 1
