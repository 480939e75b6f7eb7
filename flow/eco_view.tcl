source [file join [file dirname [info script]] load.tcl]
source $flow_dir/eco.tcl

read_db $::env(START_DIR)/6_final.odb
set block [ord::get_db_block]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
  -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
eco_begin

# tied pins
# flow/eco_patch.py lists the input pins that, held at a constant, give the
# changed function. Each takes the output of the nearest spare tie cell of
# its value, so no cell is added or moved.
source $::env(ECO_TIES)
if {[llength $eco_ties] == 0} {
  error "eco: the patch ties no pin"
}
foreach tie $eco_ties {
  lassign $tie name pin value
  set inst [eco_inst $name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $name has no pin $pin"
  }
  set before [[$iterm getNet] getName]
  lassign [eco_spare_tie $iterm $value] spare distance
  # A spare TIEHI's output is open until a change takes it.
  set output [$spare findITerm [expr {$value ? "H" : "L"}]]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$spare getName]_out]
    lappend ::eco_new_nets [$net getName]
    $output connect $net
  }
  eco_connect $iterm $net
  puts [format "eco: %s (%s) at %s leaves %s for %s of spare %s at %s, %.2f um away" [eco_pin_name $iterm] \
    [[$inst getMaster] getName] [eco_where $inst] $before [$net getName] [$spare getName] [eco_where $spare] \
    [expr {$distance / double([$block getDbUnitsPerMicron])}]]
}

eco_finish
