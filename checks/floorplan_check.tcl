# usage: openroad -exit checks/floorplan_check.tcl, with DESIGN_NAME,
# RESULTS_DIR and DEF_FILE (and VIEW_LEF for ccp_top, SCAN_DEF where the scan
# stage's DEF is not in RESULTS_DIR) in the environment

set check_dir [file dirname [file normalize [info script]]]
source $check_dir/../flow/settings.tcl
source $flow_dir/dimensions.tcl

set passed 0
set failed 0
proc rule {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc near {a b} {
  return [expr {abs($a - $b) < 0.0005}]
}

proc um {dbu} {
  return [expr {$dbu / 1000.0}]
}

read_lef $tech_lef
foreach lef [concat $cell_lefs [lrange $macro_lefs 0 0] $platform_dir/lef/fakeregfile_128x64.lef] {
  read_lef $lef
}
if {$design eq "ccp_top"} {
  read_lef [env_or VIEW_LEF $view_dir/ccp_view.lef]
}
read_def $::env(DEF_FILE)
set db [ord::get_db]
set block [ord::get_db_block]

# The routing limits are the specification's, in the locked limits file.
set limits_in [open $flow_dir/../signoff/$design.limits.toml]
set limits [read $limits_in]
close $limits_in
regexp {top_layer\s*=\s*"(\w+)"} $limits -> top_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
if {$design eq "ccp_view"} {
  set die_plan [list 0 0 $view_width $view_height]
  set core_plan [list $view_core_llx $view_core_lly $view_core_urx $view_core_ury]
} else {
  set die_plan [list 0 0 $top_width $top_height]
  set core_plan [list $top_core_llx $spine_lly $top_core_urx $spine_ury]
}
set die_now [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
set core_now [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
set same 1
foreach a [concat $die_now $core_now] b [concat $die_plan $core_plan] {
  if {![near $a $b]} {
    set same 0
  }
}
rule outline $same "die $die_now, core $core_now, planned $die_plan and $core_plan"
if {$design eq "ccp_view"} {
  set ratio [expr {[lindex $die_now 2] / [lindex $die_now 3]}]
  rule aspect [expr {abs($ratio - $view_aspect) < 0.01}] "outline width over height [format %.3f $ratio]"
}

# macros and their halos
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

proc placed_at {inst x y orient} {
  set box [$inst getBBox]
  return [expr {[near [um [$box xMin]] $x] && [near [um [$box yMin]] $y] && [$inst getOrient] eq $orient && [$inst isFixed]}]
}

set plan {}
if {$design eq "ccp_view"} {
  set macro_places $view_macro_places
} else {
  set macro_places $top_macro_places
  foreach place $view_places {
    lassign $place name orient x y
    lappend plan [list $name $orient $x $y]
  }
}
foreach place $macro_places {
  lassign $place name orient x y
  lappend plan [list *$name* $orient $x $y]
}
foreach entry $plan {
  lassign $entry pattern orient x y
  set found [lmap inst $macros {expr {[string match $pattern [$inst getName]] ? $inst : [continue]}}]
  if {[llength $found] != 1} {
    rule macro 0 "[llength $found] macros match $pattern"
    continue
  }
  set inst [lindex $found 0]
  rule macro [placed_at $inst $x $y $orient] "[$inst getName] fixed $orient at $x $y"
}
rule macro_count [expr {[llength $macros] == [llength $plan]}] "[llength $macros] macros, [llength $plan] planned"

# The pin edge of a macro is its west edge, or its east edge when mirrored.
proc pin_edge {inst} {
  set box [$inst getBBox]
  if {[$inst getOrient] in {MY R180}} {
    return [list east [um [$box xMax]]]
  }
  return [list west [um [$box xMin]]]
}

if {$design eq "ccp_view"} {
  set zw [lindex [lmap inst $macros {expr {[string match *store_zw* [$inst getName]] ? $inst : [continue]}}] 0]
  set xy [lindex [lmap inst $macros {expr {[string match *store_xy* [$inst getName]] ? $inst : [continue]}}] 0]
  if {$zw ne "" && $xy ne ""} {
    lassign [pin_edge $zw] zw_side zw_x
    lassign [pin_edge $xy] xy_side xy_x
    rule macro_pins [expr {$zw_side eq "east" && $xy_side eq "west" && $zw_x < $xy_x}] \
      "u_store_zw pins face $zw_side, u_store_xy pins face $xy_side, [format %.2f [expr {$xy_x - $zw_x}]] um apart"
  }
} else {
  foreach inst $macros {
    set name [$inst getName]
    if {[string match *batch_* $name]} {
      rule macro_pins [expr {[lindex [pin_edge $inst] 0] eq "east" && [um [[$inst getBBox] xMax]] < $die_center_x}] \
        "$name west of the centre with its pins to the east"
    } elseif {[regexp {fifo(\d)_(lo|hi)} $name -> view half]} {
      set partner [lindex [lmap other $macros {expr {[string match *fifo${view}_[expr {$half eq "lo" ? "hi" : "lo"}]* [$other getName]] ? $other : [continue]}}] 0]
      lassign [pin_edge $inst] side x
      lassign [pin_edge $partner] partner_side partner_x
      set facing [expr {($side eq "east" && $partner_side eq "west" && $x < $partner_x) || ($side eq "west" && $partner_side eq "east" && $x > $partner_x)}]
      rule macro_pins [expr {$facing && [um [[$inst getBBox] xMin]] > $die_center_x}] \
        "$name east of the centre with its pins facing its pair"
    } elseif {[string match u_view* $name]} {
      set box [[$inst findITerm clk] getBBox]
      set edge [expr {[string match {u_view[01]} $name] ? $spine_ury : $spine_lly}]
      rule macro_pins [expr {[near [um [$box yMin]] $edge] || [near [um [$box yMax]] $edge]}] \
        "$name has its pin edge on the spine at $edge"
    }
  }
}

set intruders {}
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    set halo [expr {round($macro_halo * 1000) - 1}]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      lappend intruders [$inst getName]
      break
    }
  }
}
rule halo [expr {[llength $intruders] == 0}] "[llength $intruders] cells within $macro_halo um of a macro [lrange $intruders 0 4]"

