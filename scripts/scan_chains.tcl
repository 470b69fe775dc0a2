source flow/load.tcl
# Chains are put in order again once the tree is built, so they are traced
# from the tree's database unless CHAINS_ODB names another.
set chains_odb [expr {[info exists ::env(CHAINS_ODB)] ? $::env(CHAINS_ODB) : "$::env(RESULTS_DIR)/4_cts.odb"}]
read_db $chains_odb

set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return unknown
}

# JSON
# Names are written as the netlist spells them, without the database's escapes.
proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
proc json_object {args} {
  set fields {}
  foreach {key value} $args {
    lappend fields "[json_string $key]: $value"
  }
  return "{[join $fields {, }]}"
}
proc json_array {args} {
  return "\[[join $args {, }]\]"
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

# The next scan element behind a net: an SI pin, a lockup latch or a scan
# output, through buffers and inverters. Functional loads are passed over.
proc scan_loads {net inverted} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SI" && [string match SDFH* $master]} {
      lappend found [list flop $inst $inverted]
    } elseif {$pin eq "D" && [string match $::env(LOCKUP_CELL) $master]} {
      lappend found [list lockup $inst $inverted]
    } elseif {[is_repeater $inst]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        set flip [regexp {^(INV|CKINV)} $master]
        lappend found {*}[scan_loads [$output getNet] [expr {$inverted ^ $flip}]]
      }
    }
  }
  return $found
}

# TRACE
set chains {}
set lines {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "CHAINS scan_in\[$chain\] is missing or open"
  }
  set loads [scan_loads [$port getNet] 0]
  set cells {}
  set lockups {}
  set previous_clock ""
  set previous_name ""
  set inversions 0
  set end ""
  while 1 {
    if {[llength $loads] != 1} {
      error "CHAINS chain $chain after '$previous_name': [llength $loads] scan loads, expected one"
    }
    lassign [lindex $loads 0] kind object inverted
    incr inversions $inverted
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {$kind eq "lockup"} {
      set latch_clock [clock_root $object]
      lappend lockups [json_object cell [json_string [plain_name $object]] \
        after [json_string $previous_name] clock [json_string $latch_clock]]
      set loads [scan_loads [[$object findITerm Q] getNet] 0]
      continue
    }
    set clock [clock_root $object]
    if {[llength $cells] > 100000} {
      error "CHAINS chain $chain does not end"
    }
    lappend cells [json_object name [json_string [plain_name $object]] clock [json_string $clock]]
    # Each SDFH stores the complement, since it drives only QN.
    incr inversions
    set previous_name [plain_name $object]
    set previous_clock $clock
    set output [[$object findITerm QN] getNet]
    if {$output eq "NULL"} {
      error "CHAINS chain $chain ends open at $previous_name"
    }
    set loads [scan_loads $output 0]
  }
  if {$end ne "scan_out\[$chain\]"} {
    error "CHAINS chain $chain from scan_in\[$chain\] ends at $end"
  }
  lappend chains [json_object \
    index $chain \
    scan_in [json_string "scan_in\[$chain\]"] \
    scan_out [json_string $end] \
    length [llength $cells] \
    inversions $inversions \
    lockups [json_array {*}$lockups] \
    cells [json_array {*}$cells]]
  lappend lines [format "%-6d %-14s %-14s %7d %7d %10s" $chain "scan_in\[$chain\]" $end [llength $cells] \
    [llength $lockups] [expr {$inversions % 2 ? "inverted" : "true"}]]
}

# WRITE
set file [open $::env(RESULTS_DIR)/scan_chains.json w]
puts $file [json_object \
  generated_by [json_string "scripts/scan_chains.tcl from [file tail $chains_odb]"] \
  chains [json_array {*}$chains]]
close $file
set file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $file "Scan chains traced from [file tail $chains_odb] by scripts/scan_chains.tcl, generated file."
puts $file [format "%-6s %-14s %-14s %7s %7s %10s" chain in out flops lockups polarity]
puts $file [join $lines \n]
close $file
