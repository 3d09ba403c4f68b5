#!/bin/bash
# ECO netlist against the frozen base netlist of its level:
# tools/eco-equivalence.sh TOP CHECK_DIR BASE_NETLIST ECO_NETLIST CLOCKS [BLOCK_LIBERTY..]
set -euo pipefail
top=$1
check_dir=$(realpath -m "$2")
base=$(realpath "$3")
eco=$(realpath "$4")
clocks=$5
shift 5

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in LVT RVT SLVT; do
  libs+=($lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*)
done
libs+=($lib_dir/fakeram7_64x256.lib $lib_dir/fakeram_256x128.lib)
for lib in "$@"; do
  libs+=("$(realpath "$lib")")
done
for lib in "${libs[@]}"; do
  [ -f "$lib" ] || { echo "no library $lib"; exit 5; }
done

mkdir -p "$check_dir/inputs"
cd "$check_dir"
rm -f job.yaml report.json eqcheck.log
cp "$base" inputs/base.v
cp "$eco" inputs/eco.v

# Both sides are netlists of the kit's cells, so registers pair by name and nothing is held: scan shift, the
# test ports and the clock rule are proved too. Memories and the hardened slice are boxes compared at their
# pins, which carry no function in their Liberty.
liberty_list=$(printf "'%s', " "${libs[@]}")
clock_list=$(printf "'%s', " ${clocks//,/ })
cat > job.yaml <<JOB
input_paths: ['inputs/base.v', 'inputs/eco.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${liberty_list%, }]
registers: paired
clock: [${clock_list%, }]
threads: 4
budget_wall_s: 900
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

# The checker's own budget stops a slow search; the outer limit stops a run that hangs outside it.
start=$SECONDS
status=0
timeout 1200 eqcheck --config job.yaml || status=$?
echo "$top: eqcheck exit $status after $((SECONDS - start)) s in $check_dir"
exit $status
