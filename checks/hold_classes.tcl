# usage: make check-hold-classes, or the router's $(PNR) checks/hold_classes.tcl with
# [HOLD_DB=ODB | HOLD_DEF=DEF] [HOLD_LIST=FILE] [HOLD_PREFIX=hold]

set check_dir [file dirname [file normalize [info script]]]
set root [file dirname $check_dir]
foreach {name value} [list DESIGN_NAME ccp_top RESULTS_DIR $root/build/ccp_top] {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
source $root/flow/settings.tcl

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

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

proc first_few {names} {
  if {![llength $names]} {
    return ""
  }
  return " ([join [lrange $names 0 4] {, }])"
}

# layout
# A DEF is read with the LEFs of the flow, and any warning or error while it
# is read fails the check, because the reader skips what it cannot parse.
set hold_prefix [env_or HOLD_PREFIX hold]
set def_file [env_or HOLD_DEF ""]
set db_file [env_or HOLD_DB $results_dir/6_final.odb]
if {$def_file ne ""} {
  set source $def_file
  set status [catch {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
      read_lef $lef
    }
  } message]
  if {$status} {
    rule layout 0 "cannot read the LEFs: $message"
    finish
  }
  utl::teeStringBegin
  set status [catch {read_def $def_file} message]
  set log [utl::teeStringEnd]
  set complaints [regexp -all -inline -line {^\[(WARNING|ERROR)[^\]]*\].*$} $log]
  if {$status || [llength $complaints]} {
    rule layout 0 "$def_file does not read clean: [expr {$status ? $message : [lindex $complaints 0]}]"
    finish
  }
} else {
  set source $db_file
  if {[catch {read_db $db_file} message]} {
    rule layout 0 "cannot read $db_file: $message"
    finish
  }
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  rule layout 0 "$source holds no design"
  finish
}

# the interface by port
set port_classes {
  {pos_valid pos_data?* pos_last idx_valid idx_data?* idx_last} west
  {out_ready} east
  {hresetn hsel haddr?* htrans?* hwrite hsize?* hburst?* hprot?* hwdata?* hready} ahb
  {scan_in?*} scan_port
}
set output_classes {
  {pos_ready idx_ready} west_out
  {out_valid out_data?* out_last} east_out
  {hreadyout hrdata?* hresp} ahb_out
  {scan_out?*} scan_out
}
set class_names {
  west "west inputs"
  east "east inputs"
  ahb "AHB inputs"
  scan_port "scan inputs (ports)"
  view_to_top "view-to-top"
  top_to_view "top-to-view"
  sram "SRAM inputs"
  scan "scan shift"
  west_out "west outputs"
  east_out "east outputs"
  ahb_out "AHB outputs"
  scan_out "scan outputs"
}
set units [env_or HOLD_UNITS {u_clock_reset u_ahb_slave u_cfg_regs u_cfg_seq u_batch_buf u_assembler u_merge}]

proc port_class {name {classes port_classes}} {
  upvar #0 $classes table
  foreach {patterns class} $table {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $class
      }
    }
  }
  return ""
}

proc is_hold {inst} {
  global hold_prefix
  return [string match $hold_prefix* [$inst getName]]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# unit of a cell, the first part of its hierarchical name
proc unit_of {inst} {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^(u_[a-z_]+)(\[\d+\])?\.} $name -> unit]} {
    return ""
  }
  return $unit
}

# The start of a chain: through hold buffers to the net that feeds the first
# of them, then through plain buffers and inverters to a port, a pin of a
# hardened block or a cell output.
proc chain_source {inst} {
  while {1} {
    set net [[$inst getFirstInput] getNet]
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_hold [$driver getInst]]} {
      break
    }
    set inst [$driver getInst]
  }
  set root_net $net
  while {1} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [list port [[lindex $bterms 0] getName] $root_net]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [list none [$net getName] $root_net]
    }
    set cell [$driver getInst]
    set master [$cell getMaster]
    if {[$master isBlock]} {
      set kind [expr {[$master getName] eq "ccp_view" ? "view" : "sram"}]
      return [list $kind "[$cell getName]/[[$driver getMTerm] getName]" $root_net]
    }
    if {[$master isSequential]} {
      return [list flop "[$cell getName]/[[$driver getMTerm] getName]" $root_net]
    }
    if {![is_buffer $cell]} {
      return [list logic [$cell getName] $root_net]
    }
    set net [[$cell getFirstInput] getNet]
  }
}

# The ends of a chain: its loads, through hold buffers, plain buffers and
# inverters, as kind, cell and pin.
proc chain_ends {inst} {
  set ends {}
  set frontier [list [[$inst getFirstOutput] getNet]]
  set seen [dict create]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      lappend ends [list output - [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set cell [$iterm getInst]
      set master [$cell getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        lappend ends [list [expr {[$master getName] eq "ccp_view" ? "view" : "sram"}] $cell $pin]
      } elseif {[is_hold $cell] || [is_buffer $cell]} {
        lappend frontier [[$cell getFirstOutput] getNet]
      } elseif {[$master isSequential] && $pin eq "SI"} {
        lappend ends [list scan_in $cell $pin]
      } else {
        lappend ends [list data $cell $pin]
      }
    }
  }
  return $ends
}

