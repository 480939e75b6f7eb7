# sourced by place.tcl after the first global placement

set db [ord::get_db]
set block [ord::get_db_block]

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# The clock port that a clock net comes from, through buffers, inverters and
# clock gates.
proc clock_port {net} {
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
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

# The net that drives this one through buffers and inverters.
proc driving_net {net} {
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst getFirstInput] getNet]
  }
  return $net
}

# Removes a cell that drives nothing, and then the cells behind it that are
# left driving nothing.
proc remove_dead_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    set loads [expr {[$net getITermCount] - ($driver ne "NULL")}]
    if {$loads > 0 || $driver eq "NULL"} {
      return
    }
    set inst [$driver getInst]
    set input [$inst getFirstInput]
    set next "NULL"
    if {$input ne "NULL"} {
      set next [$input getNet]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# Scan outputs are tied low in the netlist. Each gets a buffer from its
# chain's last flop in place of the tie. The new names carry no brackets,
# because a name that starts like a bus bit of a port (scan_out[0]_scan) is
# not matched by the timer when it reads extracted parasitics.
proc drive_scan_output {port qn_net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set old_net [$bterm getNet]
  if {$old_net ne "NULL"} {
    $bterm disconnect
    remove_dead_driver $old_net
  }
  set name [string map {[ _ ] {}} $port]
  set out_net [odb::dbNet_create $block ${name}_scan]
  $bterm connect $out_net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] ${name}_scan_buffer]
  [$buffer findITerm A] connect $qn_net
  [$buffer findITerm Y] connect $out_net
  set pin [lindex [$bterm getBPins] 0]
  set box [$pin getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}

# A hardened block's pin lies far from the block's origin, so the pin
# itself places it in the tree.
proc sink_location {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
    return [list [$box xCenter] [$box yCenter]]
  }
  return [$inst getLocation]
}

# Splits the loads of a net into groups of nearby pins, each behind a buffer
# at its centre, and repeats on the buffers' inputs until the net drives at
# most fanout pins.
proc buffer_tree {net fanout band} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]

  # A hardened block's input gets a buffer of its own at the pin, because
  # its slew limit is tighter than a flop's.
  set count 0
  set block_buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set name "[$net getName]_block_$count"
    set branch [odb::dbNet_create $block $name]
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    $iterm connect $branch
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    lassign [sink_location $iterm] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend block_buffers $buffer
    incr count
  }

  set level 0
  while {1} {
    set keyed {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [sink_location $iterm] x y
      set row [expr {int($y / $band)}]
      lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $iterm]
    }
    if {[llength $keyed] <= $fanout} {
      foreach buffer $block_buffers {
        $buffer setDoNotTouch 1
      }
      return
    }
    set sinks [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]

    # A leaf group ends at fanout pins, or where the next pin lies farther
    # than the gap, so that no leaf net reaches across an SRAM.
    set groups {}
    set members {}
    set last {}
    foreach iterm $sinks {
      set here [sink_location $iterm]
      if {[llength $members] == $fanout || ($level == 0 && [llength $last] \
          && abs([lindex $here 0] - [lindex $last 0]) + abs([lindex $here 1] - [lindex $last 1]) > $::SCAN_ENABLE_GAP * 1000)} {
        lappend groups $members
        set members {}
      }
      lappend members $iterm
      set last $here
    }
    lappend groups $members

    set group 0
    foreach members $groups {
      set name "[$net getName]_tree_${level}_$group"
      set branch [odb::dbNet_create $block $name]
      set buffer [odb::dbInst_create $block $master ${name}_buffer]
      set sum_x 0
      set sum_y 0
      foreach iterm $members {
        lassign [sink_location $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        set load [$iterm getInst]
        set kept [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm connect $branch
        $load setDoNotTouch $kept
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $branch
      $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
      $buffer setPlacementStatus PLACED
      incr group
    }
    incr level
  }
}

# Takes a tree of buffer_tree apart, with every load back on the net.
proc remove_buffer_tree {net} {
  set block [ord::get_db_block]
  set prefix "[$net getName]_tree_"
  set buffers [lmap inst [$block getInsts] {
    if {[string match ${prefix}*_buffer [$inst getName]]} {set inst} else continue
  }]
  $net setDoNotTouch 0
  foreach buffer $buffers {
    $buffer setDoNotTouch 0
    [[$buffer findITerm Y] getNet] setDoNotTouch 0
  }
  foreach buffer $buffers {
    set branch [[$buffer findITerm Y] getNet]
    foreach iterm [$branch getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && ![string match ${prefix}*_buffer [$load getName]]} {
        set kept [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm connect $net
        $load setDoNotTouch $kept
      }
    }
  }
  foreach buffer $buffers {
    set branch [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $branch
  }
  return [llength $buffers]
}

# flops by domain
set domain_flops [dict create]
set sync_first {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $SCAN_CHAINS $port]} {
    error "scan flop [$inst getName] is clocked from '$port', which has no chains"
  }
  dict lappend domain_flops $port $inst
}