if {$design eq "ccp_top"} {
  set channel_x0 [expr {round(($west_x + $view_width + $macro_halo) * 1000)}]
  set channel_x1 [expr {round(($east_x - $macro_halo) * 1000)}]
  set logic {}
  foreach inst $cells {
    set box [$inst getBBox]
    set master [[$inst getMaster] getName]
    set in_spine [expr {[$box yMin] >= round($spine_lly * 1000) && [$box yMax] <= round($spine_ury * 1000)}]
    if {[$box xMin] >= $channel_x0 && [$box xMax] <= $channel_x1 && !$in_spine &&
        ![regexp {^(BUF|INV|CKINV|HB|TAPCELL)} $master]} {
      lappend logic [$inst getName]
    }
  }
  rule channels [expr {[llength $logic] == 0}] "[llength $logic] logic cells in the channels [lrange $logic 0 4]"
}

# utilization
# The starting figure counts the cells of the netlist after scan insertion,
# as the scan stage wrote it, and the SRAMs, over the core (the spine at the
# top). The placed figure counts all cells but the fillers.
set start_names [dict create]
set scan_def [open [env_or SCAN_DEF $results_dir/2_scan.def]]
set in_components 0
while {[gets $scan_def line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
    dict set start_names $name $master
  }
}
close $scan_def

