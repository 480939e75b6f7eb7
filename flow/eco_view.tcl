source [file join [file dirname [info script]] load.tcl]
source $flow_dir/eco.tcl

read_db $::env(START_DIR)/6_final.odb
set block [ord::get_db_block]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
  -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
eco_begin

# tied pins
# flow/eco_patch.py lists the input pins that, held at a constant, give the
# changed function. Each pin leaves its net here, and the router trims that
# net's wire back from the pin. flow/eco_route.tcl then gives each pin the
# output of a spare tie cell of its value, so no cell is added or moved.
source $::env(ECO_TIES)
if {[llength $eco_ties] == 0} {
  error "eco: the patch ties no pin"
}
set tied {}
foreach tie $eco_ties {
  lassign $tie name pin value
  set inst [eco_inst $name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $name has no pin $pin"
  }
  set before [$iterm getNet]
  dict set eco_lost [$before getName] 1
  $iterm disconnect
  lappend tied [list $iterm $value [$before getName]]
}
set violations [eco_route $results_dir/6_eco_trim $MIN_ROUTING_LAYER $MAX_ROUTING_LAYER $ROUTE_ITERATIONS]
if {$violations > 0} {
  error "eco: trimming the nets of the tied pins left $violations violations"
}

eco_figures
set out [open $results_dir/6_eco_nets.tcl w]
puts $out [list set eco_pins [lmap item $tied {
  lassign $item iterm value before
  list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $value $before
}]]
puts $out [list set eco_dont_touch_insts [lmap inst [$block getInsts] {if {[$inst isDoNotTouch]} {$inst getName} else continue}]]
puts $out [list set eco_dont_touch_nets [lmap net [$block getNets] {if {[$net isDoNotTouch]} {$net getName} else continue}]]
close $out
write_def $results_dir/6_eco_open.def
