#!/usr/bin/env bash
# ============================================================================
# metal_stage.sh    release 1.4 change on the base's final top
# ============================================================================
# Usage: metal_stage.sh BASE_RESULTS BASE_REPORTS ORFS_MAKE_COMMAND...
set -euo pipefail

if [ $# -lt 3 ]; then
    echo "usage: $0 BASE_RESULTS BASE_REPORTS ORFS_MAKE_COMMAND..." >&2
    exit 2
fi
base=$1
base_reports=$2
shift 2
orfs=("$@" FLOW_VARIANT=metal)
flow_dir=$(realpath "$(dirname "$0")")
root=$(realpath "$flow_dir/../..")

work=$(printf '%s\n' "${orfs[@]}" | sed -n 's/^WORK_HOME=//p')
results=$work/results/asap7/fcv_top/metal
logs=$work/logs/asap7/fcv_top/metal
reports=$work/reports/asap7/fcv_top/metal

require() {
    if [ ! -s "$1" ]; then
        echo "top-metal: $1 was not written"
        exit 1
    fi
}

orfs_run() {
    local script=$1
    local log_name=$2
    shift 2
    "${orfs[@]}" run RUN_SCRIPT="$flow_dir/$script" RUN_LOG_NAME_STEM="$log_name" FCV_ROOT="$root" "$@" > /dev/null
}

# ---------------------------------------------------------------- clean start
for file in 6_final.odb 6_final.sdc 6_final.v 5_route.sdc; do
    require "$base/$file"
done
require "$base_reports/scan_chains.txt"
rm -rf "$results" "$logs" "$reports"
mkdir -p "$results" "$logs" "$reports"
cp "$base/6_final.odb" "$results/6_metal_base.odb"
cp "$base/6_final.sdc" "$results/6_metal_base.sdc"

# ---------------------------------------------------------------- nets by function
libs=()
for flavor in LVT RVT SLVT; do
    for group in AO INVBUF OA SIMPLE SEQ; do
        libs+=($(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${flavor}_SS_nldm_*.lib*))
    done
done
if [ ${#libs[@]} -ne 15 ]; then
    echo "top-metal: ${#libs[@]} Liberty files found, 15 expected"
    exit 1
fi
python3 "$flow_dir/metal_query.py" --netlist "$base/6_final.v" --libs "${libs[@]}" \
    --out "$results/6_metal_nets.tcl" > "$logs/6_metal_query.log"
cat "$logs/6_metal_query.log"

# ---------------------------------------------------------------- edits and route
orfs_run metal_eco.tcl 6_metal_eco FCV_METAL_CHAINS="$(realpath "$base_reports/scan_chains.txt")"
require "$results/6_metal.odb"
cat "$reports/6_metal_spares.txt"

# ---------------------------------------------------------------- finish
# The finish stages of the base run again on the changed database and
# write its DEF, netlist, parasitics and GDS
cp "$results/6_metal.odb" "$results/5_route.odb"
cp "$base/5_route.sdc" "$results/5_route.sdc"
"${orfs[@]}" do-finish do-gds > "$logs/6_metal_finish.log" 2>&1 \
    || { tail -20 "$logs/6_metal_finish.log"; exit 1; }
for file in 6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.sdc 6_final.gds; do
    require "$results/$file"
done

# ---------------------------------------------------------------- changed paths
echo "# empty: the mode's SDC is read after the parasitics (metal_report.tcl)" > "$results/6_metal_empty.sdc"
for mode in func shift; do
    sdc=$root/constraints/fcv_top.sdc
    [ $mode = shift ] && sdc=$root/constraints/fcv_top_shift.sdc
    orfs_run metal_report.tcl "6_metal_report_$mode" FCV_METAL_MODE=$mode FCV_METAL_SDC="$sdc" \
        FCV_METAL_LINK_MARGIN=11 || { grep -E "FLW-094" "$logs/6_metal_report_$mode.log"; exit 1; }
    cat "$reports/6_metal_paths_$mode.txt"
done
echo "top-metal: the change is routed, finished and timed"
