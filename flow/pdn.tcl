# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6 as the cells need them, M7 straps
# at 10.8 um, and M8 and M9 straps under the bumps: VDD and VSS bumps each on a
# 50 um pitch, 25 um apart.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
set bump_spacing [expr {$::env(BUMP_OFFSET) - $::env(BUMP_STRAP_WIDTH)}]
add_pdn_stripe -grid core -layer M8 -width $::env(BUMP_STRAP_WIDTH) -spacing $bump_spacing \
  -pitch $::env(BUMP_PITCH) -offset $::env(BUMP_STRAP_OFFSET)
add_pdn_stripe -grid core -layer M9 -width $::env(BUMP_STRAP_WIDTH) -spacing $bump_spacing \
  -pitch $::env(BUMP_PITCH) -offset $::env(BUMP_STRAP_OFFSET)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default vias above M6 break the via spacing rules, so their cuts are pitched.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# NORTH BAND
# The group-data band is the hot spot, so its macros carry M7 straps at twice
# the core's density. pdngen keeps a macro grid off the rows, so the channels
# keep the core's straps.
set north_band {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_gc_*.u_macro [$inst getName]]} {
    lappend north_band [$inst getName]
  }
}
define_pdn_grid -name north_band -voltage_domains CORE -macro -instances $north_band -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid north_band -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.35
add_pdn_connect -grid north_band -layers {M4 M5}
add_pdn_connect -grid north_band -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid north_band -layers {M7 M8}

# MACRO GRIDS
# Macro supply pins are horizontal M4 bars, joined by the core's M5 straps.
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
