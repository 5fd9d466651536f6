#!/usr/bin/env bash
# Usage: scripts/run_bench.sh [--four-state] [--design FILE] [-j JOBS] [NAME...]
# With no NAME it runs every sign-off run that the design file (design.json) lists; "long" is run by name.
set -euo pipefail

cd "$(dirname "$0")/.."
root=$PWD
simulator=verilator
design=design.json
jobs=1
runs=()
while [ $# -gt 0 ]; do
  case "$1" in
    --four-state) simulator=four_state ;;
    --design) design=$2; shift ;;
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
if [ ! -f "$design" ]; then
  echo "run_bench: missing design file $design" >&2
  exit 1
fi
export design

# SOURCES
# The design file names the design's files, include folders, RTL defines, SRAM macros and the
# bench; the project's own runs add the model files of each SRAM macro as the [[macro]] tables of
# the sign-off configurations whose design is this file name them (its model, tb/macro/NAME.sv,
# and for the wide SRAM and revision 2 the checks bound into the bank controllers, the macro
# models and the bench), so that they
# simulate what the sign-off's bench runs do, and the clock-gate cell's model. A copy of a design
# file under build/ takes the tables of the design file whose name, up to an underscore, begins
# its own: build/bench/faults_rev1/design_rev1_params.json those of design_rev1.json. The defines
# go into the file list as +define+ lines, which Verilator and the four-state simulator both read.
listing=$(python3 - <<'PY'
import glob, json, os, tomllib

def load(path):
    with open(path, "rb") as stream:
        return tomllib.load(stream)

def macro_tables(path):
    """The [[macro]] tables of a configuration and of the files that it includes."""
    settings = load(path)
    included = settings.get("include", [])
    tables = [(path, entry) for entry in settings.get("macro", [])]
    for name in [included] if isinstance(included, str) else included:
        tables += macro_tables(name)
    return tables

design_path = os.path.relpath(os.path.abspath(os.environ["design"]))
design = json.load(open(design_path))
configured = {}
for path in sorted(glob.glob("signoff/*.toml")):
    named = load(path).get("design")
    if named:
        configured.setdefault(os.path.normpath(named), []).append(path)
origin = design_path
if origin not in configured and origin.split(os.sep)[0] == "build":
    stem = os.path.basename(origin)[:-len(".json")]
    prefixes = [name for name in configured if os.sep not in name and stem.startswith(name[:-len(".json")] + "_")]
    if prefixes:
        origin = max(prefixes, key=len)
if origin not in configured:
    raise SystemExit(f"run_bench: no configuration in signoff/ has design = \"{design_path}\"")
models = None
for path in configured[origin]:
    found = {}
    for source, entry in macro_tables(path):
        if entry["name"] in found:
            raise SystemExit(f"run_bench: {path} has two [[macro]] tables of {entry['name']} ({source})")
        found[entry["name"]] = entry.get("model")
    if models is None:
        models = found
    elif found != models:
        raise SystemExit(f"run_bench: {path} and {configured[origin][0]} give {origin} other SRAM models")
macro_models = []
for master in design.get("macros") or []:
    if not models.get(master):
        raise SystemExit(f"run_bench: no [[macro]] table of the configurations of {origin} names the model of {master}")
    macro_models += models[master]
for path in design["files"] + macro_models + ["tb/cells/ICGx1_ASAP7_75t_R.sv"] + design["bench"]["files"]:
    print(path)
PY
)
mapfile -t sources <<< "$listing"
listing=$(python3 - <<'PY'
import json, os
design = json.load(open(os.environ["design"]))
for folder in design.get("inc", []) + design["bench"].get("inc", []):
    print(f"+incdir+{folder}")
for define in design.get("defines", []) + design["bench"].get("defines", []):
    print(f"+define+{define}")
PY
)
mapfile -t options <<< "$listing"
# Each run NAME takes the plusargs of the design file's entry +test=NAME; a run that the file
# does not list (long) takes the other plusargs of its first entry, such as +cases=FOLDER.
listing=$(python3 - "${runs[@]}" <<'PY'
import json, os, sys
entries = {}
for plusargs in json.load(open(os.environ["design"]))["bench"]["plusargs"]:
    words = plusargs.split()
    if not words[0].startswith("+test="):
        raise SystemExit(f"run_bench: plusargs '{plusargs}' do not start with +test=NAME")
    entries[words[0].split("=", 1)[1]] = words
first = next(iter(entries.values()))
for name in sys.argv[1:] or list(entries):
    words = entries.get(name, [f"+test={name}"] + first[1:])
    print(" ".join(words))
PY
)
mapfile -t run_plusargs <<< "$listing"
for path in "${sources[@]}" "$design"; do
  if [ ! -f "$path" ]; then
    echo "run_bench: missing source $path" >&2
    exit 1
  fi
done
period_ns=$(python3 -c 'import json, os; print(json.load(open(os.environ["design"]))["clocks"][0]["period_ns"])')
bench_top=$(python3 -c 'import json, os; print(json.load(open(os.environ["design"]))["bench"]["top"])')

# design.json's runs keep build/bench/SIMULATOR; another design file's go to a folder of its name
if [ "$design" = design.json ]; then
  work=build/bench/$simulator
else
  work=build/bench/$(basename "$design" .json)/$simulator
fi
binary=
mkdir -p "$work/logs"
printf '%s\n' "${options[@]}" "${sources[@]}" | sed '/^$/d' > "$work/files.f.new"
# a build of another file list is stale whatever the files' times
listed=0
cmp -s "$work/files.f.new" "$work/files.f" || listed=1
mv "$work/files.f.new" "$work/files.f"

# BUILD
if [ "$simulator" = verilator ]; then
  binary=$work/obj/V$bench_top
  stale=$listed
  [ -x "$binary" ] || stale=1
  for path in "${sources[@]}" "$design" "$0"; do
    [ "$path" -nt "$binary" ] && stale=1
  done
  if [ $stale -eq 1 ]; then
    echo "building the bench with Verilator in $work"
    start=$(date +%s)
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --no-sched-zero-delay -O3 -j 4 --top-module "$bench_top" -Mdir "$work/obj" \
      -f "$work/files.f" > "$work/build.log" 2>&1 || {
        rm -f "$binary"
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
  local -a plusargs
  read -r -a plusargs <<< "$2"
  local start end status last
  start=$(date +%s.%N)
  status=0
  # a run is stopped at 1 GB of log or after an hour
  if [ "$simulator" = verilator ]; then
    ( ulimit -f 1000000; timeout 3600 "$binary" "${plusargs[@]}" "+period_ns=$period_ns" ) > "$log" 2>&1 || status=$?
  else
    ( ulimit -f 1000000; timeout 3600 tools/four_state_sim.sh "$work/files.f" "$bench_top" \
      "${plusargs[@]}" "+period_ns=$period_ns" ) > "$log" 2>&1 || status=$?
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
export simulator work binary period_ns bench_top

echo "runs of $design with $simulator, clk period $period_ns ns"
printf '%s\n' "${run_plusargs[@]}" | xargs -P "$jobs" -L 1 bash -c 'run_one "${1#+test=}" "$*"' _ \
  | tee "$work/summary.txt"
failed=$(grep -c ' FAIL ' "$work/summary.txt" || true)
if [ "$failed" -ne 0 ]; then
  echo "run_bench: $failed of ${#run_plusargs[@]} runs failed; logs in $work/logs" >&2
  exit 1
fi
echo "run_bench: ${#run_plusargs[@]} runs passed"
