set block [ord::get_db_block]

# middle band between the SRAM rows, and each unit's stretch of it
set band_low -1
set band_high -1
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box yMax] < ([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2} {
    set band_low [expr {max($band_low, [$box yMax])}]
  } elseif {$band_high < 0 || [$box yMin] < $band_high} {
    set band_high [$box yMin]
  }
  if {[regexp {^u_luma_store\.u_sram_0\.} $name]} {
    set luma_east [$box xMax]
  } elseif {[regexp {^gen_layer\\\[(\d+)\\\]\.u_layer\.u_feature_store\.u_sram_(a0|b0)\.} $name -> layer slot]} {
    set sram($layer,$slot) $box
  }
}
set layers [llength [array names sram *,a0]]
set core_urx [[$block getCoreArea] xMax]

# rows of the band by height, and what already stands in them
set site_width 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $band_low || [$box yMax] > $band_high} continue
  lappend rows([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient]]
  set site_width [[$row getSite] getWidth]
  set row_height [$box dy]
}

# rows cut short by the SRAM halo are left out
set core_width [[$block getCoreArea] dx]
set band_rows {}
foreach row_y [lsort -integer [array names rows]] {
  set length 0
  foreach piece $rows($row_y) {
    incr length [expr {[lindex $piece 1] - [lindex $piece 0]}]
  }
  if {$length > 0.9 * $core_width} {
    lappend band_rows $row_y
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[info exists rows([$box yMin])]} {
    lappend taken([$box yMin]) [list [$box xMin] [$box xMax]]
  }
}

set keepout {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# slice registers of every unit, by register, lane or channel and bit
proc indexes {text} {
  regsub -all {\\} $text {} text
  lmap index [regexp -all -inline {\d+} $text] { expr {$index} }
}

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(gen_layer\\\[(\d+)\\\]\.u_layer|u_output_layer)\.u_pointwise\.(lane_\w+_q)((?:\\\[\d+\\\])+)} $name -> prefix layer register text]} {
    set unit [expr {$layer eq "" ? "output" : $layer}]
  } elseif {[regexp {^(gen_layer\\\[(\d+)\\\]\.u_layer|u_first_layer)\.u_window\.(window_q|snapshot_q)((?:\\\[\d+\\\])+)} $name -> prefix layer register text]} {
    set unit [expr {$layer eq "" ? "first" : $layer}]
  } else {
    continue
  }
  lappend members($unit,$register) [list $inst [indexes $text]]
}

# Arrays may be named by lane and bit or by one flat bit number, so each register
# is taken to a lane (or channel) and a bit from the extent of its indexes.
proc flat_index {index extents} {
  set flat 0
  foreach value $index extent $extents {
    set flat [expr {$flat * $extent + $value}]
  }
  return $flat
}

proc columns_of {unit register entries} {
  set extents {}
  foreach entry $entries {
    set position 0
    foreach value [lindex $entry 1] {
      set old [expr {$position < [llength $extents] ? [lindex $extents $position] : 0}]
      lset extents $position [expr {max($old, $value + 1)}]
      incr position
    }
  }
  set total 1
  foreach extent $extents { set total [expr {$total * $extent}] }
  set columns {}
  foreach entry $entries {
    lassign $entry inst index
    set flat [flat_index $index $extents]
    if {[string match lane_* $register]} {
      set lanes [expr {$unit eq "output" ? 4 : 8}]
      set width [expr {$total / $lanes}]
      set column [expr {$flat / $width}]
      set bit [expr {$flat % $width}]
    } elseif {$unit eq "first"} {
      set column 0
      set bit $flat
    } else {
      set pixel [expr {$flat / 64}]
      set column [expr {($flat % 64) / 8}]
      set bit [expr {$pixel * 8 + $flat % 8}]
    }
    dict lappend columns $column [list $bit $inst]
  }
  return $columns
}

# Place one column group: sub-columns side by side from x, bits along the rows
# from the band edge inward, each cell in the first free site of its row.
proc place_group {x edge registers unit column pitch} {
  upvar #0 rows rows taken taken band_rows band_rows site_width site_width members members
  foreach register $registers {
    if {![info exists members($unit,$register)]} continue
    set bits [lsort -integer -index 0 [dict get [columns_of $unit $register $members($unit,$register)] $column]]
    set width 0
    foreach entry $bits {
      lassign $entry bit inst
      set row_y [lindex $band_rows [expr {$edge eq "north" ? [llength $band_rows] - 1 - $bit * $pitch : $bit * $pitch}]]
      set cell_width [[$inst getMaster] getWidth]
      set width [expr {max($width, $cell_width)}]
      set cell_x [expr {($x / $site_width) * $site_width}]
      set free 0
      while {!$free} {
        set free 1
        foreach span [expr {[info exists taken($row_y)] ? $taken($row_y) : {}}] {
          if {$cell_x < [lindex $span 1] && $cell_x + $cell_width > [lindex $span 0]} {
            set cell_x [lindex $span 1]
            set cell_x [expr {(($cell_x + $site_width - 1) / $site_width) * $site_width}]
            set free 0
          }
        }
      }
      set orient ""
      foreach row $rows($row_y) {
        if {$cell_x >= [lindex $row 0] && $cell_x + $cell_width <= [lindex $row 1]} {
          set orient [lindex $row 2]
        }
      }
      if {$orient eq ""} {
        error "slices: no row for [$inst getName] at [ord::dbu_to_microns $cell_x] [ord::dbu_to_microns $row_y]"
      }
      $inst setOrient $orient
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus FIRM
      lappend taken($row_y) [list $cell_x [expr {$cell_x + $cell_width}]]
    }
    set x [expr {$x + $width}]
  }
  return $x
}

