set block [ord::get_db_block]
set db [ord::get_db]
set chains 16

# centre of the chain ends on the south edge
set port_x 0.0
set ports 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_(in|out)\[\d+\]$} [$bterm getName]]} continue
  set box [$bterm getBBox]
  set port_x [expr {$port_x + ([$box xMin] + [$box xMax]) / 2.0}]
  incr ports
}
if {$ports != 2 * $chains} {
  error "scan_stitch: found $ports scan_in and scan_out pins, expected [expr {2 * $chains}]"
}
set port_x [expr {$port_x / $ports}]
set port_y [[$block getDieArea] yMin]

# The pins sit in the gap of the south SRAM row, so the chains fan out from the mouth of that
# gap. Flops below the mouth (in the gap and the channels) count as lying on its level.
set mouth_y $port_y
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box yMax] < ([$core yMin] + [$core yMax]) / 2} {
    set mouth_y [expr {max($mouth_y, [$box yMax])}]
  }
}

# scan flops by angle and distance around the mouth
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set dx [expr {([$box xMin] + [$box xMax]) / 2.0 - $port_x}]
  set dy [expr {([$box yMin] + [$box yMax]) / 2.0 - $mouth_y}]
  lappend flops [list $inst [expr {atan2(max($dy, 0.0), $dx)}] [expr {hypot($dx, $dy)}]]
}
set flops [lsort -real -index 1 $flops]
set total [llength $flops]

# chains take the sectors from east to west in the order of their pins along the edge
set pin_order {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set in_box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  set out_box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
  lappend pin_order [list $chain [expr {([$in_box xMin] + [$out_box xMin]) / 2.0}]]
}
set pin_order [lmap entry [lsort -real -decreasing -index 1 $pin_order] {lindex $entry 0}]

# Each sector is swept in rings around the pins, outward over its east half and back over its
# west half, so that both ends of a chain stand next to the pins.
set ring_width [ord::microns_to_dbu 3.0]
proc sweep {flops ring_width outward} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst angle distance
    set ring [expr {int($distance / $ring_width)}]
    lappend keyed [list $inst $ring [expr {$ring % 2 ? -$angle : $angle}]]
  }
  set keyed [lsort -real -index 2 $keyed]
  if {$outward} {
    set keyed [lsort -integer -increasing -index 1 $keyed]
  } else {
    set keyed [lsort -integer -decreasing -index 1 $keyed]
  }
  return [lmap entry $keyed {lindex $entry 0}]
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
set core_bottom [[$block getCoreArea] yMin]

# the chain-end gates take scan_en through a buffer of their own at the pin
set enable_term [$block findBTerm scan_en]
set enable_buffer [odb::dbInst_create $block $buffer_master scan_out_enable_buffer]
$enable_buffer setLocation [[$enable_term getBBox] xMin] $core_bottom
$enable_buffer setPlacementStatus PLACED
[$enable_buffer findITerm A] connect [$enable_term getNet]
set scan_enable [odb::dbNet_create $block scan_out_enable]
[$enable_buffer findITerm Y] connect $scan_enable
set ends {}
set table [open $build/scan_chains_place.txt w]
puts $table "chain position instance inversions"
set shortest $total
set longest 0

for {set sector 0} {$sector < $chains} {incr sector} {
  set chain [lindex $pin_order $sector]
  set sector_flops [lrange $flops [expr {$sector * $total / $chains}] [expr {($sector + 1) * $total / $chains - 1}]]
  set half [expr {[llength $sector_flops] / 2}]
  set order [concat [sweep [lrange $sector_flops 0 [expr {$half - 1}]] $ring_width 1] \
                    [sweep [lrange $sector_flops $half end] $ring_width 0]]
  set shortest [expr {min($shortest, [llength $order])}]
  set longest [expr {max($longest, [llength $order])}]

  # input buffer at the pin
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  $buffer setLocation [[$in_term getBBox] xMin] $core_bottom
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [$in_term getNet]
  set link [odb::dbNet_create $block scan_in_buffered_$chain]
  [$buffer findITerm Y] connect $link

  # flop to flop, each QN into the next SI
  set position 0
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $link
    set output [$inst findITerm QN]
    set link [$output getNet]
    if {$link eq "NULL"} {
      set link [odb::dbNet_create $block scan_link_${chain}_$position]
      $output connect $link
    }
    puts $table "$chain $position [string map {\\ {}} [$inst getName]] [expr {$position + 1}]"
    incr position
  }

  # Each chain leaves through an AND with scan_en and a buffer in place of the port buffer of
  # synthesis, so that scan_out stays low in functional mode as in the RTL and case analysis
  # stops the path.
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set location ""
  foreach iterm [$out_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      error "scan_stitch: scan_out\[$chain\] is driven by [[$driver getMaster] getName], not a port buffer"
    }
    set location [$driver getLocation]
    odb::dbInst_destroy $driver
  }
  if {$location eq ""} {
    error "scan_stitch: scan_out\[$chain\] has no port buffer"
  }
  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
  $gate setLocation {*}$location
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $link
  [$gate findITerm B] connect $scan_enable
  set gated [odb::dbNet_create $block scan_out_gated_$chain]
  [$gate findITerm Y] connect $gated

  # output buffer at the pin
  set out_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  $out_buffer setLocation {*}$location
  $out_buffer setPlacementStatus PLACED
  [$out_buffer findITerm A] connect $gated
  [$out_buffer findITerm Y] connect $out_net

  # chain ends, for the log
  foreach end [list [lindex $order 0] [lindex $order end]] {
    set box [$end getBBox]
    lappend ends [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $port_x, ([$box yMin] + [$box yMax]) / 2.0 - $port_y)
                        / [$block getDbUnitsPerMicron]}]
  }
}
close $table
puts "scan: $total flops stitched into $chains chains of $shortest to $longest"
puts [format "scan: chain ends at most %.1f um from the pin centre" [tcl::mathfunc::max {*}$ends]]
