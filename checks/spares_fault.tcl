# usage: FAULT=NAME ODB_FILE=GOOD.odb BAD_FILE=BAD.odb $(PNR) checks/spares_fault.tcl

read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set fault $::env(FAULT)

# The database keeps dont_touch and fixed cells and nets from every edit, so
# each fault lifts those flags where it edits.
proc spare {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name"
  }
  $inst setDoNotTouch 0
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
  return $inst
}

switch $fault {
  clock_pin {
    # the first spare flop's clock on the clock net of a register
    set clock_net ""
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        set clock_net [[$inst findITerm CLK] getNet]
        break
      }
    }
    set iterm [[spare spare_g00_flop] findITerm CLK]
    $iterm disconnect
    $iterm connect $clock_net
  }
  rail {
    # a spare input straight on the ground net
    set iterm [[spare spare_g00_nand2_0] findITerm A]
    $iterm disconnect
    $iterm connect [$block findNet VSS]
  }
  dont_touch {
    spare spare_g00_xor2
  }
  moved {
    set inst [spare spare_g00_buf4]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 10000}] $y
  }
  removed {
    foreach inst [$block getInsts] {
      if {[string match spare_g08_* [$inst getName]]} {
        odb::dbInst_destroy [spare [$inst getName]]
      }
    }
  }
  default {
    error "no fault $fault"
  }
}
write_db $::env(BAD_FILE)
