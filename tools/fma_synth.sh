#!/bin/bash
# usage: tools/fma_synth.sh OUT_DIR [AIM]
set -euo pipefail

out=$(mkdir -p "$1" && readlink -f "$1")
aim=${2:-0.84}

commands=$(cat <<TCL
set_thread_count 3

set lib_dir \$env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT} {
    read_liberty [glob \$lib_dir/asap7sc7p5t_*_\${vt}_SS_nldm_*.lib*]
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL*}

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Aim about 180 ps short of the clock. Placement, the scan flip-flops and the
# wires take most of it later.
set_layout_estimate -figures {aim $aim}

read_rtl -top ccp_fma rtl/ccp_fma.sv
read_sdc constraints/ccp_fma.sdc

synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
foreach stage {s1 s2 s3 s4} {
    report_checks -to [get_cells \${stage}_*] -format end >> $out/stage_slack.txt
}
report_checks -path_count 4 > $out/paths.txt
write_netlist -flat $out/ccp_fma.v
TCL
)

rm -f "$out/stage_slack.txt"
gatesyn -e "$commands" > "$out/synth.log" 2>&1 || { tail -n 20 "$out/synth.log"; exit 1; }
grep FLOW-040 "$out/synth.log"
cat "$out/stage_slack.txt"

# equivalence of the netlist with the RTL
check=$out/equivalence
rm -rf "$check"
mkdir -p "$check/inputs"
cp "$out/ccp_fma.v" "$check/inputs/netlist.v"
cp -r "$out/stages" "$check/inputs/stages"
gatesyn ref --top ccp_fma -o "$check/inputs/reference.v" rtl/ccp_fma.sv > "$check/reference.log" 2>&1 \
    || { cat "$check/reference.log"; exit 1; }

libraries=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{RVT,LVT}_SS_nldm_*.lib* | sed "s/.*/'&'/" | paste -sd, -)
cat > "$check/job.yaml" <<YAML
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: 'ccp_fma'
verilog_design2_top: 'ccp_fma'
liberty_files: [$libraries]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
hints: ['inputs/stages']
budget_wall_s: 900
threads: 3
report_json: report.json
log_file: equivalence.log
YAML

cd "$check"
eqcheck --config job.yaml > eqcheck.out 2>&1 || { tail -5 eqcheck.out; exit 1; }
grep Verdict eqcheck.out
