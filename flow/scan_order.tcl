# Sourced by flow/cts_top.tcl once the trees stand and the clocks are
# propagated.

# The chains are stitched by location after the first global placement,
# when no clock tree stands, so a chain steps back and forth between
# registers clocked up to 74 ps apart. A step from an early register to a
# later one needs that difference in delay on its scan input, while a step
# to a register clocked at most a few picoseconds later is covered by the
# clock-to-output delay. Each chain is therefore cut into segments of
# SCAN_ORDER_SEGMENT registers in its stitched order, and within a segment
# the registers are taken by the clock arrival of their leaf net, latest
# first in every other segment and earliest first in the others, and in
# stitched order within a leaf. Every chain keeps its registers, its first
# input and its last register, which stitching kept off the synchronizers'
# first stages.

set block [ord::get_db_block]

proc output_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the register whose output feeds a scan input through buffers, or the port
proc scan_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver [output_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      return [list flop $inst]
    }
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst getFirstInput] getNet]
  }
  return [list none ""]
}

# Removes the buffers that are left driving nothing.
proc remove_dead_net {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [output_of $net]
    if {[$net getITermCount] > ($driver ne "NULL")} {
      return
    }
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isSequential]} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    set next [[$inst getFirstInput] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# chains as stitched
set successor [dict create]
set heads [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match $SPARE_PREFIX* [$inst getName]]} {
    continue
  }
  lassign [scan_source [$inst findITerm SI]] kind source
  if {$kind eq "port"} {
    dict set heads $source $inst
  } elseif {$kind eq "flop"} {
    if {[dict exists $successor $source]} {
      error "scan order: [$source getName] feeds the scan inputs of two registers"
    }
    dict set successor $source $inst
  } else {
    error "scan order: the scan input of [$inst getName] comes from no register or port"
  }
}

proc leaf_arrival {inst} {
  set pin [sta::find_pin "[$inst getName]/CLK"]
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}

set chain_index $SCAN_FIRST_TOP_CHAIN
foreach {port count} $SCAN_CHAINS {
  for {set c 0} {$c < $count} {incr c} {
    set port_name "scan_in\[$chain_index\]"
    if {![dict exists $heads $port_name]} {
      error "scan order: no register takes $port_name"
    }
    set chain [list [dict get $heads $port_name]]
    while {[dict exists $successor [lindex $chain end]]} {
      lappend chain [dict get $successor [lindex $chain end]]
      if {[llength $chain] > [llength [$block getInsts]]} {
        error "scan order: chain $chain_index loops"
      }
    }
    set head_net [[[lindex $chain 0] findITerm SI] getNet]
    set tail [lindex $chain end]

    # leaves and their arrivals
    set leaf_times [dict create]
    foreach inst [lrange $chain 0 end-1] {
      dict lappend leaf_times [[[$inst findITerm CLK] getNet] getName] [leaf_arrival $inst]
    }
    set leaf_mean [dict create]
    dict for {leaf times} $leaf_times {
      dict set leaf_mean $leaf [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }

    set order {}
    set body [lrange $chain 0 end-1]
    # each sort keeps the order of the one before among equals
    for {set first 0} {$first < [llength $body]} {incr first $SCAN_ORDER_SEGMENT} {
      set keyed {}
      set position 0
      foreach inst [lrange $body $first [expr {$first + $SCAN_ORDER_SEGMENT - 1}]] {
        set leaf [[[$inst findITerm CLK] getNet] getName]
        lappend keyed [list [dict get $leaf_mean $leaf] $leaf $position $inst]
        incr position
      }
      set direction [expr {($first / $SCAN_ORDER_SEGMENT) % 2 ? "-increasing" : "-decreasing"}]
      set keyed [lsort -integer -index 2 $keyed]
      set keyed [lsort -dictionary -index 1 $keyed]
      set keyed [lsort -real $direction -index 0 $keyed]
      lappend order {*}[lmap entry $keyed {lindex $entry 3}]
    }
    lappend order $tail

    # restitch
    set old_nets {}
    foreach inst $order {
      set si [$inst findITerm SI]
      lappend old_nets [[$si getNet] getName]
      $si disconnect
    }
    set moved 0
    set previous ""
    foreach inst $order original $chain {
      if {$inst ne $original} {
        incr moved
      }
      if {$previous eq ""} {
        [$inst findITerm SI] connect $head_net
      } else {
        set qn [$previous findITerm QN]
        set qn_net [$qn getNet]
        if {$qn_net eq "NULL"} {
          set qn_net [odb::dbNet_create $block "[$previous getName]_scan_qn"]
          $qn connect $qn_net
        }
        [$inst findITerm SI] connect $qn_net
      }
      set previous $inst
    }
    foreach name [lsort -unique $old_nets] {
      if {$name ne [$head_net getName]} {
        remove_dead_net [$block findNet $name]
      }
    }
    # steps to a register clocked over SCAN_ORDER_STEP later
    set rises 0
    set previous ""
    foreach inst $order {
      set arrival [leaf_arrival $inst]
      if {$previous ne "" && $arrival - $previous > $SCAN_ORDER_STEP} {
        incr rises
      }
      set previous $arrival
    }
    set spread [expr {[tcl::mathfunc::max {*}[dict values $leaf_mean]] - [tcl::mathfunc::min {*}[dict values $leaf_mean]]}]
    puts [format "scan order: chain %d on %s, %d registers on %d leaves over %.1f ps, %d moved, %d steps over %.0f ps later" \
      $chain_index $port [llength $chain] [dict size $leaf_mean] $spread $moved $rises $SCAN_ORDER_STEP]
    incr chain_index
  }
}
