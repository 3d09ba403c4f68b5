#!/bin/sh
# Lints the key-side modules, then runs every case of tests/cases/slice_key and one corrupted case,
# which must fail.
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unit_slice_key
cases=$root/tests/cases/slice_key

design="$root/rtl/attnpool_pkg.sv $root/rtl/weight_table.sv $root/rtl/query_queue.sv $root/rtl/dot_product.sv"
design="$design $root/rtl/online_softmax.sv"
wrappers="$root/rtl/sram_64x256.sv $root/rtl/clock_gate.sv"
models="$root/models/fakeram7_64x256.sv $root/models/ICGx1_ASAP7_75t_R.sv"

mkdir -p "$build"

waivers=$root/tests/unit/slice_key/lint.vlt
verilator --lint-only -Wall --top-module query_queue "$waivers" $design $wrappers $models
verilator --lint-only -Wall --top-module dot_product "$waivers" $design $wrappers $models
verilator --lint-only -Wall --top-module online_softmax "$waivers" $design $wrappers $models
for top in query_queue dot_product online_softmax; do
  yosys -q -l "$build/read_slang_$top.log" -p "read_slang --top $top $design $wrappers $models; hierarchy -check -top $top"
done

verilator --binary --timing --assert -j 2 --x-assign unique --x-initial unique -Wno-fatal \
  --Mdir "$build/obj" -o slice_key_tb --top-module slice_key_tb \
  $design $wrappers $models "$root/tests/unit/slice_key/slice_key_tb.sv" > "$build/verilate.log"

run_case() {
  "$build/obj/slice_key_tb" +case="$1" +verilator+rand+reset+2 +verilator+seed+"$2" > "$build/$3.log" 2>&1 || true
  grep -E '^(PASS|FAIL)' "$build/$3.log" | tail -n 1
}

status=0
seed=1
for folder in "$cases"/*/; do
  name=$(basename "$folder")
  seed=$((seed + 1))
  result=$(run_case "$folder" "$seed" "$name")
  sed -n '/^case /,/^query writes/p' "$build/$name.log"
  echo "$name: $result"
  [ "$result" = "PASS" ] || status=1
done

# The bench must reject a case whose expected weight is off by one.
rm -rf "$build/corrupted"
cp -r "$cases/directed" "$build/corrupted"
python3 - "$cases/directed/expect_row.hex" "$build/corrupted/expect_row.hex" <<'END'
import sys
words = open(sys.argv[1]).read().split()
words[6] = f"{int(words[6], 16) + 256:07x}"
open(sys.argv[2], "w").write("\n".join(words) + "\n")
END
result=$(run_case "$build/corrupted" 1 corrupted)
echo "corrupted case: $result (must fail)"
case "$result" in
  FAIL*) ;;
  *) status=1 ;;
esac

[ "$status" = 0 ] && echo "slice_key unit tests PASS" || echo "slice_key unit tests FAIL"
exit "$status"
