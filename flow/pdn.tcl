# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M7 straps at 5.4 um carry current north and south to the bump rows, and
# cover the channels between macros.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.35 -extend_to_boundary

# TOP MESH
# M8 and M9 carry power only, so they are filled as far as their 2 um maximum
# width and 1 um wide-metal spacing allow. Seven pairs of straps span each bump
# pitch. With an odd count the VDD straps fall half a pitch from the VSS ones,
# which puts a strap of each net under the centre of each of its bumps. The
# mesh starts with VDD, so that the first VDD straps lie within 4 um of the
# south and west edges, where macros sit.
set mesh_pitch [expr {$::env(BUMP_PITCH) / 7.0}]
set mesh_width $::env(BUMP_STRAP_WIDTH)
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
set mesh_offset [expr {fmod($::env(BUMP_STRAP_OFFSET) - $mesh_pitch / 2, $mesh_pitch)}]
foreach layer {M8 M9} {
  add_pdn_stripe -grid core -layer $layer -width $mesh_width -spacing $mesh_spacing \
    -pitch $mesh_pitch -offset $mesh_offset -starts_with POWER -extend_to_boundary
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default vias above M6 break the via spacing rules, so their cuts are pitched.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRIDS
# Supply pins are M4 bars across each macro. M5 straps tap every bar, and M6
# and M7 straps carry the current up to the mesh. Over the large macros M6 is
# the only horizontal signal layer, and global routing overflowed there at the
# core's pitch, so their M6 straps stand at 10.8 um. The eight
# walk-cache macros draw about 45 mA in the south-east corner, and at those
# pitches each had two M6 straps a net and too few M5 to M6 vias, so they get
# M5 and M6 at 1.08 um and M7 at 1.35 um. M7 straps stay at 0.544 um, under the
# layer's 0.64 um maximum width, at twice the core's density. The straps of each macro size are
# offset to stay inside its outline, and the outer M5 straps keep 0.4 um off
# the signal pins.
# The halo keeps the core's straps 2 um off the pin edge only. A halo on the
# other edges would trim the grids of macros that abut there, such as the
# walk-cache pairs, which left them one or two M5 straps.
proc macro_grid {cell m5_pitch m5_offset m6_pitch m6_offset m7_pitch m7_offset} {
  foreach {orient halo} {R0 {2.0 0 0 0} MY {0 0 2.0 0}} {
    set grid ${cell}_$orient
    define_pdn_grid -name $grid -voltage_domains CORE -macro -cells $cell -orient $orient -halo $halo
    add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing [expr {$m5_pitch / 2 - 0.12}] \
      -pitch $m5_pitch -offset $m5_offset
    add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing [expr {$m6_pitch / 2 - 0.288}] \
      -pitch $m6_pitch -offset $m6_offset
    add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing [expr {$m7_pitch / 2 - 0.544}] \
      -pitch $m7_pitch -offset $m7_offset
    add_pdn_connect -grid $grid -layers {M4 M5}
    add_pdn_connect -grid $grid -layers {M5 M6}
    add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch {0.34 0.08}
    add_pdn_connect -grid $grid -layers {M7 M8}
  }
}
macro_grid fakeram_256x128 2.16 0.8 10.8 1.5 2.7 1.61
macro_grid fakeram7_128x64 2.16 0.8 10.8 1.35 2.7 1.61
macro_grid fakeram_32x46 1.08 0.74 1.08 0.544 1.35 1.18

pdngen

# WALK-CACHE BRIDGES
# The walk-cache macros stand in columns of two, 0.224 um apart, and each
# macro grid ends its M7 straps about 0.8 um inside its own outline. The
# lower macro of a column then reaches only the M8 straps that cross it: on
# run 14 u_wc_data_2.u_macro had one VSS strap and read the worst drop of the
# die. Each M7 strap of a lower macro is joined on M7 to the strap of the same
# net and position above, so that both macros share the M8 straps of both.
set block [ord::get_db_block]
set m7 [[$block getTech] findLayer M7]
set bridges 0
foreach lower [$block getInsts] {
  if {[[$lower getMaster] getName] ne "fakeram_32x46"} {
    continue
  }
  set lbox [$lower getBBox]
  foreach upper [$block getInsts] {
    set ubox [$upper getBBox]
    if {[[$upper getMaster] getName] ne "fakeram_32x46" || [$ubox xMin] != [$lbox xMin] ||
        [$ubox yMin] <= [$lbox yMax] || [$ubox yMin] - [$lbox yMax] > 1000} {
      continue
    }
    foreach net_name {VDD VSS} {
      set net [$block findNet $net_name]
      set below {}
      set above {}
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox getTechLayer] ne $m7 || [$sbox isVia]} {
            continue
          }
          if {[$sbox xMin] < [$lbox xMin] || [$sbox xMax] > [$lbox xMax]} {
            continue
          }
          if {[$sbox yMax] <= [$lbox yMax] && [$sbox yMin] >= [$lbox yMin]} {
            lappend below [list [$sbox xMin] [$sbox xMax] [$sbox yMax] $swire]
          } elseif {[$sbox yMin] >= [$ubox yMin] && [$sbox yMax] <= [$ubox yMax]} {
            lappend above [list [$sbox xMin] [$sbox xMax] [$sbox yMin]]
          }
        }
      }
      foreach strap $below {
        lassign $strap x1 x2 top swire
        foreach other $above {
          lassign $other ox1 ox2 bottom
          if {$ox1 == $x1 && $ox2 == $x2} {
            odb::dbSBox_create $swire $m7 $x1 $top $x2 $bottom STRIPE
            incr bridges
          }
        }
      }
    }
  }
}
puts "PDN $bridges M7 bridges between walk-cache macros"
if {$bridges == 0} {
  error "PDN no M7 bridge between walk-cache macros"
}
