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
set_net_routing -layers M5-M6 [get_nets $trunk]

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

# Every SRAM clock arrives early by what its inputs lack for hold, plus a margin, as long as its input
# setup and the hold of its read data keep that margin too. The gate then takes its clock from the latest
# tree net that still makes the target over its wire, behind a buffer at that net's driver, so that the
# tree does not see the long wire, and at least one buffer beside the gate, which restores the slew and
# takes up the rest of the delay.
set sram_margin 15
set delay_cell BUFx2_ASAP7_75t_L
proc worst_slack {sram direction property} {
  set slacks {}
  foreach term [$sram getITerms] {
    if {[$term getNet] eq "NULL" || [[$term getMTerm] getName] eq "clk" || [[$term getMTerm] getSigType] ne "SIGNAL"} continue
    if {[$term isInputSignal] != ($direction eq "input")} continue
    lappend slacks [get_property [get_pins [$sram getName]/[[$term getMTerm] getName]] $property]
  }
  tcl::mathfunc::min {*}$slacks
}

foreach {sram gate} $srams {
  set hold [worst_slack $sram input slack_min]
  set setup [worst_slack $sram input slack_max]
  set read_hold [worst_slack $sram output slack_min]
  set early [expr {min(max($sram_margin - $hold, 0), min($setup, $read_hold) - $sram_margin)}]
  set clock_pin [get_pins [$gate getName]/CLK]
  set target [expr {[clock_arrival $clock_pin] - $early}]
  set count 0
  set feeds {}
  foreach {net driver kind} $tree {
    set length [ord::dbu_to_microns [distance $gate $driver]]
    set reach [expr {[clock_arrival [get_pins [$driver getName]/Y]] + 0.25 * $length}]
    if {$reach <= $target && $length < 160} {
      lappend feeds [list $reach $net]
    }
  }
  set feed $leaf_net($gate)
  set feed_arrival [clock_arrival $clock_pin]
  foreach pair [lsort -real -decreasing -index 0 $feeds] {
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect [lindex $pair 1]
    estimate_parasitics -placement
    set arrival [clock_arrival $clock_pin]
    if {$arrival < $feed_arrival} {
      set feed [lindex $pair 1]
      set feed_arrival $arrival
    }
    if {$arrival <= $target - 12} break
  }
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $feed
  set driver [[[[$gate findITerm CLK] getNet] getFirstOutput] getInst]
  set location [lmap value [$driver getLocation] { ord::dbu_to_microns $value }]
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins [list $clock_pin] -location $location -buffer_name sram_clock -net_name sram_clock
  incr count
  estimate_parasitics -placement
  set location [lmap value [$gate getLocation] { ord::dbu_to_microns $value }]
  while {$count < 16 && ($count < 2 || $target - [clock_arrival $clock_pin] >= 8)} {
    insert_buffer -buffer_cell $delay_cell -load_pins [list $clock_pin] -location $location -buffer_name sram_clock -net_name sram_clock
    incr count
    estimate_parasitics -placement
  }
  puts [format "clock: %s hold %.1f setup %.1f read hold %.1f early %.1f arrival %.1f target %.1f buffers %d" \
    [$sram getName] $hold $setup $read_hold $early [clock_arrival $clock_pin] $target $count]
}
detailed_placement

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
set_net_routing -layers M5-M7 [get_nets $reset_nets]

# setup and hold at both corners
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
repair_scan_input_hold -hold_margin $hold_margin

# legal placement
detailed_placement
check_placement -verbose
