#!/usr/bin/env bash
# Usage: scripts/run_bench.sh [--four-state] [-j JOBS] [NAME...]
# With no NAME it runs every sign-off run listed in design.json; "long" is run by name.
set -euo pipefail

cd "$(dirname "$0")/.."
root=$PWD
simulator=verilator
jobs=1
runs=()
while [ $# -gt 0 ]; do
  case "$1" in
    --four-state) simulator=four_state ;;
    -j) jobs=$2; shift ;;
    -h|--help) sed -n '2,3s/^# //p' "$0"; exit 0 ;;
    -*) echo "run_bench: unknown option $1" >&2; exit 2 ;;
    *) runs+=("$1") ;;
  esac
  shift
done
if [ "$jobs" -lt 1 ] || [ "$jobs" -gt 4 ]; then
  echo "run_bench: -j takes 1 to 4" >&2
  exit 2
fi

# SOURCES
# design.json names the design's files and the bench; the project's own runs add the models
# of the SRAM macro and the clock-gate cell.
mapfile -t sources < <(python3 - <<'PY'
import json
design = json.load(open("design.json"))
for path in design["files"] + ["tb/macro/fakeram_256x128.sv", "tb/cells/ICGx1_ASAP7_75t_R.sv"] + design["bench"]["files"]:
    print(path)
PY
)
if [ ${#runs[@]} -eq 0 ]; then
  mapfile -t runs < <(python3 - <<'PY'
import json
for plusargs in json.load(open("design.json"))["bench"]["plusargs"]:
    print(plusargs.split("=", 1)[1].split()[0])
PY
)
fi
for path in "${sources[@]}"; do
  if [ ! -f "$path" ]; then
    echo "run_bench: missing source $path" >&2
    exit 1
  fi
done
period_ns=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

work=build/bench/$simulator
binary=
mkdir -p "$work/logs"
printf '%s\n' "${sources[@]}" > "$work/files.f"

# BUILD
if [ "$simulator" = verilator ]; then
  binary=$work/obj/Vpurslane_snr_tb
  stale=0
  [ -x "$binary" ] || stale=1
  for path in "${sources[@]}" "$0"; do
    [ "$path" -nt "$binary" ] && stale=1
  done
  if [ $stale -eq 1 ]; then
    echo "building the bench with Verilator in $work"
    start=$(date +%s)
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --no-sched-zero-delay -O3 -j 4 --top-module purslane_snr_tb -Mdir "$work/obj" \
      -f "$work/files.f" > "$work/build.log" 2>&1 || {
        tail -40 "$work/build.log"
        echo "run_bench: Verilator build failed, see $work/build.log" >&2
        exit 1
      }
    echo "built in $(( $(date +%s) - start )) s"
  fi
fi

# RUNS
run_one() {
  local name=$1
  local log=$work/logs/$name.log
  local start end status last
  start=$(date +%s.%N)
  status=0
  # a run is stopped at 1 GB of log or after an hour
  if [ "$simulator" = verilator ]; then
    ( ulimit -f 1000000; timeout 3600 "$binary" "+test=$name" "+period_ns=$period_ns" ) > "$log" 2>&1 || status=$?
  else
    ( ulimit -f 1000000; timeout 3600 tools/four_state_sim.sh "$work/files.f" purslane_snr_tb \
      "+test=$name" "+period_ns=$period_ns" ) > "$log" 2>&1 || status=$?
  fi
  end=$(date +%s.%N)
  # Verilator closes every run with its own lines starting "- "
  last=$(grep -v -E '^- (.*: Verilog \$finish|S i m u l a t i o n|Verilator: )' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    result=PASS
  else
    result=FAIL
  fi
  printf '%-14s %-4s %7.2f s  %s\n' "$name" "$result" "$(awk "BEGIN { print $end - $start }")" \
    "$(grep -E '^FIGURE drain_cycles' "$log" | cut -d' ' -f2- || true)"
}
export -f run_one
export simulator work binary period_ns

echo "runs with $simulator, clk period $period_ns ns"
printf '%s\n' "${runs[@]}" | xargs -P "$jobs" -I{} bash -c 'run_one {}' | tee "$work/summary.txt"
failed=$(grep -c ' FAIL ' "$work/summary.txt" || true)
if [ "$failed" -ne 0 ]; then
  echo "run_bench: $failed of ${#runs[@]} runs failed; logs in $work/logs" >&2
  exit 1
fi
echo "run_bench: ${#runs[@]} runs passed"
