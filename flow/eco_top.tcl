source [file join [file dirname [info script]] load.tcl]
source $flow_dir/eco.tcl

read_db $::env(START_DIR)/6_final.odb
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
  -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

proc cull_name {view bit} {
  return "u_cfg_regs.cull\[[expr {4 * $view + $bit}]\]\$_SDFFE_PP0P_"
}

eco_begin

# Inputs of two cells that are the same net.
proc shared_inputs {a b} {
  set nets {}
  foreach iterm [$a getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  set shared {}
  foreach iterm [$b getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] in $nets} {
      lappend shared [[$iterm getNet] getName]
    }
  }
  return $shared
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# The gate where the terms of bit 4 of a view's configuration word come
# together: the first gate that the matrix registers' bit 4 of all sixteen
# words reach, past the gates of the terms. Scan paths are not followed.
proc beat_root {view} {
  set reached [dict create]
  set queue {}
  for {set word 0} {$word < 16} {incr word} {
    set flop [eco_inst "u_cfg_regs.matrix\[[expr {512 * $view + 32 * $word + 4}]\]\$_SDFFE_PP0P_"]
    lappend queue [list [[$flop findITerm QN] getNet] $word]
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net word
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [eco_scan_stage $iterm]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        continue
      }
      set name [$inst getName]
      if {[dict exists $reached $name] && $word in [dict get $reached $name]} {
        continue
      }
      dict lappend reached $name $word
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] $word]
        }
      }
    }
  }
  set roots {}
  dict for {name words} $reached {
    if {[llength $words] < 16} {
      continue
    }
    set inst [eco_inst $name]
    set first 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL" && [dict exists $reached [[$driver getInst] getName]]
            && [llength [dict get $reached [[$driver getInst] getName]]] == 16} {
          set first 0
        }
      }
    }
    if {$first} {
      lappend roots $inst
    }
  }
  if {[llength $roots] != 1} {
    error "eco: bit 4 of view $view has [llength $roots] roots"
  }
  return [lindex $roots 0]
}

foreach view {0 1 2 3} {
  # CW register
  # cull_cw[view] loads bit 4 of the command data behind the synchronous
  # reset of cull[view][3:0]. The nearest matrix register's bit 4 has that
  # on its data net already.
  set neighbour [eco_inst [cull_name $view 3]]
  set nearest ""
  for {set index 4} {$index < 2048} {incr index 32} {
    set flop [eco_inst "u_cfg_regs.matrix\[$index\]\$_SDFFE_PP0P_"]
    if {$nearest eq "" || [distance $flop $neighbour] < [distance $nearest $neighbour]} {
      set nearest $flop
    }
  }
  set data [[$nearest findITerm D] getNet]
  set data_gate [[[eco_buffered_from $data] getFirstOutput] getInst]
  set neighbour_gate [[[eco_buffered_from [[$neighbour findITerm D] getNet]] getFirstOutput] getInst]
  set reset [shared_inputs $data_gate $neighbour_gate]
  if {[llength $reset] != 1} {
    error "eco: [$data getName] does not share the reset of [$neighbour getName]'s data"
  }
  puts "eco: cull_cw\[$view\] takes [$data getName] of [$nearest getName], from [$data_gate getName],\
    bit 4 of the data behind the reset term [lindex $reset 0] of cull\[$view\]\[3:0\]"

  set name "u_cfg_regs.cull_cw\[$view\]\$_SDFFE_PP0P_"
  set flop [eco_add_flop $name SDFHx1_ASAP7_75t_R $neighbour $data u_cfg_regs.cull_cw_${view}_n]
  set cw_n [[$flop findITerm QN] getNet]
  set clock_net [[$flop findITerm CLK] getNet]
  set clock_gate [[$clock_net getFirstOutput] getInst]
  lassign [$neighbour getLocation] x y
  eco_place $flop $x $y "next to its neighbour [$neighbour getName] at [eco_where $neighbour],\
    on their gated clock [$clock_net getName] from [$clock_gate getName] at [eco_where $clock_gate]"

  # configuration word
  # Bit 4 of the view's word is the NAND of the terms of its sixteen matrix
  # words, which 1.0 builds from their inverted outputs. The CW term joins
  # them as (!select | !cull_cw[view]), with the select of bit 3's CULL term.
  set term ""
  foreach iterm [[[$neighbour findITerm QN] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match OA332* [[[$iterm getInst] getMaster] getName]]} {
      set term [$iterm getInst]
    }
  }
  if {$term eq "" || [[[$term findITerm A2] getNet] getName] ne [[[$neighbour findITerm QN] getNet] getName]} {
    error "eco: no CULL term of bit 3 in view $view"
  }
  set select [[$term findITerm A1] getNet]
  set root [beat_root $view]
  # The tree's conjunct input of the root: B of an OAI21, whose A side is
  # one term, or any input of an AND.
  set pin [dict get {OAI21 B AND2 A AND3 A AND4 A AND5 A} [lindex [split [[$root getMaster] getName] x] 0]]
  set load [$root findITerm $pin]
  set source [$load getNet]
  set gate [eco_insert_gate $load OA21x2_ASAP7_75t_R u_cfg_regs.beat_cw_$view Y [list A1 $select A2 $cw_n B -]]
  lassign [eco_centre [list $load]] x y
  eco_place $gate $x $y "beside [eco_pin_name $load] at [eco_where $root], the root of bit 4 of view $view's word,\
    whose terms [$source getName] it takes with the CULL select [$select getName] of bit 3's term [$term getName]"
}

eco_finish
