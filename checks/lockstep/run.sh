#!/bin/bash
# usage: checks/lockstep/run.sh [--plant-test] [--plant PLANT]... [BUILD]
# LOCKSTEP_SEEDS (default "1 2"), LOCKSTEP_BUILD (default build/lockstep), LOCKSTEP_RTL (default rtl),
# LOCKSTEP_REFERENCE (default ref/release_1_1), LOCKSTEP_PREFIX (the reference's module prefix, default r11_),
# LOCKSTEP_RELEASES (reference and design as named in the verdicts, default "1.1 2.0"), LOCKSTEP_PLANT (same
# as --plant), LOCKSTEP_SWEEPS, LOCKSTEP_CYCLES (the run's cycle budget), LOCKSTEP_TIMEOUT (seconds a run may
# take), LOCKSTEP_EXCEPT (read data bits left out of the comparison, default none) and LOCKSTEP_ENABLE_ZERO
# (IRQ_ENABLE bits that no write sets, hexadecimal, default none).
# A plant is a port whose design output is delayed by one core cycle, s_axi_rdata@OFFSET:BITS, which flips
# BITS of the design's read data while it holds a read of OFFSET, or enable_zero, which lets the stimulus
# write the bits of LOCKSTEP_ENABLE_ZERO. LOCKSTEP_EXCEPT is a list of s_axi_rdata@OFFSET:BITS, the bits not
# compared while the read data holds a read of OFFSET. OFFSET is a byte offset in hexadecimal (00 to 1c) and
# BITS a hexadecimal mask.

set -u

fail() {
  echo "LOCKSTEP FAIL $*"
  exit 1
}

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/checks/lockstep

plants=${LOCKSTEP_PLANT:-}
build=
while [ $# -gt 0 ]; do
  case "$1" in
    --plant-test) plants="${plants:-res_valid}" ;;
    --plant) [ $# -ge 2 ] || fail "--plant needs a port"; plants="$plants $2"; shift ;;
    -*) fail "unknown option $1" ;;
    *) [ -z "$build" ] || fail "more than one build folder"; build=$1 ;;
  esac
  shift
done
plants=$(echo $plants)

