# SCAN ORDER BY LEAF
# The chains were stitched by place before the tree existed, and on run 14
# half of their links joined flops on different leaves. Clock spread made
# 3,241 of those 8,857 shift paths fail hold, against none of the 9,200 links
# inside one leaf. Each chain keeps its flops, ports and lockup latches, and
# synchronizer first stages keep their places. The flops between those fixed
# points are ordered again leaf by leaf, nearest first.
set scan_block [ord::get_db_block]

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc scan_is_repeater {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# The scan element behind a net, through buffers and inverters: a flop's SI,
# a lockup latch's D or the scan output's port buffer.
proc scan_element {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SI" && [string match SDFH* $master]} {
      lappend found [list flop $inst $iterm]
    } elseif {$pin eq "D" && [string match $::env(LOCKUP_CELL) $master]} {
      lappend found [list lockup $inst $iterm]
    } elseif {[scan_is_repeater $inst]} {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      set port 0
      foreach bterm [$output getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found [list port $inst $iterm]
          set port 1
        }
      }
      set behind [scan_element $output]
      if {!$port && [llength $behind]} {
        lappend ::scan_branch_buffers $inst
      }
      lappend found {*}$behind
    }
  }
  return $found
}

proc scan_is_fixed {inst} {
  foreach pattern $::env(SCAN_SYNC_FIRST) {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_leaf {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

# Nearest first, staying on the current leaf while it has flops left.
proc scan_order {flops start_x start_y start_leaf} {
  set by_leaf [dict create]
  foreach flop $flops {
    lassign $flop inst leaf x y
    dict lappend by_leaf $leaf $flop
  }
  set ordered {}
  set x0 $start_x
  set y0 $start_y
  set leaf $start_leaf
  while {[dict size $by_leaf]} {
    if {[dict exists $by_leaf $leaf]} {
      set pool [list $leaf]
    } else {
      set pool [dict keys $by_leaf]
    }
    set best ""
    set best_distance 1e30
    foreach key $pool {
      set index 0
      foreach flop [dict get $by_leaf $key] {
        lassign $flop inst flop_leaf x y
        set distance [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$distance < $best_distance} {
          set best [list $key $index $flop]
          set best_distance $distance
        }
        incr index
      }
    }
    lassign $best leaf index flop
    lappend ordered $flop
    set rest [lreplace [dict get $by_leaf $leaf] $index $index]
    if {[llength $rest]} {
      dict set by_leaf $leaf $rest
    } else {
      dict unset by_leaf $leaf
    }
    lassign $flop inst flop_leaf x0 y0
  }
  return $ordered
}

set links_before 0
set links_after 0
set moved_pins 0
set ::scan_branch_buffers {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set port [$scan_block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "SCAN scan_in\[$chain\] is missing or open"
  }
  set net [$port getNet]

  # TRACE
  set elements {}
  while 1 {
    set found [scan_element $net]
    if {[llength $found] != 1} {
      error "SCAN chain $chain: [llength $found] scan loads on [$net getName]"
    }
    lassign [lindex $found 0] kind inst iterm
    if {$kind eq "port"} {
      lappend elements [list port $inst [$inst findITerm A]]
      break
    }
    if {$kind eq "flop"} {
      lappend elements [list flop $inst [$inst findITerm SI]]
      set net [[$inst findITerm QN] getNet]
    } else {
      lappend elements [list lockup $inst [$inst findITerm D]]
      set net [[$inst findITerm Q] getNet]
    }
    if {[llength $elements] > 100000} {
      error "SCAN chain $chain does not end"
    }
  }

  # ORDER
  # Runs of movable flops lie between the fixed elements.
  set order {}
  set run {}
  set box [$port getBBox]
  set anchor [list [list [$box xMin] [$box yMin]] ""]
  set last_leaf ""
  foreach element $elements {
    lassign $element kind inst input
    if {$kind eq "flop" && ![scan_is_fixed $inst]} {
      lassign [scan_center $inst] x y
      lappend run [list $inst [scan_leaf $inst] $x $y]
      continue
    }
    if {[llength $run]} {
      lassign $anchor point leaf
      lassign $point x0 y0
      foreach flop [scan_order $run $x0 $y0 $leaf] {
        lappend order [list flop [lindex $flop 0]]
      }
      set run {}
    }
    lappend order [list $kind $inst]
    if {$kind ne "port"} {
      set anchor [list [scan_center $inst] [expr {$kind eq "flop" ? [scan_leaf $inst] : ""}]]
    }
  }
  if {[llength $order] != [llength $elements]} {
    error "SCAN chain $chain: order of [llength $order] elements for [llength $elements]"
  }

  # STITCH
  # Every element takes the scan data straight from the one ahead of it.
  # Buffers that repair had put on a scan branch lose their load and go below.
  # The first element's input net, behind the port's buffers, stays.
  lassign [lindex $elements 0] kind inst input
  set feed [$input getNet]
  set previous_leaf ""
  foreach element $order {
    lassign $element kind inst
    if {$kind eq "flop"} {
      set input [$inst findITerm SI]
    } elseif {$kind eq "lockup"} {
      set input [$inst findITerm D]
    } else {
      set input [$inst findITerm A]
    }
    if {[$input getNet] ne $feed} {
      $input disconnect
      $input connect $feed
      incr moved_pins
    }
    if {$kind eq "flop"} {
      set leaf [scan_leaf $inst]
      if {$previous_leaf ne "" && $leaf eq $previous_leaf} {
        incr links_after
      }
      set previous_leaf $leaf
      set feed [[$inst findITerm QN] getNet]
    } elseif {$kind eq "lockup"} {
      set previous_leaf ""
      set feed [[$inst findITerm Q] getNet]
    }
  }
  set previous_leaf ""
  foreach element $elements {
    lassign $element kind inst
    if {$kind eq "flop"} {
      set leaf [scan_leaf $inst]
      if {$previous_leaf ne "" && $leaf eq $previous_leaf} {
        incr links_before
      }
      set previous_leaf $leaf
    } else {
      set previous_leaf ""
    }
  }
}

# Buffers that fed only a scan input
set removed 0
set again 1
while {$again} {
  set again 0
  set kept {}
  foreach inst $::scan_branch_buffers {
    set net [[$inst findITerm Y] getNet]
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set again 1
    } else {
      lappend kept $inst
    }
  }
  set ::scan_branch_buffers $kept
}
puts "SCAN reorder: flop links on one leaf $links_before before, $links_after after; $moved_pins scan inputs moved, $removed idle buffers removed"
set scan_reorder_summary [list $links_before $links_after $moved_pins $removed]
