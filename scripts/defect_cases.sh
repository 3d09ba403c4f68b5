#!/bin/bash
# The status defect's runs must fail on release 1.1's RTL and pass on the fixed RTL.
# Usage: scripts/defect_cases.sh OUT RELEASE11_DESIGN FIXED_DESIGN
set -uo pipefail

if [ $# -ne 3 ] || [ -z "$1" ]; then
  echo "usage: $0 OUT RELEASE11_DESIGN FIXED_DESIGN" >&2
  exit 2
fi
out=$1
cd "$(dirname "$0")/.."

runs=(status_before_core_reset window_core_reset completion_before_core_reset nan_before_core_reset)
run_seconds=120

# design description fields: files, include folders and the first clock's period
field() {
  python3 - "$1" "$2" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
if sys.argv[2] == "sources":
    print(" ".join(design["files"]))
elif sys.argv[2] == "bench":
    print(" ".join(bench["files"]))
elif sys.argv[2] == "includes":
    print(" ".join("-I" + folder for folder in design["inc"] + bench["inc"]))
else:
    print(design["clocks"][0]["period_ns"])
EOF
}

build() {
  local folder=$1 design=$2
  rm -rf "$folder"
  mkdir -p "$folder"
  local sources bench includes
  sources=$(field "$design" sources) && bench=$(field "$design" bench) && includes=$(field "$design" includes) ||
    return 1
  verilator --binary --timing -j 4 --top-module attnpool_tb -Wno-fatal --timescale 1ns/1ps $includes $sources \
    models/*.sv $bench --Mdir "$folder/obj" -o Vattnpool_tb > "$folder/build.log" 2>&1
}

# one line per run; returns 0 when the run ends as the side requires
judge() {
  local side=$1 folder=$2 period=$3 run=$4 wanted=$5
  local log=$folder/$run.log
  local status verdict fails
  timeout $run_seconds "$folder/obj/Vattnpool_tb" +test=$run +done_count_exact +period_ns=$period > "$log" 2>&1
  status=$?
  verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -n 1)
  fails=$(grep -c '] FAIL: ' "$log")
  local result="$run on $side: ${verdict:-no verdict}, $fails FAIL lines"
  if [ $status -eq 124 ]; then
    echo "$result, time-out after $run_seconds s, see $log"
    return 1
  elif [ $status -ne 0 ]; then
    echo "$result, exit $status, see $log"
    return 1
  elif grep -q '] FAIL: watchdog' "$log"; then
    echo "$result, the bench's watchdog ended it, see $log"
    return 1
  elif [ "$(grep -cE '^BENCH (PASS|FAIL)$' "$log")" -ne 1 ]; then
    echo "$result, not one verdict line, see $log"
    return 1
  fi
  if [ "$wanted" = fail ] && [ "$verdict" = "BENCH FAIL" ] && [ "$fails" -gt 0 ]; then
    echo "$result, fails as required"
  elif [ "$wanted" = pass ] && [ "$verdict" = "BENCH PASS" ] && [ "$fails" -eq 0 ]; then
    echo "$result, passes as required"
  else
    echo "$result, should $wanted"
    return 1
  fi
}

good=0
bad=0
for side in 1.1 fixed; do
  if [ $side = 1.1 ]; then design=$2; wanted=fail; folder=$out/release11
  else design=$3; wanted=pass; folder=$out/fixed; fi

  if ! build "$folder" "$design" || ! period=$(field "$design" period); then
    for run in "${runs[@]}"; do echo "$run on $side: not built from $design, see $folder/build.log"; done
    bad=$((bad + ${#runs[@]}))
    continue
  fi
  echo "$side: $design"
  for run in "${runs[@]}"; do
    if judge $side "$folder" "$period" $run $wanted; then good=$((good + 1)); else bad=$((bad + 1)); fi
  done
done

echo "defect cases: $good as required, $bad not"
[ $bad -eq 0 ]
