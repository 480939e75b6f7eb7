source [file join [file dirname [info script]] load.tcl]
source $flow_dir/eco.tcl

read_db $::env(START_DIR)/6_final.odb
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
  -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
eco_begin

# CW register
# cull[4] loads bit 4 of the data behind the synchronous reset of cull[3:0].
# The matrix registers' bit 4 have that function on one net already, so the
# flop needs no gate of its own.
set neighbour [eco_inst {u_cfg.cull[3]$_SDFFE_PP0P_}]
set data [[[eco_inst {u_cfg.matrix[4]$_SDFFE_PP0P_}] findITerm D] getNet]
set data_gate [[$data getFirstOutput] getInst]
set neighbour_gate [[[[$neighbour findITerm D] getNet] getFirstOutput] getInst]
if {[[[$data_gate findITerm A] getNet] getName] ne [[[$neighbour_gate findITerm A] getNet] getName]} {
  error "eco: [$data getName] does not share the reset of [$neighbour getName]'s data"
}
puts "eco: cull\[4\] takes [$data getName] from [$data_gate getName], bit 4 of the data behind the reset term\
  [[[$data_gate findITerm A] getNet] getName] of cull\[3:0\]"

set flop [eco_add_flop {u_cfg.cull[4]$_SDFFE_PP0P_} SDFHx1_ASAP7_75t_R $neighbour $data u_cfg.cull_4_n]
set cw_n [[$flop findITerm QN] getNet]
set clock_net [[$flop findITerm CLK] getNet]
set clock_gate [[$clock_net getFirstOutput] getInst]
lassign [$neighbour getLocation] x y
eco_place $flop $x $y "next to its neighbour [$neighbour getName] at [eco_where $neighbour],\
  on their gated clock [$clock_net getName] from [$clock_gate getName] at [eco_where $clock_gate]"

# facing
# The flops keep the sign inverted (QN), and the cull unit takes it in both
# polarities. Each of its loads there gets an XNOR of its own net with the
# inverted CW, which is the net's value XOR CW, so the polarity holds. The
# scheduler's loads of the sign keep it unchanged.
foreach lane {0 1} {
  set sign [[[eco_inst "g_lane\[$lane\].u_fma.s4_result\[31\]\$_DFFE_PP_"] findITerm QN] getNet]
  set loads [eco_reach $sign u_cull.*]
  if {[llength $loads] != 2} {
    error "eco: the sign of lane $lane reaches [llength $loads] pins of the cull unit"
  }
  foreach load $loads {
    lassign $load iterm inverted
    set name [expr {$inverted ? "u_cull.back_sign_$lane" : "u_cull.back_sign_${lane}_n"}]
    set source [$iterm getNet]
    set driver [[$source getFirstOutput] getInst]
    set gate [eco_insert_gate $iterm XNOR2x1_ASAP7_75t_R $name Y [list A - B $cw_n]]
    lassign [eco_centre [list $iterm]] x y
    eco_place $gate $x $y "beside its load [eco_pin_name $iterm] at [eco_where [$iterm getInst]], the far end of\
      its input [$source getName] from [$driver getName] at [eco_where $driver], with the CW flop's output routed in"
  }
}

eco_finish
