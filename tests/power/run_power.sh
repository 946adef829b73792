#!/bin/bash
# ==============================================================================
# run_power.sh : gate-level workload run and idle power check
# ==============================================================================

# Usage: run_power.sh [--netlist FILE] [--db FILE] [--spef FILE] [--out DIR]
#                     [--threads N] [--selftest]
set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1

netlist=build/synth/titlis_iqc.v
db=""
spef=""
out=build/power
threads=3
mode=check
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist)  netlist=$2; shift 2 ;;
    --db)       db=$2; shift 2 ;;
    --spef)     spef=$2; shift 2 ;;
    --out)      out=$2; shift 2 ;;
    --threads)  threads=$2; shift 2 ;;
    --selftest) mode=selftest; shift ;;
    *)          echo "usage: $0 [--netlist FILE] [--db FILE] [--spef FILE] [--out DIR] [--threads N] [--selftest]" >&2
                exit 2 ;;
  esac
done

sim_limit=${POWER_SIM_TIMEOUT:-14400}
sta_limit=${POWER_STA_TIMEOUT:-3600}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
python=${PYTHON_EXE:-python3}

fail() {
  echo "POWER IDLE FAIL: $*" >&2
  exit 1
}

seconds() {
  echo $(( $(date +%s) - $1 ))
}

for tool in yosys verilator openroad "$python" timeout md5sum; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# ------------------------------------------------------------------------------
# Settings from design.json
# ------------------------------------------------------------------------------

settings=$("$python" - <<'EOF'
import json, shlex
design = json.load(open("design.json"))
bench = design["bench"]
runs = [p for p in bench["plusargs"] if "+test=workload" in p.split()]
if len(runs) != 1:
    raise SystemExit(f"design.json has {len(runs)} workload runs, expected 1")
print(f"top={shlex.quote(design['top'])}")
print(f"bench_top={shlex.quote(bench['top'])}")
print(f"bench_files={shlex.quote(' '.join(bench['files']))}")
print(f"plusargs={shlex.quote(runs[0] + ' +period_ns=' + str(design['clocks'][0]['period_ns']))}")
print(f"macros={shlex.quote(' '.join(design['macros']))}")
EOF
) || fail "cannot read the workload run from design.json"
eval "$settings"

[ "$bench_top" = titlis_iqc_tb ] || fail "tests/power/power_bench.sv instantiates titlis_iqc_tb, design.json names $bench_top"
scope=power_bench/bench/dut
mkdir -p "$out"

# ------------------------------------------------------------------------------
# Power session
# ------------------------------------------------------------------------------

# $1 log, then NAME=VALUE settings for power_idle.tcl
power_session() {
  local log=$1
  shift
  env DESIGN="$top" PLATFORM_DIR="$platform" MACROS="$macros" \
      SDC_FILE=constraints/func.sdc REPORT_DIR="$out" VCD_SCOPE="$scope" \
      NETLIST="$netlist" ${db:+IN_DB=$db} ${spef:+SPEF=$spef} "$@" \
    timeout "$sta_limit" openroad -exit -no_init -no_splash -threads "$threads" \
      flow/scripts/power_idle.tcl > "$log" 2>&1
}

# ------------------------------------------------------------------------------
# Self-test on the windows of an earlier run
# ------------------------------------------------------------------------------

# Each bad input must fail, and for the reason that it was made for.
if [ "$mode" = selftest ]; then
  for window in full idle; do
    [ -s "$out/$window.vcd" ] || fail "no $out/$window.vcd; run the check first"
  done
  misses=0
  expect_fail() {
    local name=$1 reason=$2
    shift 2
    if power_session "$out/selftest_$name.log" "$@"; then
      echo "selftest $name: the check passed"
      misses=$((misses + 1))
    elif ! grep -q -- "$reason" "$out/selftest_$name.log"; then
      echo "selftest $name: failed without '$reason', see $out/selftest_$name.log"
      misses=$((misses + 1))
    else
      echo "selftest $name: fails as expected ($reason)"
    fi
  }
  expect_fail swapped "of full load, above" VCD_FULL="$out/idle.vcd" VCD_IDLE="$out/full.vcd"
  expect_fail no_idle "window .* is missing or empty" VCD_FULL="$out/full.vcd" VCD_IDLE="$out/none.vcd"
  expect_fail bench_scope "annotation coverage .* below" VCD_FULL="$out/idle.vcd" VCD_IDLE="$out/idle.vcd" \
    VCD_SCOPE=power_bench/bench
  expect_fail no_scope "annotated no pin" VCD_FULL="$out/idle.vcd" VCD_IDLE="$out/idle.vcd" \
    VCD_SCOPE=power_bench/bench/none

  # The window cut must refuse a dump that starts late or ends early.
  first=$(grep -m1 "^#[0-9]" "$out/idle.vcd" | tr -d '#')
  last=$(tail -1 "$out/idle.vcd" | tr -d '#')
  for range in "$((first - 1000)) $last" "$first $((last + 1000))"; do
    read -r from to <<< "$range"
    if "$python" tests/power/vcd_window.py "$out/idle.vcd" "$out/selftest_window.vcd" \
         --start-ps "$from" --end-ps "$to" > "$out/selftest_window.log" 2>&1; then
      echo "selftest window $from to $to ps: the cut passed"
      misses=$((misses + 1))
    else
      echo "selftest window $from to $to ps: fails as expected ($(tail -1 "$out/selftest_window.log"))"
    fi
  done
  rm -f "$out/selftest_window.vcd"

  [ "$misses" -eq 0 ] || fail "$misses self-test case(s) not rejected"
  echo "power idle self-test: 6 bad inputs rejected"
  exit 0
