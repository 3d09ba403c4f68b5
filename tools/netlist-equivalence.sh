#!/bin/bash
# A synthesized or final netlist of a level against the RTL:
# tools/netlist-equivalence.sh TOP CHECK_DIR NETLIST STAGES_DIR RTL_FILES..
# The netlist's copy loses its scan_out port, which the RTL ties low, and eqcheck.sh proves it with scan_en at 0.
set -euo pipefail
top=$1
check_dir=$(realpath -m "$2")
netlist=$(realpath "$3")
shift 3

mkdir -p "$check_dir"
copy=$check_dir/netlist_without_scan_out.v
perl -0pe '
  s/(module\s+\w+\s*\()([^;]*?)\);/my ($head, $ports) = ($1, $2); $ports =~ s{\s*\bscan_out\s*,}{} or die "no scan_out port\n"; "$head$ports);"/e;
  s/^(\s*)output(\s+\[\d+:0\]\s+scan_out\s*;)/$1wire$2/m or die "no scan_out output\n";
' "$netlist" > "$copy"

start=$SECONDS
status=0
tools/eqcheck.sh "$top" "$check_dir" "$copy" "$@" || status=$?
echo "$top: $(basename "$netlist") against the RTL, eqcheck exit $status after $((SECONDS - start)) s"
exit $status
