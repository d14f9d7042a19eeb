set block [ord::get_db_block]

# SRAMs and their clock gates
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set gate [$block findInst [string map {.u_ram .u_gate.u_icg} [$inst getName]]]
    if {$gate eq "NULL"} {
      error "SRAM [$inst getName] has no clock gate of its own"
    }
    lappend srams $inst $gate
  }
}

# Each SRAM gate stands beside its SRAM clock pin, so that the gated net is a few microns long, and is
# sized up from x1, whose own delay would have to be made up by an earlier arrival.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
foreach {sram gate} $srams {
  $gate swapMaster $gate_master
  set pin [[$sram findITerm clk] getBBox]
  set box [$sram getBBox]
  set width [[$gate getMaster] getWidth]
  set halo [ord::microns_to_dbu 1.5]
  if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
    set x [expr {[$box xMin] - $halo - $width}]
  } else {
    set x [expr {[$box xMax] + $halo}]
  }
  $gate setLocation $x [expr {([$pin yMin] + [$pin yMax]) / 2}]
  $gate setPlacementStatus PLACED
}
detailed_placement
foreach {sram gate} $srams {
  $gate setPlacementStatus FIRM
}

# The tree builder puts SRAM clock pins on a macro tree of their own, well apart from the registers.
# Take the SRAMs and their gates off the clock here and hang the gates back on the register tree below.
set root_net [[$block findBTerm clk] getNet]
foreach {sram gate} $srams {
  set gated_net($sram) [[$sram findITerm clk] getNet]
  [$sram findITerm clk] disconnect
  [$gate findITerm CLK] disconnect
}

# tree from the south-edge pin, wires estimated on M5 where the trunk is routed
set_wire_rc -clock -layer M5
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -max_skew 20 -max_slew 50

# Tree nets that no clock gate stands ahead of, each with its driver and kind. A net is a trunk
# where every load is another tree buffer, and a leaf otherwise.
proc free_tree {block root} {
  set found {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set kind trunk
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      if {[string match clkbuf_* [$inst getName]]} {
        foreach term [$inst getITerms] {
          if {[$term isOutputSignal]} {
            lappend queue [$term getNet]
            lappend found [$term getNet] $inst
          }
        }
      } else {
        set kind leaf
      }
    }
    set net_kind([$net getName]) $kind
  }
  set tree {}
  foreach {net driver} $found {
    lappend tree $net $driver $net_kind([$net getName])
  }
  return $tree
}

proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

# late rising arrival at the fast corner, where SRAM hold binds
proc clock_arrival {pin} {
  with_output_to_variable text {report_arrival -scene ff -digits 3 $pin}
  if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $late
}

# trunk on M5 and M6, leaves free to reach the pins
set tree [free_tree $block $root_net]
set trunk {}
foreach {net driver kind} $tree {
  if {$kind eq "trunk"} {
    lappend trunk [$net getName]
  }
}
route_nets_on M5-M6 [get_nets $trunk]

# SRAM gates on the ungated register tree, at first on the nearest leaf
foreach {sram gate} $srams {
  set best ""
  foreach {net driver kind} $tree {
    if {$kind ne "leaf"} continue
    set length [distance $gate $driver]
    if {$best eq "" || $length < $best} {
      set best $length
      set leaf_net($gate) $net
    }
  }
  [$gate findITerm CLK] connect $leaf_net($gate)
  [$sram findITerm clk] connect $gated_net($sram)
}

set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement

# Every SRAM clock arrives early by what its write inputs lack for hold, plus a margin for the shift of
# the routed tree, as long as its input setup and the hold of its read data keep that margin too. The
# gate takes its clock from the latest tree net that still makes the target through a buffer placed a
# few microns from that net's driver towards the gate, clear of the tree's own buffers, which draw their
# current in the same instant. A net further away than 160 um is reached through three relay buffers.
# The long wires of these feeds are routed on M5 and M6, as the trunk is.
# Delay cells beside the gate take up the rest.
set feed_cell BUFx4_ASAP7_75t_L
set delay_cell BUFx2_ASAP7_75t_L
set feed_offset [ord::microns_to_dbu 8.0]