# class of one hold buffer
proc classify {inst} {
  lassign [chain_source $inst] source_kind source_name
  if {$source_kind eq "port"} {
    set class [port_class $source_name]
    return [expr {$class eq "" ? "unknown: input $source_name" : $class}]
  }
  if {$source_kind eq "view"} {
    return view_to_top
  }
  set ends [chain_ends $inst]
  if {![llength $ends]} {
    return "unknown: no load"
  }
  set kinds [lsort -unique [lmap end $ends {lindex $end 0}]]
  if {$kinds eq "view"} {
    return top_to_view
  }
  if {$kinds eq "output"} {
    set classes [lsort -unique [lmap end $ends {port_class [lindex $end 2] output_classes}]]
    if {[llength $classes] == 1 && $classes ne ""} {
      return $classes
    }
    return "unknown: outputs [join [lmap end $ends {lindex $end 2}] {, }]"
  }
  foreach kind $kinds {
    if {$kind ni {sram data scan_in}} {
      return "unknown: ends of kinds [join $kinds {, }] from $source_kind $source_name"
    }
  }

  # A chain whose ends are of several kinds is taken by the first of an
  # SRAM pin, whose 50 ps hold time binds, a register's data pin and a scan
  # input.
  if {"sram" in $kinds} {
    return sram
  }
  if {"data" in $kinds} {
    set found {}
    foreach end $ends {
      if {[lindex $end 0] eq "data"} {
        lappend found [unit_of [lindex $end 1]]
      }
    }
    set found [lsort -unique $found]
    if {[llength $found] == 1 && $found ne ""} {
      return "unit $found"
    }
    return "unknown: data ends in units '[join $found {', '}]' ([[lindex $ends 0 1] getName])"
  }
  if {$source_kind eq "flop"} {
    return scan
  }
  return "unknown: scan input fed from $source_kind $source_name"
}

# standard cells and hold buffers
set cell_area 0.0
set hold_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set cell_area [expr {$cell_area + $area}]
  if {[is_hold $inst]} {
    lappend hold_cells [list $inst $area]
  }
}
rule layout [expr {$cell_area > 0}] "[llength $hold_cells] cells named $hold_prefix* and [format %.1f $cell_area] um2 of standard cells in $source"

set listing [env_or HOLD_LIST ""]
set other_hold {}
set unknown {}
set classes [dict create]
set listed {}
set hold_area 0.0
foreach entry $hold_cells {
  lassign $entry inst area
  if {![string match BUF* [[$inst getMaster] getName]]} {
    lappend other_hold "[$inst getName] ([[$inst getMaster] getName])"
    continue
  }
  set class [classify $inst]
  if {[string match "unknown:*" $class]} {
    lappend unknown "[$inst getName] [string range $class 9 end]"
    continue
  }
  if {[string match "unit *" $class] && [lindex $class 1] ni $units} {
    lappend unknown "[$inst getName] in unit [lindex $class 1], not one of the top's units"
    continue
  }
  if {![dict exists $classes $class]} {
    dict set classes $class {0 0.0}
  }
  lassign [dict get $classes $class] count sum
  dict set classes $class [list [incr count] [expr {$sum + $area}]]
  set hold_area [expr {$hold_area + $area}]
  lappend listed "[$inst getName] [join $class _]"
}
if {$listing ne ""} {
  set channel [open $listing w]
  puts $channel [join $listed \n]
  close $channel
}
rule hold_cells [expr {[llength $other_hold] == 0}] "[llength $other_hold] cells named $hold_prefix* that are no buffers[first_few $other_hold]"
rule hold_classes [expr {[llength $unknown] == 0}] "[llength $unknown] hold buffers of no known class[first_few $unknown]"

# table, largest area first
set rows {}
dict for {class figures} $classes {
  set label [expr {[dict exists $class_names $class] ? [dict get $class_names $class] : "inside the top, [lindex $class 1]"}]
  lappend rows [list $label {*}$figures]
}
puts [format "hold: %-32s %7s %10s %8s" class buffers um2 share]
foreach row [lsort -real -decreasing -index 2 $rows] {
  lassign $row label count area
  puts [format "hold: %-32s %7d %10.1f %7.2f%%" $label $count $area [expr {100 * $area / $cell_area}]]
}
puts [format "hold: %-32s %7d %10.1f %7.2f%%" total [expr {[llength $hold_cells] - [llength $other_hold] - [llength $unknown]}] \
  $hold_area [expr {100 * $hold_area / $cell_area}]]
finish
