set ::clock_tree_built 1
set input_stage 5_2_vt_recovery
source flow/open_stage.tcl

# V7 ENCLOSURE AT THE M7 STRAP ENDS
# pdngen's M7-M8 arrays leave M7 no enclosure of its own beyond the cuts, since the strap runs on past them. Where
# pdngen trims a strap to the last M8 strap it reaches, the end cut stands 4 nm inside the strap's end, and the rules
# want 11 nm on two opposite sides (V7.M7.EN.1), which a 32 nm strap can only give along its length. Such an array is
# replaced by a shorter one on the same rows, without the cuts that lack enclosure.
set m7 [[[ord::get_db] getTech] findLayer M7]
set enclosure 11

set straps {}
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m7} {
        dict lappend straps $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# Returns the cuts that each end of the array lacks, and the array's centre and its rows
proc missing_rows {via_box straps enclosure} {
  set via [$via_box getBlockVia]
  set params [$via getViaParams]
  set rows [$params getNumCutRows]
  set pitch [expr {[$params getYCutSize] + [$params getYCutSpacing]}]
  set half [expr {($rows * [$params getYCutSize] + ($rows - 1) * [$params getYCutSpacing]) / 2}]
  lassign [$via_box getViaXY] x y
  set low [expr {$y - $half}]
  set high [expr {$y + $half}]
  set strap_low ""
  set strap_high ""
  foreach strap $straps {
    lassign $strap x_min y_min x_max y_max
    if {$x >= $x_min && $x <= $x_max && $y_min <= $high && $y_max >= $low} {
      set strap_low $y_min
      set strap_high $y_max
    }
  }
  if {$strap_low eq ""} {
    utl::error FLW 121 "M7-M8 array at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) lies on no M7 strap"
  }
  set short_low [expr {max(0, $enclosure - ($low - $strap_low))}]
  set short_high [expr {max(0, $enclosure - ($strap_high - $high))}]
  return [list [expr {int(ceil(double($short_low) / $pitch))}] [expr {int(ceil(double($short_high) / $pitch))}] \
    $x $y $rows $pitch]
}

set replaced 0
set removed_cuts 0
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL" || [[$box getBlockVia] getBottomLayer] ne $m7} {
        continue
      }
      lassign [missing_rows $box [dict get $straps $net_name] $enclosure] low_rows high_rows x y rows pitch
      if {$low_rows + $high_rows == 0} {
        continue
      }
      set kept [expr {$rows - $low_rows - $high_rows}]
      if {$kept < 1} {
        utl::error FLW 122 "M7-M8 array at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) keeps no cut"
      }

      set old_via [$box getBlockVia]
      set name "[$old_via getName]_rows$kept"
      set new_via [$block findVia $name]
      if {$new_via eq "NULL"} {
        set new_via [odb::dbVia_create $block $name]
        set params [$old_via getViaParams]
        $params setNumCutRows $kept
        $new_via setViaParams $params
        $new_via setViaGenerateRule [$old_via getViaGenerateRule]
      }
      set shape_type [$box getWireShapeType]
      set centre [expr {$y + ($low_rows - $high_rows) * $pitch / 2}]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $wire $new_via $x $centre $shape_type
      incr replaced
      incr removed_cuts [expr {$low_rows + $high_rows}]
    }
  }
}
puts "M7-M8 arrays shortened at a strap end: $replaced ($removed_cuts cuts left out)"

# CHECK
# Every M7-M8 array again, as written
set short 0
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL" || [[$box getBlockVia] getBottomLayer] ne $m7} {
        continue
      }
      lassign [missing_rows $box [dict get $straps $net_name] $enclosure] low_rows high_rows
      if {$low_rows + $high_rows > 0} {
        incr short
      }
    }
  }
}
if {$short > 0} {
  utl::error FLW 123 "$short M7-M8 arrays have a cut less than $enclosure nm from an M7 strap's end"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(RDCH_BUILD)/results/5_2_via_repair.odb
