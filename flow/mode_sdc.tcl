# LIBRARIES, DATABASE AND PARASITICS
# Both corners, as in the flow, so that the reference register of each port budget is the one that the flow chose
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set mode $::env(RDCH_VIEW_MODE)
set views $::env(RDCH_VIEWS)
define_corners slow fast
foreach liberty $::env(RDCH_LIBS) {
  read_liberty -corner slow $liberty
}
foreach liberty $::env(RDCH_FAST_LIBS) {
  read_liberty -corner fast $liberty
}
read_db $::env(RDCH_FINAL_DB)
read_spef -corner slow $views/rdch_slow.spef
read_spef -corner fast $views/rdch_fast.spef

# CONSTRAINTS
# The committed SDC of the mode, with the port budgets resolved against the built tree. The written file names the
# reference registers directly and needs nothing else.
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc constraints/rdch_$mode.sdc
set sdc_log [utl::teeStringEnd]
if {[regexp {\[WARNING STA-[0-9]+\][^\n]*(not found|no valid objects)[^\n]*} $sdc_log unmatched]} {
  utl::error FLW 231 "The SDC names an object that does not exist: $unmatched"
}
write_sdc -no_timestamp $views/rdch_$mode.sdc

# CHECKS
# Both clocks with the mode's periods, scan_en held in func and timed in shift (against clk, bounded into pclk), a budget on each
# edge of every port but the clocks, and every kind of constraint that the committed files give
set handle [open $views/rdch_$mode.sdc]
set text [read $handle]
close $handle
set errors {}
set periods [dict get {func {clk 1000 pclk 4000} shift {clk 10000 pclk 10000}} $mode]
dict for {clock period} $periods {
  if {![regexp "create_clock -name $clock -period (\[0-9.\]+)" $text -> written] || $written != $period} {
    lappend errors "clock $clock has no period of $period ps"
  }
}
set held [regexp {set_case_analysis ([01]) \[get_ports \{scan_en\}\]} $text -> value]
if {$mode eq "func" && !($held && $value == 0)} {
  lappend errors "scan_en is not held at 0"
}
if {$mode eq "shift"} {
  if {$held} {
    lappend errors "scan_en is held at $value"
  }
  set scan_enable_delays {}
  foreach line [split $text \n] {
    if {[regexp {^set_input_delay .* -clock \[get_clocks \{(\w+)\}\] -(min|max) .*\[get_ports \{scan_en\}\]$} $line -> \
        clock bound]} {
      lappend scan_enable_delays $clock-$bound
    }
  }
  foreach bound {min max} {
    if {"clk-$bound" ni $scan_enable_delays} {
      lappend errors "scan_en has no $bound delay against clk"
    }
  }
  if {![regexp {set_max_delay -ignore_clock_latency\\\s+-from \[get_ports \{scan_en\}\]\\\s+-to \[get_clocks \{pclk\}\] 10000\.0+\n} $text]} {
    lappend errors "scan_en has no shift-period bound into pclk"
  }
}
set budgets {}
foreach line [split $text \n] {
  if {[regexp {^set_(input|output)_delay .*\[get_ports \{([^\}]+)\}\]$} $line -> kind port]} {
    foreach bound {min max} {
      if {![regexp { -(min|max) } $line -> given] || $given eq $bound} {
        dict lappend budgets $port $kind-$bound
      }
    }
  }
}
set clocks [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {$name in $clocks || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set kind [expr {[$bterm getIoType] eq "INPUT" ? "input" : "output"}]
  foreach bound {min max} {
    if {![dict exists $budgets $name] || "$kind-$bound" ni [dict get $budgets $name]} {
      lappend errors "$kind port $name has no $bound delay"
    }
  }
}
foreach command {set_driving_cell set_load set_clock_uncertainty set_timing_derate set_propagated_clock set_max_delay \
    set_false_path} {
  if {![regexp "(^|\n)$command " $text]} {
    lappend errors "no $command"
  }
}
foreach error [lrange $errors 0 19] {
  puts "Error: $error"
}
if {[llength $errors] > 20} {
  puts "Error: and [expr {[llength $errors] - 20}] more"
}
if {[llength $errors]} {
  file rename -force $views/rdch_$mode.sdc $views/rdch_$mode.sdc.bad
  utl::error FLW 232 "[llength $errors] faults in rdch_$mode.sdc"
}
puts "rdch_$mode.sdc: [dict size $budgets] ports with budgets"