fi

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

[ -s "$netlist" ] || fail "no netlist at $netlist"
[ -z "$db" ] || [ -s "$db" ] || fail "no database at $db"
[ -z "$spef" ] || [ -s "$spef" ] || fail "no SPEF at $spef"

models=$out/models
mkdir -p "$models"
libs=$(ls "$platform"/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{R,L,SL}VT_SS_nldm_2*.lib*) \
  || fail "ASAP7 SS Liberty files missing"
[ "$(echo "$libs" | wc -l)" -eq 15 ] || fail "expected 15 ASAP7 SS Liberty files"

# Clock gates and latches come from tests/power/cells.v, not from Liberty.
{
  for lib in $libs; do echo "read_liberty -ignore_miss_func $lib"; done
  echo "delete DHL* DLL*"
  echo "write_verilog -noattr $models/liberty_cells.v"
} > "$models/liberty_cells.ys"
yosys -q "$models/liberty_cells.ys" > "$models/liberty_cells.log" 2>&1 \
  || fail "yosys cannot write the Liberty models, see $models/liberty_cells.log"

macro_models=""
for macro in $macros; do
  [ -f "macros/$macro.v" ] || fail "no model macros/$macro.v"
  macro_models="$macro_models macros/$macro.v"
done

# Cells without a model and without a signal pin, such as taps, get an empty one.
"$python" - "$netlist" "$models/physical_cells.v" tests/power/cells.v "$models/liberty_cells.v" $macro_models <<'EOF' \
  || fail "netlist cells without a model"
import re, sys
netlist, stubs, *models = sys.argv[1:]
known = set()
for path in models:
    known.update(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))
known.update(re.findall(r"^\s*`POWER_\w+\((\w+)", open("tests/power/cells.v").read(), re.M))
text = open(netlist).read()
used = {}
for cell, body in re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
    if cell in ("module", "input", "output", "wire", "inout", "assign"):
        continue
    used.setdefault(cell, set()).update(re.findall(r"\.(\w+)\s*\(", body))
missing = sorted(c for c in used if c not in known)
bad = [c for c in missing if used[c]]
if bad:
    sys.exit("no model for " + ", ".join(bad))
with open(stubs, "w") as stream:
    for cell in missing:
        stream.write(f"module {cell} ();\nendmodule\n")
print(f"{len(used)} cell types, {len(missing)} without signal pins")
EOF

# ------------------------------------------------------------------------------
# Verilator build
# ------------------------------------------------------------------------------

sim=$out/sim
# Yosys and OpenROAD name many cells _123_, which Verilator traces only with
# --trace-underscore.
sources="tests/power/cells.v $models/liberty_cells.v $models/physical_cells.v $macro_models $netlist $bench_files tests/power/power_bench.sv"
flags="--main --exe --timing --trace --trace-underscore -Wno-fatal -Wno-lint -Wno-style --x-initial unique --top-module power_bench"
stamp=$(cat $sources | md5sum | cut -d' ' -f1)-$(echo "$flags $(verilator --version)" | md5sum | cut -d' ' -f1)

if [ -x "$sim/obj/Vpower_bench" ] && [ "$(cat "$sim/stamp" 2> /dev/null)" = "$stamp" ]; then
  echo "Verilator build: up to date in $sim"
else
  rm -rf "$sim"
  mkdir -p "$sim"
  start=$(date +%s)
  # shellcheck disable=SC2086
  timeout "$sim_limit" verilator $flags -Mdir "$sim/obj" $sources > "$sim/build.log" 2>&1 \
    || fail "Verilator failed, see $sim/build.log"

  # The bench's initial block becomes one coroutine of some 60 MB of C++,
  # which takes half an hour at -Os and a few minutes unoptimized, so its
  # files move to the unoptimized list.
  "$python" - "$sim/obj" <<'EOF' || fail "cannot move the bench coroutine to the unoptimized list"