# A flop whose D comes from a flop of another clock, through buffers and
# inverters at most, is the first stage of a synchronizer and must not end a
# chain.
foreach {port flops} $domain_flops {
  foreach inst $flops {
    set net [driving_net [[$inst findITerm D] getNet]]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set source [[$net getFirstOutput] getInst]
    if {[$source findITerm CLK] eq "NULL" || ![[$source getMaster] isSequential]} {
      continue
    }
    if {[clock_port [[$source findITerm CLK] getNet]] ne $port} {
      lappend sync_first [$inst getName]
    }
  }
}

# order and cut
# Flops are taken in a serpentine over bands of 20 rows, so each chain
# covers one compact stretch of the core.
set band [expr {20 * $row_height * 1000}]
set chain_index 0
if {$design eq "ccp_top"} {
  set chain_index $SCAN_FIRST_TOP_CHAIN
}
set chain_report {}
foreach {port count} $SCAN_CHAINS {
  if {![dict exists $domain_flops $port]} {
    error "no scan flops on clock $port"
  }
  set keyed {}
  foreach inst [dict get $domain_flops $port] {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
  set total [llength $ordered]
  for {set c 0} {$c < $count} {incr c} {
    set first [expr {$c * $total / $count}]
    set last [expr {($c + 1) * $total / $count - 1}]
    set chain [lrange $ordered $first $last]
    set tail [expr {[llength $chain] - 1}]
    while {$tail >= 0 && [lsearch -exact $sync_first [[lindex $chain $tail] getName]] >= 0} {
      incr tail -1
    }
    if {$tail < 0} {
      error "chain $chain_index holds synchronizer first stages only"
    }
    set chain [concat [lreplace $chain $tail $tail] [list [lindex $chain $tail]]]

    [[lindex $chain 0] findITerm SI] connect [port_net "scan_in\[$chain_index\]"]
    for {set k 1} {$k < [llength $chain]} {incr k} {
      set previous [[lindex $chain [expr {$k - 1}]] findITerm QN]
      set qn_net [$previous getNet]
      if {$qn_net eq "NULL"} {
        set qn_net [odb::dbNet_create $block "[[$previous getInst] getName]_scan_qn"]
        $previous connect $qn_net
      }
      [[lindex $chain $k] findITerm SI] connect $qn_net
    }
    set tail [[lindex $chain end] findITerm QN]
    if {[$tail getNet] eq "NULL"} {
      $tail connect [odb::dbNet_create $block "[[$tail getInst] getName]_scan_qn"]
    }
    drive_scan_output "scan_out\[$chain_index\]" [$tail getNet]
    lappend chain_report [list $chain_index $port [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr chain_index
  }
}

# view chains
# Top ports 0 to 15 carry the views' own chains, four a view.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ccp_view"} {
    continue
  }
  if {![regexp {view(\d)} [$inst getName] -> view]} {
    error "cannot tell the index of view [$inst getName]"
  }
  set inputs {}
  for {set c 0} {$c < 4} {incr c} {
    set top_chain [expr {4 * $view + $c}]
    lappend inputs "scan_in\[$c\]" "scan_in\[$top_chain\]"
    set pin_out [$inst findITerm "scan_out\[$c\]"]
    if {[$pin_out getNet] eq "NULL"} {
      $pin_out connect [odb::dbNet_create $block "[$inst getName]_scan_out_$c"]
    }
    set out_net [[$block findBTerm "scan_out\[$top_chain\]"] getNet]
    if {$out_net eq "NULL" || [driving_net $out_net] ne [$pin_out getNet]} {
      drive_scan_output "scan_out\[$top_chain\]" [$pin_out getNet]
    }
    lappend chain_report [list $top_chain clk - "[$inst getName]/scan_in\[$c\]" "[$inst getName]/scan_out\[$c\]"]
  }
  lappend inputs scan_en scan_en test_mode test_mode
  foreach {pin port} $inputs {
    set iterm [$inst findITerm $pin]
    set old_net [$iterm getNet]
    if {$old_net eq "NULL" || [driving_net $old_net] ne [port_net $port]} {
      $iterm connect [port_net $port]
      if {$old_net ne "NULL"} {
        remove_dead_driver $old_net
      }
    }
  }
}

puts "scan: chain clock flops first last"
foreach line [lsort -integer -index 0 $chain_report] {
  puts "scan: $line"
}
puts "scan: [llength $sync_first] synchronizer first stages kept off chain ends"

# scan enable tree
# The tree is kept from the timing-driven placement and the repairs, which
# would otherwise rebuild it with fanouts of 40 and more. The placement
# stage builds it again once the flops have their final places.
proc build_scan_enable_tree {} {
  global SCAN_ENABLE_FANOUT SCAN_ENABLE_NETS_KEPT band
  buffer_tree [port_net scan_en] $SCAN_ENABLE_FANOUT $band
  set_dont_touch [get_cells scan_en_tree_*]
  if {$SCAN_ENABLE_NETS_KEPT} {
    set_dont_touch [get_nets {scan_en scan_en_tree_*}]
  }
}
build_scan_enable_tree
puts "scan: scan_en drives [[port_net scan_en] getITermCount] pins after buffering"

