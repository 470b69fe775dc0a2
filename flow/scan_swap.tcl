source flow/load.tcl
read_db $::env(RESULTS_DIR)/2_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN SWAP
# Each DFFHQN becomes the SDFH of its drive and threshold. Both store D and
# drive only QN, so the function is unchanged. SE and SI stay open until the
# chains are stitched by place. Flops named in SCAN_EXCLUDE stay as they are.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_.*)$} [$master getName] -> drive flavor]} {
    continue
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_$flavor]
  if {$scan_master eq "NULL"} {
    error "SCAN no twin for [$master getName]"
  }
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  incr swapped
}

puts "SCAN swapped $swapped flops"
global_connect

write_db $::env(RESULTS_DIR)/3_1_scan_swap.odb