set core_area [expr {[$core area] / 1e6}]
set start_area 0.0
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "ccp_view" || [string match FILLER* [$master getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set placed_area [expr {$placed_area + $area}]
  if {[dict exists $start_names [$inst getName]]} {
    set start_area [expr {$start_area + $area}]
  }
}
if {$design eq "ccp_view"} {
  set planned [expr {100.0 * $view_util}]
} else {
  set planned [expr {100.0 * ($top_cell_area + 2 * $sram_width * $sram_height + 8 * $regfile_width * $regfile_height) / $core_area}]
}
set start_util [expr {100.0 * $start_area / $core_area}]
set placed_util [expr {100.0 * $placed_area / $core_area}]
rule start_utilization [expr {abs($start_util - $planned) <= $CORE_UTILIZATION_TOLERANCE}] \
  "[format %.1f $start_util]% after scan insertion, planned [format %.1f $planned]% within $CORE_UTILIZATION_TOLERANCE points"
rule placed_utilization [expr {$placed_util <= $PLACED_UTILIZATION_MAX}] \
  "[format %.1f $placed_util]% placed, at most $PLACED_UTILIZATION_MAX%"

# pins
if {$design eq "ccp_view"} {
  set pin_plan [view_pin_positions]
} else {
  set pin_plan [top_pin_positions]
}
set misplaced {}
foreach pin $pin_plan {
  lassign $pin name layer x y
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    lappend misplaced "$name (no port)"
    continue
  }
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set at_x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set at_y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  if {[[$box getTechLayer] getName] ne $layer || ![near $at_x $x] || ![near $at_y $y]} {
    lappend misplaced "$name ([[$box getTechLayer] getName] $at_x $at_y)"
  }
}
set signal_ports [lmap bterm [$block getBTerms] {expr {[[$bterm getNet] getSigType] in {POWER GROUND} ? [continue] : $bterm}}]
rule pins [expr {[llength $misplaced] == 0 && [llength $signal_ports] == [llength $pin_plan]}] \
  "[llength $pin_plan] pins planned, [llength $signal_ports] ports, misplaced: [lrange $misplaced 0 4]"

set wrong_side {}
foreach bterm $signal_ports {
  set name [$bterm getName]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {$design eq "ccp_view"} {
    set center [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set side_ok [expr {[$box yMin] == 0 && $center >= $view_width / 2 && $center <= $view_width - $view_pin_inset + 0.0005}]
  } elseif {[regexp {^(pos_|idx_|rst_n)} $name]} {
    set side_ok [expr {[$box xMin] == 0}]
  } elseif {[string match out_* $name]} {
    set side_ok [expr {[$box xMax] == [$die xMax]}]
  } else {
    set side_ok [expr {[$box yMin] == 0 && [um [$box xMin]] >= $west_x + $view_width && [um [$box xMax]] <= $east_x}]
  }
  if {!$side_ok} {
    lappend wrong_side $name
  }
}
rule pin_sides [expr {[llength $wrong_side] == 0}] "[llength $wrong_side] pins off their edge [lrange $wrong_side 0 4]"

set clk_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set clk_x [expr {([$clk_box xMin] + [$clk_box xMax]) / 2000.0}]
if {$design eq "ccp_view"} {
  set group_x {}
  foreach pin $pin_plan {
    lappend group_x [lindex $pin 2]
  }
  set middle [expr {([tcl::mathfunc::min {*}$group_x] + [tcl::mathfunc::max {*}$group_x]) / 2}]
  rule clock_pin [expr {abs($clk_x - $middle) <= 2 * $view_pin_step + 0.0005}] "clk at $clk_x, middle of the group $middle"
} else {
  rule clock_pin [expr {abs($clk_x - $die_center_x) <= $m7_pitch}] "clk at $clk_x, centre $die_center_x"
}

# layers
set limit_level [[[$db getTech] findLayer $top_layer] getRoutingLevel]
set supply_level [[[$db getTech] findLayer $top_supply_layer] getRoutingLevel]
rule routing_layer [expr {$MAX_ROUTING_LAYER eq $top_layer}] "flow routes up to $MAX_ROUTING_LAYER, limit $top_layer"
set high {}
foreach bterm $signal_ports {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $limit_level} {
        lappend high [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit_level} {
      lappend high [$net getName]
      break
    }
  }
}
rule signal_layers [expr {[llength $high] == 0}] "[llength $high] signal pins or wires above $top_layer [lrange $high 0 4]"