# s_axi_rdata@OFFSET:BITS into $offset and $bits, both as the bench reads them
read_data_item() {
  [[ $1 =~ ^s_axi_rdata@([0-9a-fA-F]{1,2}):([0-9a-fA-F]{1,8})$ ]] || return 1
  offset=$(( 16#${BASH_REMATCH[1]} ))
  bits=$(( 16#${BASH_REMATCH[2]} ))
  [ $(( offset % 4 )) -eq 0 ] && [ $offset -le 28 ] && [ $bits -ne 0 ] || return 1
  printf -v offset '%02x' $offset
  printf -v bits '%08x' $bits
}

for plant in $plants; do
  case "$plant" in
    s_axi_rdata@*) read_data_item "$plant" || fail "plant $plant is not s_axi_rdata@OFFSET:BITS" ;;
    enable_zero) [ -n "${LOCKSTEP_ENABLE_ZERO:-}" ] || fail "plant enable_zero needs LOCKSTEP_ENABLE_ZERO" ;;
  esac
done

# exceptions, merged by offset
declare -A excepted=()
exceptions=$(echo ${LOCKSTEP_EXCEPT:-})
for item in $exceptions; do
  read_data_item "$item" || fail "exception $item is not s_axi_rdata@OFFSET:BITS"
  excepted[$offset]=$(printf '%08x' $(( 16#${excepted[$offset]:-0} | 16#$bits )))
done
settings=()
for offset in "${!excepted[@]}"; do
  settings+=("+except_rdata_$offset=${excepted[$offset]}")
done
enable_zero=${LOCKSTEP_ENABLE_ZERO:-}
if [ -n "$enable_zero" ]; then
  [[ $enable_zero =~ ^[0-9a-fA-F]{1,8}$ ]] || fail "LOCKSTEP_ENABLE_ZERO=$enable_zero is not a hexadecimal mask"
  settings+=("+enable_zero=$enable_zero")
fi
read -r reference_release design_release extra <<< "${LOCKSTEP_RELEASES:-1.1 2.0}"
[ -n "$design_release" ] && [ -z "$extra" ] || fail "LOCKSTEP_RELEASES must name two releases"
settings+=("+old_release=$reference_release" "+new_release=$design_release")
build=${build:-${LOCKSTEP_BUILD:-$root/build/lockstep}}
seeds=${LOCKSTEP_SEEDS:-1 2}
sweeps=${LOCKSTEP_SWEEPS:-12}
budget=${LOCKSTEP_CYCLES:+"+cycles=$LOCKSTEP_CYCLES"}
limit=${LOCKSTEP_TIMEOUT:-300}
design=${LOCKSTEP_RTL:-$root/rtl}
reference=${LOCKSTEP_REFERENCE:-$root/ref/release_1_1}
prefix=${LOCKSTEP_PREFIX:-r11_}
cells=${CELLS:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v}
bench=$here/lockstep_tb.sv
ram=$root/tb/fakeram_256x128.v

# tools and inputs
for tool in verilator timeout sha256sum cut date sed grep tail; do
  command -v $tool > /dev/null || fail "no $tool on PATH"
done
version=$(verilator --version 2>&1 | head -n 1)
[ -n "$seeds" ] || fail "LOCKSTEP_SEEDS is empty"
[[ $prefix =~ ^[A-Za-z][A-Za-z0-9]*_$ ]] || fail "LOCKSTEP_PREFIX=$prefix is not a word ending in _"
for dir in "$design" "$reference"; do
  [ -d "$dir" ] || fail "missing RTL folder $dir"
done
design=$(cd "$design" && pwd)
reference=$(cd "$reference" && pwd)
[ "$design" != "$reference" ] || fail "the design and the reference are one folder, $design"
for file in "$bench" "$ram" "$cells" "$design/sce.v" "$reference/${prefix}sce.v"; do
  [ -f "$file" ] || fail "missing $file"
done
grep -q "^[[:space:]]*module[[:space:]]\+${prefix}sce\>" "$reference"/*.v || fail "no module ${prefix}sce in $reference"
grep -q "^[[:space:]]*module[[:space:]]\+sce" "$reference"/*.v && fail "$reference declares a module named sce*"
grep -q "^[[:space:]]*module[[:space:]]\+sce\>" "$design"/*.v || fail "no module sce in $design"
grep -q "^[[:space:]]*module[[:space:]]\+${prefix}" "$design"/*.v && fail "$design declares a module named ${prefix}*"

mkdir -p "$build" || fail "cannot make $build"
build=$(cd "$build" && pwd)

# build, skipped when the stamp of every input and of the command matches the last build
sources=("$bench" "$ram" "$cells" "$reference"/*.v "$design"/*.v)
command=(verilator --binary -j 4 --timing --assert --top-module lockstep_tb -Wno-fatal -Wno-lint -Wno-style
  +define+LOCKSTEP_REFERENCE=${prefix}sce --Mdir "$build/obj" -o lockstep "${sources[@]}")
stamp=$({ echo "$version"; echo "${command[*]}"; sha256sum "${sources[@]}"; } | sha256sum | cut -d ' ' -f 1)
if [ -x "$build/obj/lockstep" ] && [ "$(cat "$build/stamp" 2> /dev/null)" = "$stamp" ]; then
  echo "lockstep bench in $build/obj is up to date"
else
  rm -rf "$build/obj" "$build/stamp"
  echo "building the lockstep bench in $build/obj with $version"
  start=$(date +%s)
  "${command[@]}" > "$build/build.log" 2>&1 \
    || { tail -n 30 "$build/build.log"
         fail "verilator build ($version; 5.032 cannot read the kit's UDP tables, 5.046 can), see $build/build.log"; }
  [ -x "$build/obj/lockstep" ] || fail "no $build/obj/lockstep after the build"
  echo "$stamp" > "$build/stamp"
  echo "built in $(( $(date +%s) - start )) s"
fi

# one run, its verdict line in $line and its exit code in $code
run() {
  local log=$1
  shift
  local start
  start=$(date +%s)
  timeout "$limit" "$build/obj/lockstep" "${settings[@]}" "$@" > "$log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  line=$(grep -m 1 "^LOCKSTEP \(PASS\|FAIL\)" "$log")
  [ $code -ne 124 ] || line="LOCKSTEP FAIL timed out after $limit s"
}

status=0
if [ -n "$plants" ]; then
  # each plant must fail the run, a difference on its own port and enable_zero on the stimulus check
  seed=${seeds%% *}
  for plant in $plants; do
    case "$plant" in
      s_axi_rdata@*)
        read_data_item "$plant"
        name=s_axi_rdata_${offset}_$bits
        setting=+flip_rdata_$offset=$bits
        expected="LOCKSTEP FAIL port s_axi_rdata " ;;
      enable_zero)
        name=$plant
        setting=+plant_enable_zero
        expected="LOCKSTEP FAIL stimulus wrote " ;;
      *)
        name=$plant
        setting=+plant=$plant
        expected="LOCKSTEP FAIL port $plant " ;;
    esac
    run "$build/plant_$name.log" +seed=$seed +sweeps=$sweeps $budget $setting
    case "$line" in
      "$expected"*) echo "LOCKSTEP PLANT PASS $plant, seed $seed, $seconds s: $line" ;;
      "") echo "LOCKSTEP PLANT FAIL $plant, seed $seed: no verdict (exit $code), see $build/plant_$name.log"; status=1 ;;
      *) echo "LOCKSTEP PLANT FAIL $plant, seed $seed: $line"; status=1 ;;
    esac
  done
  [ $status -eq 0 ] && echo "LOCKSTEP PLANT PASS every planted difference failed on its port ($plants)" \
    || echo "LOCKSTEP PLANT FAIL, logs in $build"
  exit $status
fi

for seed in $seeds; do
  log=$build/seed_$seed.log
  run "$log" +seed=$seed +sweeps=$sweeps $budget
  [ -n "$line" ] || line="LOCKSTEP FAIL seed $seed: no verdict (exit $code), see $log"
  case "$line" in
    "LOCKSTEP PASS"*)
      if [ $code -ne 0 ]; then
        line="LOCKSTEP FAIL seed $seed: exit $code after a pass line, see $log"
        status=1
      elif grep -q "^%Error\|Assertion failed" "$log"; then
        line="LOCKSTEP FAIL seed $seed: $(grep -m 1 "^%Error\|Assertion failed" "$log")"
        status=1
      fi ;;
    *) status=1 ;;
  esac
  echo "$line ($seconds s)"
  [ $status -eq 0 ] || grep "^coverage:" "$log"
done
if [ -n "$exceptions$enable_zero" ]; then
  held=${enable_zero:+"bits $enable_zero held at 0"}
  echo "lockstep settings: excepted ${exceptions:-nothing}, IRQ_ENABLE ${held:-written freely}"
fi
[ $status -eq 0 ] && echo "LOCKSTEP PASS all seeds ($seeds)" || echo "LOCKSTEP FAIL on a seed, logs in $build"
exit $status
