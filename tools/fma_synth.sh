#!/bin/bash
# usage: tools/fma_synth.sh OUT_DIR
# Builds the transform lane alone through tools/synth.tcl, the view's script,
# so that it has the view's settings, clock gates and hints for eqcheck.
set -euo pipefail

out=$(mkdir -p "$1" && readlink -f "$1")
threads=${THREADS:-4}

# the view's libraries (SS_LIBS of the Makefile), which make passes in
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
if [ -z "${SS_LIBS:-}" ]; then
    SS_LIBS=$(for vt in RVT LVT; do
        for group in SEQ INVBUF SIMPLE AO OA; do
            ls "$lib_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*
        done
    done | paste -sd ' ' -)
fi
MACRO_LIBS=${MACRO_LIBS:-$lib_dir/fakeram_256x64.lib $lib_dir/fakeregfile_128x64.lib}

echo rtl/ccp_fma.sv > "$out/sources.f"
rm -rf "$out/stages" "$out/hints"
gatesyn tools/synth.tcl -top ccp_fma -files "$out/sources.f" -sdc constraints/ccp_fma.sdc -out "$out" \
    -libs "$SS_LIBS" -macros "$MACRO_LIBS" -resets rst_n -threads "$threads" > "$out/synth.log" 2>&1 \
    || { tail -n 20 "$out/synth.log"; exit 1; }
test -f "$out/hints/hints.lec" || { echo "tools/synth.tcl wrote no hints for the check"; exit 1; }
grep -h -E 'FLOW-04[0-2]|SEQ-01[19]' "$out/synth.log"