set supply_layers {}
set supply_pins {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend supply_layers "$name missing"
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layer [$sbox getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_level} {
        lappend supply_layers "$name [$layer getName]"
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_pins [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_pins [lsort -unique $supply_pins]
rule supply_layers [expr {[llength $supply_layers] == 0 && $supply_pins eq $top_supply_layer}] \
  "supply pins on $supply_pins, grid up to $top_supply_layer [lsort -unique $supply_layers]"

if {$design eq "ccp_top"} {
  set view_master [$db findMaster ccp_view]
  set open_layers {}
  foreach level {1 2 3 4 5} {
    set covered 0
    foreach obs [$view_master getObstructions] {
      if {[[$obs getTechLayer] getRoutingLevel] == $level &&
          [$obs xMin] == 0 && [$obs yMin] == 0 && [$obs xMax] == [$view_master getWidth] && [$obs yMax] == [$view_master getHeight]} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend open_layers M$level
    }
  }
  rule view_keepout [expr {[llength $open_layers] == 0}] "view abstract blocks M1 to M5 over its outline, open: $open_layers"

  # Mirrored or not, every view pin must sit on one of the top's M5 tracks.
  set off_track {}
  foreach place $view_places {
    set inst [$block findInst [lindex $place 0]]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set box [$iterm getBBox]
      set center [expr {([$box xMin] + [$box xMax]) / 2}]
      if {($center - round($m5_offset * 1000)) % round($m5_pitch * 1000) != 0} {
        lappend off_track "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  rule view_pin_tracks [expr {[llength $off_track] == 0}] "[llength $off_track] view pins off the M5 tracks [lrange $off_track 0 4]"
}

# scan chains
proc clock_port {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set input [$inst getFirstInput]
      if {$input eq "NULL"} {
        return ""
      }
      set net [$input getNet]
    }
  }
  return ""
}

# The net behind buffers and inverters that drives this one.
proc source_net {net} {
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst getFirstInput] getNet]
  }
  return $net
}

# The scan inputs that a net reaches, through buffers and inverters.
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend loads $iterm
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend loads {*}[scan_loads [$output getNet]]
      }
    }
  }
  return $loads
}

# Spare flops (spare_g<n>_flop) are a class of their own: off the chains and
# the scan_en tree, with every input on a tie cell.
set scan_flops {}
set spare_flops {}
foreach inst $cells {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[regexp {^spare_g\d+_} [$inst getName]]} {
    lappend spare_flops $inst
  } else {
    lappend scan_flops $inst
  }
}
set plain_flops [lmap inst $cells {expr {[regexp {^DFFH} [[$inst getMaster] getName]] ? $inst : [continue]}}]
rule scan_flops [expr {[llength $scan_flops] > 0 && [llength $plain_flops] == 0}] \
  "[llength $scan_flops] scan flops, [llength $plain_flops] plain flops left"

set untied {}
foreach flop $spare_flops {
  foreach pin {CLK D SI SE} {
    set net [[$flop findITerm $pin] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
      lappend untied "[$flop getName]/$pin"
    }
  }
}
rule spare_flops [expr {[llength $untied] == 0}] \
  "[llength $spare_flops] spare flops off the chains, [llength $untied] of their inputs not on a tie cell [lrange $untied 0 4]"

set expected {}
if {$design eq "ccp_view"} {
  for {set c 0} {$c < [dict get $SCAN_CHAINS clk]} {incr c} {
    lappend expected [list $c clk]
  }
} else {
  for {set c 0} {$c < 16} {incr c} {
    lappend expected [list $c view]
  }
  set c $SCAN_FIRST_TOP_CHAIN
  foreach {port count} $SCAN_CHAINS {
    for {set k 0} {$k < $count} {incr k} {
      lappend expected [list $c $port]
      incr c
    }
  }
}
set scan_ports [llength [lmap bterm $signal_ports {expr {[string match scan_in* [$bterm getName]] ? 1 : [continue]}}]]
rule scan_ports [expr {$scan_ports == [llength $expected]}] "$scan_ports scan inputs, [llength $expected] chains planned"

