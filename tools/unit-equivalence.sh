#!/bin/bash
# One unit synthesized alone and proved against its RTL: tools/unit-equivalence.sh [--flip] UNIT CHECK_DIR RTL_FILES..
# --flip makes the first XOR2x2 of the netlist an XNOR2x2, and the check must then fail.
set -euo pipefail
flip=0
if [ "$1" = --flip ]; then
  flip=1
  shift
fi
unit=$1
check_dir=$(realpath -m "$2")
shift 2
synth_script=$(realpath tools/synth.tcl)
rtl_files=()
for file in "$@"; do
  rtl_files+=("$(realpath "$file")")
done

mkdir -p "$check_dir"
cd "$check_dir"
rm -rf inputs job.yaml report.json eqcheck.log
mkdir inputs

# The unit's ports have no budgets, so only the clock is constrained.
cat > unit.sdc <<SDC
create_clock -name core_clk -period 1298.7 [get_ports clk]
set_case_analysis 0 [get_ports scan_en]
SDC

# the slice's own synthesis script and don't-use list, so the unit's netlist is built as in the slice
dont_use="*x1p*_ASAP7* *xp*_ASAP7* SDF* CKINVDC* DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQNx1*"
start=$SECONDS
gatesyn "$synth_script" "$unit" inputs unit.sdc "$dont_use" "${rtl_files[@]}" > synthesis.log 2>&1 \
  || { tail -20 synthesis.log; exit 5; }
grep -E 'FLOW-040|SV-2' synthesis.log || true
echo "$unit: synthesized in $((SECONDS - start)) s"

if [ $flip = 1 ]; then
  perl -0pi -e 's/^  XOR2x2_ASAP7_75t_R /  XNOR2x2_ASAP7_75t_R /m or die "no XOR2x2 to flip\n"' "inputs/$unit.v"
fi

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in LVT RVT SLVT; do
  libs+=($lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*)
done
libs+=($lib_dir/fakeram7_64x256.lib)

# The reference's x (if any) must hold in the netlist too, so golden_x stays free.
if grep -q '^x ' "inputs/$unit.ref.findings"; then
  grep '^x ' "inputs/$unit.ref.findings"
fi

liberty_list=$(printf "'%s', " "${libs[@]}")
cat > job.yaml <<JOB
input_paths:
  - ['inputs/$unit.ref.v', 'inputs/$unit.ref.v.boxes']
  - ['inputs/$unit.v', 'inputs/$unit.ref.v.boxes']
verilog_design1_top: '$unit'
verilog_design2_top: '$unit'
liberty_files: [${liberty_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['inputs/stages']
threads: 4
budget_wall_s: 900
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

start=$SECONDS
status=0
timeout 1200 eqcheck --config job.yaml || status=$?
echo "$unit: eqcheck exit $status after $((SECONDS - start)) s in $check_dir"
exit $status