import pathlib, sys
obj = pathlib.Path(sys.argv[1])
classes = obj / "Vpower_bench_classes.mk"
text = classes.read_text()
slow = "VM_CLASSES_SLOW += \\\n"
for source in sorted(obj.glob("Vpower_bench___024root__*.cpp")):
    entry = f"  {source.stem} \\\n"
    if entry in text and "eval_initial__TOP__Vtiming" in source.read_text():
        text = text.replace(entry, "").replace(slow, slow + entry)
        print(f"unoptimized: {source.name}")
classes.write_text(text)
EOF
  timeout "$sim_limit" make -C "$sim/obj" -f Vpower_bench.mk -j "$threads" >> "$sim/build.log" 2>&1 \
    || fail "C++ build failed, see $sim/build.log"
  echo "$stamp" > "$sim/stamp"
  echo "Verilator build: $(seconds "$start") s"
fi
binary=$sim/obj/Vpower_bench

# ------------------------------------------------------------------------------
# Workload runs
# ------------------------------------------------------------------------------

# The bench must pass on the netlist. POWER_RANDOM_START=1 fills flops and
# memories at random, as the sign-off runs do.
if [ "${POWER_RANDOM_START:-0}" = 1 ]; then
  start_values="+verilator+rand+reset+2 +verilator+seed+1"
else
  start_values="+verilator+rand+reset+0"
fi

check_run() {
  local log=$1
  grep -q "^exit 0$" "$log" || fail "$log: the run exits with $(tail -1 "$log")"
  grep -q "^BENCH PASS$" "$log" || fail "no BENCH PASS in $log: $(grep -m3 'BENCH FAIL\|%Error' "$log")"
  ! grep -q "BENCH FAIL\|%Error\|%Fatal\|Assertion failed" "$log" || fail "failures in $log"
}

figure() {
  local value
  value=$(sed -n "s/^FIGURE $2 \([0-9.]*\)$/\1/p" "$1" | tail -1)
  [ -n "$value" ] || fail "$1 prints no FIGURE $2"
  echo "$value"
}

run_bench() {
  local log=$1
  shift
  # shellcheck disable=SC2086
  timeout "$sim_limit" "$binary" $plusargs $start_values "$@" > "$log" 2>&1
  echo "exit $?" >> "$log"
}

# The first run finds the windows, and then one run a window dumps from its
# start, because OpenSTA reads a whole VCD file as one window.
start=$(date +%s)
run_bench "$sim/workload.log"
check_run "$sim/workload.log"
echo "workload run: $(seconds "$start") s"

windows=""
for name in full_start full_end idle_start idle_end; do
  value=$(figure "$sim/workload.log" "${name}_ns") || exit 1
  windows="$windows $(awk -v ns="$value" 'BEGIN { printf "%.0f", ns * 1000 }')"
done
read -r full_start full_end idle_start idle_end <<< "$windows"
[ "$full_start" -lt "$full_end" ] && [ "$full_end" -le "$idle_start" ] && [ "$idle_start" -lt "$idle_end" ] \
  || fail "windows out of order: full $full_start to $full_end ps, idle $idle_start to $idle_end ps"
echo "windows: full $full_start to $full_end ps, idle $idle_start to $idle_end ps"

start=$(date +%s)
run_bench "$sim/full.log" +dump_file="$sim/full_dump.vcd" +dump_start_ns="$(awk -v ps="$full_start" 'BEGIN { printf "%.3f", ps / 1000 }')" &
full_job=$!
run_bench "$sim/idle.log" +dump_file="$sim/idle_dump.vcd" +dump_start_ns="$(awk -v ps="$idle_start" 'BEGIN { printf "%.3f", ps / 1000 }')" &
idle_job=$!
wait "$full_job" "$idle_job"
for window in full idle; do
  check_run "$sim/$window.log"
  for name in full_start full_end idle_start idle_end; do
    [ "$(figure "$sim/$window.log" "${name}_ns")" = "$(figure "$sim/workload.log" "${name}_ns")" ] \
      || fail "the $window dump run has another $name than the first run"
  done
done
echo "dump runs: $(seconds "$start") s"

"$python" tests/power/vcd_window.py "$sim/full_dump.vcd" "$out/full.vcd" \
  --start-ps "$full_start" --end-ps "$full_end" || fail "cannot cut the full window"
"$python" tests/power/vcd_window.py "$sim/idle_dump.vcd" "$out/idle.vcd" \
  --start-ps "$idle_start" --end-ps "$idle_end" || fail "cannot cut the idle window"
rm -f "$sim/full_dump.vcd" "$sim/idle_dump.vcd"

# ------------------------------------------------------------------------------
# Power at SS
# ------------------------------------------------------------------------------

start=$(date +%s)
power_session "$out/power_idle.log" VCD_FULL="$out/full.vcd" VCD_IDLE="$out/idle.vcd"
status=$?
grep -E "^(parasitics|full load|idle  |idle /|full window|idle window|POWER)" "$out/power_idle.log"
echo "power session: $(seconds "$start") s"
[ "$status" -eq 0 ] || fail "see $out/power_idle.log"