# Each unit gets its window channels in the north half and its lanes in the south
# half, bit 0 at the band edge that faces the SRAM read pins, one column group per
# lane or channel. The groups move sideways as a whole to clear the keep-out.
set window_registers {window_q snapshot_q}
set lane_registers {lane_weight_q lane_partial_q lane_product_q lane_acc_q lane_result_q}
set flop_width [[[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] getWidth]
set half_rows [expr {[llength $band_rows] / 2}]

proc group_count {unit registers} {
  upvar #0 members members
  set count 0
  foreach register $registers {
    if {[info exists members($unit,$register)]} {
      set count [expr {max($count, [dict size [columns_of $unit $register $members($unit,$register)]])}]
    }
  }
  return $count
}

proc group_bits {unit registers} {
  upvar #0 members members
  set most 0
  foreach register $registers {
    if {![info exists members($unit,$register)]} continue
    dict for {column bits} [columns_of $unit $register $members($unit,$register)] {
      set most [expr {max($most, [llength $bits])}]
    }
  }
  return $most
}

proc clear_keepout {start width edge bits pitch} {
  upvar #0 keepout keepout band_rows band_rows row_height row_height
  if {![llength $keepout]} { return $start }
  lassign $keepout llx lly urx ury
  set reach [expr {$bits * $pitch * $row_height}]
  if {$edge eq "north"} {
    set low [expr {[lindex $band_rows end] + $row_height - $reach}]
    set high [expr {[lindex $band_rows end] + $row_height}]
  } else {
    set low [lindex $band_rows 0]
    set high [expr {$low + $reach}]
  }
  if {$high <= $lly || $low >= $ury || $start + $width <= $llx || $start >= $urx} { return $start }
  set margin [ord::microns_to_dbu 2]
  if {$start + $width / 2 < ($llx + $urx) / 2} {
    return [expr {$llx - $margin - $width}]
  }
  return [expr {$urx + $margin}]
}

foreach unit [concat first [lsort -integer [lmap key [array names sram *,a0] { lindex [split $key ,] 0 }]] output] {
  if {$unit eq "first"} {
    set centre [expr {$luma_east + [ord::microns_to_dbu 2]}]
  } elseif {$unit eq "output"} {
    # room for the taps and end cells that push a column east at the core edge
    set centre [expr {$core_urx - [ord::microns_to_dbu 4]}]
  } else {
    set centre [expr {([$sram($unit,a0) xMax] + [$sram($unit,b0) xMin]) / 2}]
  }

  # the output layer has no window, so its lanes take the north half, east of
  # the last layer's window columns, where the south half is full of that layer's lanes
  set edges [list north $window_registers south $lane_registers]
  if {$unit eq "output"} {
    set edges [list north $lane_registers]
  }
  foreach {edge registers} $edges {
    set groups [group_count $unit $registers]
    if {!$groups} continue
    set bits [group_bits $unit $registers]
    set pitch [expr {min(2, $half_rows / $bits)}]
    if {$pitch < 1} {
      error "slices: $bits bits of unit $unit do not fit in half the band"
    }
    # the output lanes cross two tap columns at the east end, so they get a
    # second spare flop width to step past a tap and keep their line
    set spare [expr {$unit eq "output" ? 2 : 1}]
    set group_width [expr {([llength $registers] + $spare) * $flop_width}]
    set width [expr {$groups * $group_width}]
    switch $unit {
      first { set start $centre }
      output { set start [expr {$centre - $width}] }
      default { set start [expr {$centre - $width / 2}] }
    }
    set start [clear_keepout $start $width $edge $bits $pitch]

    # and east of the last layer's columns on that edge
    if {$unit eq "output" && [info exists edge_end($edge)]} {
      set start [expr {max($start, $edge_end($edge) + [ord::microns_to_dbu 1])}]
      if {$start + $width > $core_urx} {
        error "slices: the output lanes do not fit east of the last layer's lanes ([ord::dbu_to_microns $start] + [ord::dbu_to_microns $width] um)"
      }
    }
    set edge_end($edge) [expr {$start + $width}]
    for {set column 0} {$column < $groups} {incr column} {
      place_group [expr {$start + $column * $group_width}] $edge $registers $unit $column $pitch
    }
    puts "slices: unit $unit, [join $registers {, }]: $groups columns of $bits bits from x [ord::dbu_to_microns $start], every $pitch rows from the $edge edge"
  }
}