# a point on the way from one cell to another, so far from the first
proc towards {from to offset} {
  lassign [$from getLocation] x1 y1
  lassign [$to getLocation] x2 y2
  set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  if {$length <= $offset} {
    return [list $x2 $y2]
  }
  list [expr {$x1 + ($x2 - $x1) * $offset / $length}] [expr {$y1 + ($y2 - $y1) * $offset / $length}]
}

# relays evenly on the way from the feed buffer to the gate
proc place_relays {feed gate relays} {
  set step [expr {[distance $feed $gate] / ([llength $relays] + 1)}]
  set index 1
  foreach relay $relays {
    $relay setLocation {*}[towards $feed $gate [expr {$index * $step}]]
    incr index
  }
}

set feed_buffers {}
foreach {sram gate} $srams {
  set hold [worst_slack $sram input slack_min]
  set setup [worst_slack $sram input slack_max]
  set read_hold [worst_slack $sram output slack_min]
  set early [expr {min(max($sram_margin - $hold, 0), min($setup, $read_hold) - $sram_margin)}]
  set clock_pin [get_pins [$gate getName]/CLK]
  set target [expr {[clock_arrival $clock_pin] - $early}]

  # feed buffer and one delay cell, then the feed tried from the latest tree net on
  set location [lmap value [$gate getLocation] { ord::dbu_to_microns $value }]
  insert_buffer -buffer_cell $feed_cell -load_pins [list $clock_pin] -location $location -buffer_name sram_clock -net_name sram_clock
  set feed_input [[[[$gate findITerm CLK] getNet] getFirstOutput] getInst]
  insert_buffer -buffer_cell $delay_cell -load_pins [list $clock_pin] -location $location -buffer_name sram_clock -net_name sram_clock
  set count 2
  route_nets_on M5-M6 [get_nets [[[$feed_input findITerm Y] getNet] getName]]

  # candidates by a first guess of their reach, two buffers and the wire
  set feeds {}
  foreach {net driver kind} $tree {
    set length [ord::dbu_to_microns [distance $gate $driver]]
    set reach [expr {[clock_arrival [get_pins [$driver getName]/Y]] + 20 + 0.25 * $length}]
    lappend feeds [list $reach $net $driver $length]
  }
  set feeds [lsort -real -decreasing -index 0 $feeds]

  # nets within 160 um tried from the latest guess that may still make the target, then further
  # nets through a relay if none did
  set best ""
  set relays {}
  foreach pass {near far} {
    set tries 0
    set candidates {}
    foreach feed $feeds {
      lassign $feed reach net driver length
      if {($pass eq "near") == ($length < 160) && $length <= 400} {
        lappend candidates $feed
      }
    }
    foreach feed $candidates {
      lassign $feed reach net driver length
      if {$reach > $target + 15 && $tries == 0 && $feed ne [lindex $candidates end]} continue
      [$feed_input findITerm A] disconnect
      [$feed_input findITerm A] connect $net
      $feed_input setLocation {*}[towards $driver $gate $feed_offset]
      place_relays $feed_input $gate $relays
      estimate_parasitics -placement
      set arrival [clock_arrival $clock_pin]
      if {$best eq "" || $arrival < [lindex $best 0]} {
        set best [list $arrival $net $driver $pass]
      }
      if {$arrival <= $target || [incr tries] >= 40} break
    }
    if {($best ne "" && [lindex $best 0] <= $target + 6) || $pass eq "far"} break
    foreach index {1 2 3} {
      set delay_input [get_pins [[[[[$gate findITerm CLK] getNet] getFirstOutput] getInst] getName]/A]
      insert_buffer -buffer_cell $feed_cell -load_pins [list $delay_input] -location $location -buffer_name sram_clock -net_name sram_clock
      set relay [[[[[[$gate findITerm CLK] getNet] getFirstOutput] getInst] findITerm A] getNet]
      set relay [[$relay getFirstOutput] getInst]
      route_nets_on M5-M6 [get_nets [[[$relay findITerm Y] getNet] getName]]
      lappend relays $relay
      incr count
    }
  }
  lassign $best arrival net driver pass
  if {[llength $relays] && $pass eq "near"} {
    remove_buffers [get_cells [lmap relay $relays {$relay getName}]]
    incr count -[llength $relays]
    set relays {}
  }
  [$feed_input findITerm A] disconnect
  [$feed_input findITerm A] connect $net
  $feed_input setLocation {*}[towards $driver $gate $feed_offset]
  place_relays $feed_input $gate $relays
  lappend feed_buffers $feed_input
  estimate_parasitics -placement
  while {$count < 16 && $target - [clock_arrival $clock_pin] >= 6} {
    insert_buffer -buffer_cell $delay_cell -load_pins [list $clock_pin] -location $location -buffer_name sram_clock -net_name sram_clock
    incr count
    estimate_parasitics -placement
  }
  puts [format "clock: %s hold %.1f setup %.1f read hold %.1f early %.1f arrival %.1f target %.1f buffers %d feed %s" \
    [$sram getName] $hold $setup $read_hold $early [clock_arrival $clock_pin] $target $count [$driver getName]]
}
detailed_placement

