#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL:-$root/rtl}
seed=${SEED:-1}
build=$root/build/smoke
# kit clock gate model, read in place
cells=/opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

fail() {
  echo "SMOKE FAIL $*"
  exit 1
}

for file in $rtl/sce.v $rtl/sce_gfmul.v $cells; do
  [ -f $file ] || fail "missing $file"
done

sources="$rtl/*.v $root/tb/fakeram_256x128.v $cells $root/tests/smoke/sce_smoke_tb.sv"
mkdir -p $build

# the forced collision run must stop on the bank assertion exactly once, and reach its end
collision() {
  count=$(grep -c "$2" $build/$1_collision.log || true)
  grep -q "^SMOKE collision forced" $build/$1_collision.log || fail "$1 collision run did not reach the forced edge"
  [ "$count" -eq 1 ] || fail "$1 collision run gave $count bank assertion failures, 1 expected"
  echo "SMOKE $1 collision: $(grep "^SMOKE collision" $build/$1_collision.log), $(grep "$2" $build/$1_collision.log)"
}

echo "icarus"
iverilog -g2012 -o $build/smoke.vvp -s sce_smoke_tb $sources 2>&1 | grep -v "sorry: ifnone" || true
vvp -n $build/smoke.vvp | tee $build/icarus.log
grep -q "^SMOKE PASS" $build/icarus.log || fail "icarus gave no pass"
if grep -q "SMOKE FAIL\|SMOKE error\|ERROR" $build/icarus.log; then
  fail "icarus reported an error"
fi
vvp -n $build/smoke.vvp +collision > $build/icarus_collision.log 2>&1 || true
collision icarus "^ERROR: .*sce\.v:[0-9]*:"

# every register and memory word starts at a random value
echo "verilator"
verilator --binary --timing -j 3 -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --x-initial unique --x-assign unique \
  --top-module sce_smoke_tb -Mdir $build/verilator -o smoke $sources > $build/verilator_build.log 2>&1 \
  || { tail -n 20 $build/verilator_build.log; fail "verilator build"; }
$build/verilator/smoke +verilator+rand+reset+2 +verilator+seed+$seed | tee $build/verilator.log
grep -q "^SMOKE PASS" $build/verilator.log || fail "verilator gave no pass"
if grep -q "SMOKE FAIL\|SMOKE error\|%Error" $build/verilator.log; then
  fail "verilator reported an error"
fi

# a failed assertion stops Verilator at once unless the error limit is raised
$build/verilator/smoke +collision +verilator+rand+reset+2 +verilator+seed+$seed +verilator+error+limit+100 \
  > $build/verilator_collision.log 2>&1 || true
collision verilator "%Error: .*sce\.v:[0-9]*: Assertion failed"
echo "SMOKE PASS"