set chained 0
set lengths {}
foreach entry $expected {
  lassign $entry chain port
  set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  if {$in_net eq "NULL" || $out_net eq "NULL"} {
    rule chain_$chain 0 "scan ports not connected"
    continue
  }
  if {$port eq "view"} {
    set view [expr {$chain / 4}]
    set pin [expr {$chain % 4}]
    set inst [$block findInst u_view$view]
    set into [$inst findITerm "scan_in\[$pin\]"]
    set from [$inst findITerm "scan_out\[$pin\]"]
    set ok [expr {[source_net [$into getNet]] eq $in_net && [source_net $out_net] eq [$from getNet]}]
    rule chain_$chain $ok "through u_view$view/scan_in\[$pin\] and scan_out\[$pin\]"
    continue
  }
  set net $in_net
  set flops {}
  set problem ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] == 0} {
      break
    }
    if {[llength $loads] > 1} {
      set problem "a net feeds [llength $loads] scan inputs"
      break
    }
    set flop [[lindex $loads 0] getInst]
    if {[lsearch -exact $flops $flop] >= 0} {
      set problem "the chain loops"
      break
    }
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set problem "[$flop getName] has no QN net"
      break
    }
  }
  if {$problem eq "" && [llength $flops] == 0} {
    set problem "no flop"
  }
  if {$problem eq "" && [source_net $out_net] ne $net} {
    set problem "scan_out\[$chain\] is not driven by the last flop"
  }
  set domains [lsort -unique [lmap flop $flops {clock_port [[$flop findITerm CLK] getNet]}]]
  if {$problem eq "" && $domains ne [list $port]} {
    set problem "clocks $domains, planned $port"
  }
  if {$problem eq ""} {
    # The last flop must not take its D from a flop of another clock.
    set last [lindex $flops end]
    set d_source [source_net [[$last findITerm D] getNet]]
    if {$d_source ne "NULL" && [$d_source getFirstOutput] ne "NULL"} {
      set driver [[$d_source getFirstOutput] getInst]
      if {[$driver findITerm CLK] ne "NULL" && [clock_port [[$driver findITerm CLK] getNet]] ne $port} {
        set problem "it ends on a synchronizer first stage, [$last getName]"
      }
    }
  }
  incr chained [llength $flops]
  lappend lengths [llength $flops]
  rule chain_$chain [expr {$problem eq ""}] "[llength $flops] flops on $port [expr {$problem eq "" ? "" : "but $problem"}]"
}
rule chains_cover [expr {$chained == [llength $scan_flops]}] "$chained of [llength $scan_flops] scan flops on chains, lengths $lengths"

# The scan enable reaches every SE pin through a tree of buffers, none of
# which drives more than the planned fanout.
set se_net [[$block findBTerm scan_en] getNet]
set unreached 0
set widest 0
foreach flop $scan_flops {
  set net [[$flop findITerm SE] getNet]
  if {$net eq "NULL" || [source_net $net] ne $se_net} {
    incr unreached
  }
}
set tree [list $se_net]
set seen {}
while {[llength $tree] > 0} {
  set net [lindex $tree 0]
  set tree [lrange $tree 1 end]
  if {[lsearch -exact $seen $net] >= 0} {
    continue
  }
  lappend seen $net
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend tree [$output getNet]
        }
      }
    }
  }
  set widest [expr {max($widest, $loads)}]
}
rule scan_enable [expr {$unreached == 0 && $widest <= $SCAN_ENABLE_FANOUT}] \
  "$unreached scan flops off the scan_en tree, widest net drives $widest pins"

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