# feed buffers beside tree buffers, for the log
foreach feed_input $feed_buffers {
  set nearest ""
  foreach {net driver kind} $tree {
    set length [ord::dbu_to_microns [distance $feed_input $driver]]
    if {$nearest eq "" || $length < $nearest} {
      set nearest $length
    }
  }
  puts [format "clock: %s %.1f um from the nearest tree buffer" [$feed_input getName] $nearest]
}

# The configuration registers of each stage arrive 5 to 7 ps before the stage's own registers at FF,
# which they feed through short paths. Their gates take the clock one buffer later.
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match *_config.u_gate.u_icg [$inst getName]]} continue
  set location [lmap value [$inst getLocation] { ord::dbu_to_microns $value }]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list [get_pins [$inst getName]/CLK]] -location $location -buffer_name config_clock -net_name config_clock
}
detailed_placement

# The output link's FIFO count takes out_ready, whose budget leaves little of the cycle, and the tree
# clocks its flops 50 to 60 ps before the port registers' mean at SS. They take the clock one buffer
# later, on each leaf net that they share.
set count_pins [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^u_output_link\.u_blk_fifo\.count\\?\[} [$inst getName]]} continue
  set net [[[$inst findITerm CLK] getNet] getName]
  dict lappend count_pins $net [get_pins [$inst getName]/CLK]
  set count_place($net) [lmap value [$inst getLocation] { ord::dbu_to_microns $value }]
}
dict for {net pins} $count_pins {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pins -location $count_place($net) -buffer_name count_clock -net_name count_clock
}
puts "clock: [dict size $count_pins] count clock buffers"
detailed_placement

source flow/scan_order.tcl

# The reset runs from the middle of the south edge to in_ready on the west edge and out_valid on the
# east edge, so its net and repeaters keep to the upper layers.
set reset_nets {}
set queue [list [[$block findBTerm rst_n] getNet]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  lappend reset_nets [$net getName]
  foreach load [$net getITerms] {
    if {![$load isInputSignal] || ![regexp {^(BUF|INV)x} [[[$load getInst] getMaster] getName]]} continue
    foreach term [[$load getInst] getITerms] {
      if {[$term isOutputSignal]} {
        lappend queue [$term getNet]
      }
    }
  }
}
route_nets_on M5-M7 [get_nets $reset_nets]

# setup and hold at both corners
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
repair_scan_input_hold repair_timing -hold -hold_margin $hold_margin

# legal placement
detailed_placement
check_placement -verbose
