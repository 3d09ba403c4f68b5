#!/bin/bash
# Reset-state check of each level in Poppy: once from unknown values, once per seed from a random start state.
# Usage: tools/fourstate-reset.sh [--out DIR] [--seeds "1 2 3"] [--replace FILE=COPY]... [--netlist LEVEL=FILE]... DESIGN...
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

out=$root/build/fourstate
seeds="1 2 3"
replacements=()
netlists=()
designs=()
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --seeds) seeds=$2; shift 2 ;;
    --replace) replacements+=("$2"); shift 2 ;;
    --netlist) netlists+=("$2"); shift 2 ;;
    -*) echo "unknown option $1"; exit 2 ;;
    *) designs+=("$1"); shift ;;
  esac
done
for entry in "${netlists[@]}"; do
  case ${entry%%=*} in
    attnpool|attnpool_slice) ;;
    *) echo "no level ${entry%%=*} for the netlist ${entry#*=}"; exit 2 ;;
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

# netlist of a level, from --netlist LEVEL=FILE
netlist_of() {
  local entry
  for entry in "${netlists[@]}"; do
    if [ "${entry%%=*}" = "$1" ]; then
      echo "${entry#*=}"
    fi
  done | tail -n 1
}

# Cell models for the netlists. The kit has models of its RVT cells only, and the LVT and SLVT cells have the
# same function, so each RVT file is copied once per threshold with the cell names changed.
cell_files=()
netlist_options=()
if [ ${#netlists[@]} -gt 0 ]; then
  kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
  mkdir -p "$out/cells"
  for file in "$kit"/asap7sc7p5t_*_RVT_*.v; do
    if [ ! -f "$file" ]; then
      echo "no cell models in $kit"
      exit 1
    fi
    cell_files+=("$file")
    for threshold in L SL; do
      copy=$out/cells/$(basename "${file/_RVT_/_${threshold}VT_}")
      sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$threshold/g" "$file" > "$copy"
      cell_files+=("$copy")
    done
  done
  # Timing is off, so the runs are zero-delay. In a netlist scan_out carries the last flop of each chain.
  netlist_options=(-nospecify +scan_chains)
fi

passed=0
failed=0
for design in "${designs[@]}"; do
  case $design in
    attnpool) bench=reset_state_tb ;;
    attnpool_slice) bench=slice_reset_state_tb ;;
    *) echo "$design: no reset-state testbench"; exit 2 ;;
  esac

  # file list of the level: the RTL, or the final netlists with the kit's cells
  list=$out/$design.f
  if [ ${#netlists[@]} -eq 0 ]; then
    if ! python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
        "designs/$design.json" > "$list"; then
      echo "$design: cannot read designs/$design.json"
      failed=$((failed + 1))
      continue
    fi
    ls models/*.sv >> "$list"
    printf '%s\n' tb/reset_check_pkg.sv "tb/$bench.sv" >> "$list"
  else
    levels=(attnpool_slice)
    if [ "$design" = attnpool ]; then
      levels=(attnpool attnpool_slice)
    fi
    level_files=()
    for level in "${levels[@]}"; do
      file=$(netlist_of "$level")
      if [ -z "$file" ] || [ ! -s "$file" ]; then
        echo "$design: no netlist of $level (${file:-none given})"
        failed=$((failed + 1))
        continue 2
      fi
      level_files+=("$file")
      echo "$design: $level netlist $file ($(md5sum < "$file" | cut -c1-12))"
    done
    # The kit's files set their own timescale, which would carry over to the files after them, so they come last.
    {
      echo rtl/attnpool_pkg.sv
      ls models/*.sv | grep -v '_ASAP7_75t_'
      printf '%s\n' tb/reset_check_pkg.sv "tb/$bench.sv" "${level_files[@]}" "${cell_files[@]}"
    } > "$list"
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
      "${netlist_options[@]}" "${options[@]}" -f "$list" > "$log" 2>&1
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
