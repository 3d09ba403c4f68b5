#!/bin/bash
# Reset-state check of each level in Poppy: once from unknown values, once per seed from a random start state.
# Usage: tools/fourstate-reset.sh [--out DIR] [--seeds "1 2 3"] [--replace RTL_FILE=COPY]... DESIGN...
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

out=$root/build/fourstate
seeds="1 2 3"
replacements=()
designs=()
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --seeds) seeds=$2; shift 2 ;;
    --replace) replacements+=("$2"); shift 2 ;;
    -*) echo "unknown option $1"; exit 2 ;;
    *) designs+=("$1"); shift ;;
  esac
done
if [ ${#designs[@]} -eq 0 ]; then
  echo "no design given"
  exit 2
fi
if ! command -v poppy > /dev/null; then
  echo "poppy is not on PATH"
  exit 1
fi
mkdir -p "$out"

passed=0
failed=0
for design in "${designs[@]}"; do
  case $design in
    attnpool) bench=reset_state_tb ;;
    attnpool_slice) bench=slice_reset_state_tb ;;
    *) echo "$design: no reset-state testbench"; exit 2 ;;
  esac

  # file list of the level, with the replacements in place of their RTL files
  list=$out/$design.f
  if ! python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
      "designs/$design.json" > "$list"; then
    echo "$design: cannot read designs/$design.json"
    failed=$((failed + 1))
    continue
  fi
  for replacement in "${replacements[@]}"; do
    original=${replacement%%=*}
    copy=${replacement#*=}
    if ! grep -qx "$original" "$list" || [ ! -f "$copy" ]; then
      echo "$design: cannot replace $original by $copy"
      exit 2
    fi
    sed -i "s|^$original\$|$copy|" "$list"
    echo "$design: $original replaced by $copy"
  done
  ls models/*.sv >> "$list"
  printf '%s\n' tb/reset_check_pkg.sv "tb/$bench.sv" >> "$list"

  # Runs as name and options. The top also runs with its fabric reset ending well after the core reset, and
  # the random start puts the whole level into two states, with start values drawn from the seed.
  runs=("unknown|")
  if [ "$design" = attnpool ]; then
    runs+=("unknown-late-fabric|+fabric_reset_cycles=30")
  fi
  for seed in $seeds; do
    runs+=("random-$seed|--two-state=random:$seed --two-state-module $design")
  done
  for entry in "${runs[@]}"; do
    run=${entry%%|*}
    read -ra options <<< "${entry#*|}"
    log=$out/$design.$run.log
    start=$(date +%s%N)
    timeout 600 poppy sim --timescale 1ns/1ps --top "$bench" --threads 2 --build-threads 2 --cache "$out/cache" \
      "${options[@]}" -f "$list" > "$log" 2>&1
    status=$?
    milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
    verdict=$(grep -E '^RESET STATE (PASS|FAIL)' "$log" | tail -n 1)
    if [ $status -eq 0 ] && [ "$verdict" = "RESET STATE PASS" ] && ! grep -q '^ERROR' "$log"; then
      echo "$design $run: pass (${milliseconds} ms)"
      passed=$((passed + 1))
    else
      echo "$design $run: FAIL (exit $status, ${verdict:-no verdict}, ${milliseconds} ms), see $log"
      grep -E '^[a-z_]+ +(control|data) .* FAIL ' "$log"
      failed=$((failed + 1))
    fi
  done
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
