read_db $::env(RDCH_FINAL_DB)
set block [ord::get_db_block]
set views $::env(RDCH_VIEWS)

# EXTRACTION
# The kit's rules hold one process corner, so the slow and fast files carry the same parasitics and the corners
# differ only in their Liberty
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/rdch_slow.spef
write_spef $views/rdch_fast.spef
if {![file exists $views/rdch_slow.spef] || ![file exists $views/rdch_fast.spef]} {
  utl::error FLW 211 "OpenRCX wrote no parasitics"
}

# CHECKS
# A net for every routed signal net, and no net without capacitance
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    incr routed
  }
}
set errors {}
foreach corner {slow fast} {
  set handle [open $views/rdch_$corner.spef]
  set nets 0
  set empty 0
  while {[gets $handle line] >= 0} {
    if {[regexp {^\*D_NET\s+\S+\s+(\S+)} $line -> capacitance]} {
      incr nets
      if {$capacitance <= 0} {
        incr empty
      }
    }
  }
  close $handle
  if {$nets != $routed || !$nets} {
    lappend errors "rdch_$corner.spef has $nets nets, the database $routed routed signal nets"
  }
  if {$empty} {
    lappend errors "rdch_$corner.spef has $empty nets without capacitance"
  }
}
foreach error [lrange $errors 0 19] {
  puts "Error: $error"
}
if {[llength $errors] > 20} {
  puts "Error: and [expr {[llength $errors] - 20}] more"
}
if {[llength $errors]} {
  foreach corner {slow fast} {
    file rename -force $views/rdch_$corner.spef $views/rdch_$corner.spef.bad
  }
  utl::error FLW 212 "[llength $errors] faults in the parasitics"
}
puts "rdch_slow.spef, rdch_fast.spef: $routed nets"
