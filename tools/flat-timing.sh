#!/usr/bin/env bash
# Flat timing across the hierarchy: one router session for each mode and corner, judged on their figures
set -uo pipefail

out=$FLAT_OUT
mkdir -p "$out"
rm -f "$out/summary.txt"
failures=()

fail() {
  failures+=("$1")
  echo "FAIL $1"
}

# inputs
inputs=(FLAT_TOP_NETLIST FLAT_SLICE_NETLIST FLAT_SLICE_SPEF)
if [ -n "${FLAT_TOP_SPEF:-}" ]; then
  inputs+=(FLAT_TOP_SPEF)
elif [ "$FLAT_STAGE" = final ]; then
  fail "the final stage needs the top's SPEF (FLAT_TOP_SPEF)"
fi
if [ "$FLAT_STAGE" != final ] && [ "$FLAT_STAGE" != development ]; then
  fail "stage '$FLAT_STAGE' is neither final nor development"
fi
for name in "${inputs[@]}"; do
  file=${!name:-}
  if [ -z "$file" ] || [ ! -s "$file" ]; then
    fail "cannot read $name '${file}'"
  fi
done
for corner in $FLAT_CORNERS; do
  libraries=FLAT_${corner^^}_LIBS
  if [ -z "${!libraries:-}" ]; then
    fail "no libraries for the $corner corner ($libraries)"
  fi
  for library in ${!libraries:-}; do
    [ -s "$library" ] || fail "cannot read library $library"
  done
done
for entry in $FLAT_MODES; do
  [ -s "${entry#*:}" ] || fail "cannot read the constraints of mode ${entry%%:*}: ${entry#*:}"
done
if [ ${#failures[@]} -gt 0 ]; then
  echo "flat timing: ${#failures[@]} failures before timing"
  exit 1
fi

# one session for each mode and corner, as many at once as there are threads
sessions=()
for entry in $FLAT_MODES; do
  mode=${entry%%:*}
  for corner in $FLAT_CORNERS; do
    while [ "$(jobs -rp | wc -l)" -ge "$FLAT_THREADS" ]; do
      wait -n
    done
    dir=$out/${mode}_$corner
    rm -rf "$dir"
    mkdir -p "$dir"
    libraries=FLAT_${corner^^}_LIBS
    FLAT_OUT=$dir FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_SDC=${entry#*:} FLAT_LIBS=${!libraries} \
      /usr/bin/time -v -o "$dir/time.log" laypnr -threads 1 -exit "$(dirname "$0")/flat_timing.tcl" \
      > "$dir/laypnr.log" 2>&1 &
    echo "$!" > "$dir/pid"
    sessions+=("${mode}_$corner")
  done
done
for session in "${sessions[@]}"; do
  wait "$(cat "$out/$session/pid")"
  echo $? > "$out/$session/status"
done

# figures and verdict
row() {
  printf '%-12s %-22s %11s %14s %9s  %s\n' "$@"
}

{
  row session figure "slack (ps)" "TNS (ps)" count verdict
  for session in "${sessions[@]}"; do
    dir=$out/$session
    status=$(cat "$dir/status")
    if [ "$status" != 0 ] || grep -qE '^(\[ERROR|Error)' "$dir/laypnr.log"; then
      fail "$session: the session ended with status $status: $(grep -m1 -E '^(\[ERROR|Error)' "$dir/laypnr.log")"
    fi
    # Liberty's own warnings, the link from Liberty alone and the count of nets without parasitics, which
    # is judged below, are expected. Loads cut off from their drivers are expected only where the top has
    # no parasitics of its own.
    expected='LPN-0068|STA-1212|STA-3366'
    if [ -z "${FLAT_TOP_SPEF:-}" ]; then
      expected="$expected|STA-3192"
    fi
    while read -r warning; do
      fail "$session: $warning"
    done < <(grep -E '^\[WARNING' "$dir/laypnr.log" | grep -vE "\[WARNING ($expected)\]")
    if [ ! -s "$dir/summary.tsv" ] || [ "$(tail -1 "$dir/summary.tsv")" != end ]; then
      fail "$session: the figures are incomplete ($dir/summary.tsv)"
      continue
    fi
    while IFS=$'\t' read -r kind name value total count; do
      case $kind in
        end)
          ;;
        slices)
          row "$session" slices - - "$name" "$value"
          ;;
        annotation)
          if [[ ! $value =~ ^[0-9]+$ ]]; then
            fail "$session: unreadable figure '$kind $name $value'"
          elif [ -z "${FLAT_TOP_SPEF:-}" ] && [ "$name" != unannotated_slice ]; then
            row "$session" "$name" - - "$value" "not judged without the top's SPEF"
          elif [ "$value" -gt "$FLAT_UNANNOTATED_LIMIT" ]; then
            row "$session" "$name" - - "$value" FAIL
            fail "$session: $value loaded nets $name, over $FLAT_UNANNOTATED_LIMIT"
          else
            row "$session" "$name" - - "$value" ok
          fi
          ;;
        slack | crossing)
          if [ "$value" = none ]; then
            row "$session" "$name" - - "$count" "no such path"
          elif [[ ! $value =~ ^-?[0-9]+\.[0-9]$ ]]; then
            fail "$session: unreadable figure '$kind $name $value'"
          elif [[ $value == -* ]]; then
            row "$session" "$name" "$value" "$total" "$count" FAIL
            fail "$session: $name slack $value ps"
          else
            row "$session" "$name" "$value" "$total" "$count" ok
          fi
          ;;
        *)
          fail "$session: unreadable figure '$kind $name $value'"
          ;;
      esac
    done < "$dir/summary.tsv"
    elapsed=$(awk -F': ' '/Elapsed/ {print $2}' "$dir/time.log")
    memory=$(awk -F': ' '/Maximum resident/ {printf "%.1f GB", $2 / 1048576}' "$dir/time.log")
    row "$session" "wall time, memory" - - - "$elapsed, $memory"
  done
} > "$out/summary.txt"
cat "$out/summary.txt"

if [ ${#failures[@]} -gt 0 ]; then
  echo "flat timing FAILED: ${#failures[@]} failures; the paths are in $out/MODE_CORNER/"
  exit 1
fi
echo "flat timing passed at every mode and corner"
