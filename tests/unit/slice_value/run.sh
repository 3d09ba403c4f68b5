#!/bin/sh
# Value-side unit tests and the slice smoke test, at 16 and 8 lanes.
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/unit_slice_value}
cases=tests/cases/slice_value
cd "$root"
mkdir -p "$build"
python3 tests/unit/slice_value/gen_value_cases.py --out $cases || exit 1
python3 tests/unit/slice_value/gen_slice_cases.py --out $cases || exit 1

failures=0
value_rtl="rtl/clock_gate.sv rtl/sram_64x256.sv rtl/lag_queue.sv rtl/value_lanes.sv rtl/bag_normalizer.sv
  rtl/result_buffer.sv models/fakeram7_64x256.sv models/ICGx1_ASAP7_75t_R.sv"
key_rtl="rtl/weight_table.sv rtl/query_queue.sv rtl/dot_product.sv rtl/online_softmax.sv rtl/attnpool_slice.sv"

build_bench() {
  # name, top, package, then options and files
  name=$1; top=$2; package=$3; shift 3
  if ! verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style --assert \
      --top-module "$top" -Mdir "$build/$name" -o "$top" "$package" "$@" > "$build/$name.build.log" 2>&1; then
    echo "$name: BUILD FAIL"
    tail -n 20 "$build/$name.build.log"
    failures=$((failures + 1))
    return 1
  fi
}

# run: bench, case, expected outcome (pass, or a message that must appear), plusargs
run() {
  bench=$1; case=$2; outcome=$3; shift 3
  lanes=${case##*_l}
  log="$build/$case$*.log"
  log=$(echo "$log" | tr ' +=' '___')
  "$build/$bench/$(ls "$build/$bench" | grep _tb$)" +stimulus=$cases/$case.stim.hex +expect=$cases/$case.expect.txt "$@" \
    > "$log" 2>&1
  if [ "$outcome" = pass ]; then
    if grep -q "^PASS at $lanes lanes" "$log" && ! grep -q 'Error\|MISMATCH\|FAIL' "$log"; then
      echo "$case $*: $(grep '^PASS' "$log")"
    else
      echo "$case $*: FAIL"
      grep -m 12 '^PASS\|Error\|MISMATCH\|FAIL' "$log"
      failures=$((failures + 1))
    fi
  else
    if grep -q "$outcome" "$log" && ! grep -q '^PASS' "$log"; then
      echo "$case $*: fails as it must ($outcome)"
    else
      echo "$case $*: NOT CAUGHT (expected: $outcome)"
      failures=$((failures + 1))
    fi
  fi
}

# The value bench takes its width from its LANES parameter. The slice reads VALUE_LANES from the package,
# so its 16-lane build gets a copy of the package with that one value changed, and we stop if the copy did
# not take.
mkdir -p "$build/package16"
sed 's/localparam int VALUE_LANES = 8;/localparam int VALUE_LANES = 16;/' rtl/attnpool_pkg.sv \
  > "$build/package16/attnpool_pkg.sv"
if ! grep -q 'localparam int VALUE_LANES = 16;' "$build/package16/attnpool_pkg.sv"; then
  echo "package16: VALUE_LANES not set to 16"
  exit 1
fi

for lanes in 16 8; do
  if [ $lanes = 16 ]; then slice_package="$build/package16/attnpool_pkg.sv"; else slice_package=rtl/attnpool_pkg.sv; fi
  if build_bench value_l$lanes value_side_tb rtl/attnpool_pkg.sv -GLANES=$lanes \
      $value_rtl tests/unit/slice_value/value_side_tb.sv; then
    run value_l$lanes accumulate_l$lanes pass
    run value_l$lanes accumulate_l$lanes pass +read_after=6000
    run value_l$lanes accumulate_fast_l$lanes pass
    run value_l$lanes divide_l$lanes pass
    run value_l$lanes random_l$lanes pass
    run value_l$lanes bad_spacing_l$lanes "holding bank overwritten"
    run value_l$lanes bad_late_sum_l$lanes "reciprocal not ready"

    # a corrupted expected word must be reported
    sed '10y/0123456789abcdef/123456789abcdef0/' $cases/divide_l$lanes.expect.txt \
      > "$build/corrupt_l$lanes.expect.txt"
    cp $cases/divide_l$lanes.stim.hex "$build/corrupt_l$lanes.stim.hex"
    cases_saved=$cases; cases=$build
    run value_l$lanes corrupt_l$lanes MISMATCH
    cases=$cases_saved
  fi

  if build_bench slice_l$lanes slice_smoke_tb $slice_package $value_rtl $key_rtl \
      tests/unit/slice_value/slice_smoke_tb.sv; then
    run slice_l$lanes slice_smoke_l$lanes pass
    run slice_l$lanes slice_smoke_l$lanes pass +read_after=4000
  fi
done

if [ $failures -eq 0 ]; then
  echo "ALL PASS"
else
  echo "$failures FAILED"
  exit 1
fi
