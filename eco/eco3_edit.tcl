source flow/corners.tcl
read_db $::env(ECO3_START)
source $::env(PNR_SETTINGS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO3 no instance $name in the start database"
  }
  return $inst
}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# START STATE
# Every cell with fill, its master, place and orientation. A metal-only
# change leaves all of them as they are.
proc cell_states {} {
  set states {}
  foreach inst [$::block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}
set start_states [cell_states]
set file [open $::env(REPORTS_DIR)/5_1_start_cells.txt w]
dict for {name state} $start_states {
  puts $file [list $name {*}$state]
}
close $file

# EDITS
set edits {}
set chain {}
set file [open $::env(ECO3_EDITS)]
foreach line [split [read $file] "\n"] {
  if {$line eq ""} {
    continue
  }
  switch [lindex $line 0] {
    connect { lappend edits [lrange $line 1 3] }
    chain { set chain [lrange $line 1 end] }
    register { }
    default { error "ECO3 unread edit: $line" }
  }
}
close $file
if {$edits eq {} || $chain eq {}} {
  error "ECO3 no edits or no chain entry in $::env(ECO3_EDITS)"
}

# USED SPARES
# A spare is taken only while every input sits on its group's tie nets and
# its outputs drive nothing, as release 1.2 left it.
set spares {}
foreach edit $edits {
  lassign $edit name pin net
  if {[string match spare_* $name]} {
    dict set spares $name 1
  }
}
dict for {name unused} $spares {
  set inst [find_inst $name]
  regexp {^spare_(t\d+_\d+|apb)_} $name -> group
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$iterm isOutputSignal]} {
      if {[$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
        error "ECO3 spare output $name/[$mterm getName] already drives a load"
      }
    } elseif {[$mterm getSigType] eq "SIGNAL" && [$mterm getName] ne "CLK"} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni [list spare_${group}_lo spare_${group}_hi]} {
        error "ECO3 spare input $name/[$mterm getName] is not on its tie net"
      }
    }
  }
}

global_route -start_incremental

set touched {}
set joined {}
foreach edit $edits {
  lassign $edit name pin net_name
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO3 no pin $name/$pin"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match eco3_* $net_name]} {
      error "ECO3 no net $net_name in the start database"
    }
    set net [odb::dbNet_create $block $net_name]
  }
  set old [$iterm getNet]
  touch $old
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
  lappend joined [list $name $pin [expr {$old eq "NULL" ? "-" : [$old getName]}] $net_name]
}

# A touched net left with no pin would mean a wrong edit.
foreach name [dict keys $touched] {
  set net [dict get $touched $name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    error "ECO3 net $name is left with no pin"
  }
}

# WIRES OF TOUCHED NETS
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# CELLS UNCHANGED
set changed 0
set end_states [cell_states]
if {[dict size $end_states] != [dict size $start_states]} {
  error "ECO3 [dict size $start_states] cells at the start and [dict size $end_states] now"
}
dict for {name state} $start_states {
  if {![dict exists $end_states $name] || [dict get $end_states $name] ne $state} {
    incr changed
    puts "ECO3 changed $name"
  }
}
if {$changed > 0} {
  error "ECO3 $changed cells changed"
}

# REPORT
set report [open $::env(REPORTS_DIR)/5_1_edit.txt w]
puts $report "cells_added 0"
puts $report "cells_removed 0"
puts $report "start_cells_moved 0"
puts $report "spares_used [dict size $spares]"
puts $report "pins_changed [llength $joined]"
puts $report "nets_touched [dict size $touched]"
puts $report "chain $chain"
foreach line $joined {
  lassign $line name pin old new
  lassign [centre [find_inst $name]] x y
  puts $report [format "joined %s/%s %s -> %s at %.2f %.2f" $name $pin $old $new $x $y]
}
close $report

write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_def $::env(RESULTS_DIR)/5_1_place.def
