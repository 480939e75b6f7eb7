source [file join [file dirname [info script]] load.tcl]

read_db $results_dir/1_floorplan.odb
set db [ord::get_db]
set block [ord::get_db_block]

# scan enable net
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  error "$design has no scan_en port"
}
set scan_enable_net [$scan_enable getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $scan_enable_net
}

# swap
# The kit has no pin-compatible scan flop, so each flop is rebuilt as a new
# instance under its own name, with its nets moved over.
set swapped 0
set inverted 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(\w+?)(_ASAP7_75t_\w+)$} $master_name -> base suffix]} {
    continue
  }
  if {![dict exists $SCAN_FLOP_MAP $base]} {
    if {[[$inst getMaster] isSequential] && ![string match ICG* $master_name]} {
      lappend kept "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster [dict get $SCAN_FLOP_MAP $base]$suffix]
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $scan_master ${name}_scan]
  foreach pin {D CLK} {
    [$scan_inst findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  if {[$inst findITerm QN] ne "NULL"} {
    set output_net [[$inst findITerm QN] getNet]
    if {$output_net ne "NULL"} {
      [$scan_inst findITerm QN] connect $output_net
    }
  } else {
    # Q flops keep their polarity through an inverter behind QN.
    set output_net [[$inst findITerm Q] getNet]
    set inverted_net [odb::dbNet_create $block ${name}_qn]
    [$scan_inst findITerm QN] connect $inverted_net
    set inverter [odb::dbInst_create $block [$db findMaster INVx2$suffix] ${name}_q]
    [$inverter findITerm A] connect $inverted_net
    [$inverter findITerm Y] connect $output_net
    incr inverted
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

# clock gates
# Synthesis ties the test enable of every gate that it infers low. Each is
# joined to scan_en, so that every register behind a gate takes the shift
# clock and the enables stay testable in capture.
set joined 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_pin [$inst findITerm SE]
  set test_net [$test_pin getNet]
  if {$test_net eq "NULL"} {
    error "clock gate [$inst getName] has no test enable"
  }
  if {$test_net eq $scan_enable_net} {
    continue
  }
  set driver [$test_net getFirstOutput]
  if {$driver ne "NULL" && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
    $test_pin disconnect
    $test_pin connect $scan_enable_net
    incr joined
    if {[lsearch -exact $ties $test_net] < 0} {
      lappend ties $test_net
    }
  }
}
foreach net $ties {
  if {[$net getITermCount] == 1} {
    odb::dbInst_destroy [[$net getFirstOutput] getInst]
    odb::dbNet_destroy $net
  }
}
set gates 0
set on_scan_enable 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr gates
    if {[[$inst findITerm SE] getNet] eq $scan_enable_net} {
      incr on_scan_enable
    }
  }
}
puts "scan: $joined clock gates joined to scan_en, $on_scan_enable of $gates gates on scan_en"

puts "scan: $swapped flops swapped for scan flops, $inverted of them with an inverter for Q"
puts "scan: [llength $kept] flops and latches kept out of the chains"
foreach cell $kept {
  puts "scan:   $cell"
}

write_db $results_dir/2_scan.odb
write_def $results_dir/2_scan.def
