#!/usr/bin/env bash
# ============================================================================
# equivalence.sh : eqcheck of a placed stage against the RTL
# ============================================================================
# Arguments: the stage database, then the RTL files. FLOW_BLOCK, FLOW_TOP, FLOW_BUILD,
# FLOW_THREADS and PLATFORM_DIR come from tools.mk.

set -u

database=$1
shift

# eqcheck refuses a path through a symbolic link (build/ is one) and inputs
# in its own folder, so it runs in the resolved build folder with the inputs
# one level below.
build_dir=$(cd "$FLOW_BUILD" && pwd -P) || exit 1
work_dir=$build_dir/equivalence
rm -rf "$work_dir"
mkdir -p "$work_dir/inputs"

# ---------------------------------------------------------------- reference
# The RTL instantiates clock gates, latches, the reset bypass cells and
# SRAMs, which the reference takes from these views.
lib_dir=$PLATFORM_DIR/lib/NLDM
reference_libs=()
for lib in asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
           asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
           fakeram_256x128.lib fakeram7_64x256.lib fakeram_256x64.lib; do
    reference_libs+=(--lib "$lib_dir/$lib")
done

gatesyn ref --top "${FLOW_TOP:-$FLOW_BLOCK}" --remove-port scan_out --threads "$FLOW_THREADS" "${reference_libs[@]}" \
        --findings "$work_dir/inputs/findings.txt" -o "$work_dir/inputs/reference.v" "$@" \
        > "$work_dir/reference.log" 2>&1 \
    || { tail -20 "$work_dir/reference.log"; exit 1; }

# ---------------------------------------------------------------- netlist
EQUIV_DB=$database EQUIV_NETLIST=$work_dir/inputs/layout.v \
    laypnr -exit -no_splash -threads "$FLOW_THREADS" -log "$work_dir/netlist.log" \
           tools/equivalence_netlist.tcl > /dev/null \
    || { tail -20 "$work_dir/netlist.log"; exit 1; }

# The synthesis stages only guide the search, nothing in them is believed.
cp -r "$build_dir/synth_stages" "$work_dir/inputs/stages" || exit 1

# ---------------------------------------------------------------- check
sed -e "s|@PLATFORM_DIR@|$PLATFORM_DIR|g" -e "s|@THREADS@|$FLOW_THREADS|g" \
    tools/equivalence.yaml > "$work_dir/job.yaml" || exit 1

cd "$work_dir" || exit 1
start=$SECONDS
eqcheck --config job.yaml > check.log 2>&1
status=$?
verdict=$(grep -m1 -o 'Verdict: .*' check.log)
echo "equivalence: $(basename "$database") against the RTL, $((SECONDS - start)) s"
echo "${verdict:-no verdict in $work_dir/check.log}"

# Only exit 0 with an EQUIVALENT verdict is a proof. Exit 2 is no answer,
# which can hide a real difference.
if [ "$status" -ne 0 ] || [[ "$verdict" != "Verdict: EQUIVALENT"* ]]; then
    grep -v 'search is at work' check.log | tail -12
    echo "equivalence: not proved (eqcheck exit $status)"
    exit $(( status == 0 ? 1 : status ))
fi
