source $::env(ECO_HOOKS)

set block [ord::get_db_block]
set db [ord::get_db]
source $build/range_cones.tcl

# The database keeps brackets in instance and net names escaped, as the netlist reader left them.
set escapes {[ \\[ ] \\]}

set_routing_layers -signal M2-M7 -clock M2-M7
remove_fillers
global_route -start_incremental

# start cells with their places, and the pins of every net
proc net_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    lappend pins [[$term getInst] getName]/[[$term getMTerm] getName]
  }
  foreach term [$net getBTerms] {
    lappend pins [$term getName]
  }
  lsort $pins
}
set start_place [dict create]
foreach inst [$block getInsts] {
  dict set start_place [$inst getName] [list $inst [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] [[$inst getMaster] getName]]
}
foreach net [$block getNets] {
  set start_pins([$net getName]) [net_pins $net]
}

# Timing steps may change only new cells and nets whose pins changed: start cells and the nets
# that still have their start pins are held with dont_touch while they run.
proc hold_start {value} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[dict exists $::start_place [$inst getName]]} {
      $inst setDoNotTouch $value
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {!$value || ([info exists ::start_pins($name)] && $::start_pins($name) eq [net_pins $net])} {
      $net setDoNotTouch $value
    }
  }
}

# new registers as scan flops, each with its output net
set new_registers {}
foreach entry $range_registers {
  lassign $entry name master
  if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(L|SL)$} $master -> size flavour]} {
    error "range: no scan twin for $master of $name"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] [string map $escapes $name]]
  [$inst findITerm QN] connect [odb::dbNet_create $block [string map $escapes [lindex [split $name $] 0]]]
  lappend new_registers $inst
}

# cells of the changed cones and the nets that they drive
set new_cells {}
foreach entry $range_cells {
  lassign $entry name master
  lappend new_cells [odb::dbInst_create $block [$db findMaster $master] [string map $escapes $name]]
}
foreach entry $range_nets {
  lassign $entry key name
  set net_of($key) [odb::dbNet_create $block [string map $escapes $name]]
}

# cone leaves on the nets of the database
set ties 0
foreach entry $range_leaves {
  set key [lindex $entry 0]
  switch [lindex $entry 1] {
    register - macro - gate {
      lassign $entry key kind name pin
      set net_of($key) [[[$block findInst $name] findITerm $pin] getNet]
    }
    port {
      # behind the port's own buffer where it has one
      set net [[$block findBTerm [lindex $entry 2]] getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
      set net_of($key) $net
    }
    const {
      set master [expr {[lindex $entry 2] ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
      set tie [odb::dbInst_create $block [$db findMaster $master] range_tie_$ties]
      set net_of($key) [odb::dbNet_create $block range_tie_net_$ties]
      [$tie findITerm [expr {[lindex $entry 2] ? "H" : "L"}]] connect $net_of($key)
      lappend new_cells $tie
      incr ties
    }
  }
  if {$net_of($key) eq "NULL"} {
    error "range: leaf $entry has no net in the database"
  }
}

foreach entry $range_cells inst [lrange $new_cells 0 [llength $range_cells]-1] {
  foreach {pin key} [lindex $entry 2] {
    [$inst findITerm $pin] connect $net_of($key)
  }
}

# changed end points onto their new cones
set dead_seeds {}
set reconnected 0
foreach entry $range_end_points {
  if {[lindex $entry 0] eq "port"} {
    lassign $entry kind name key
    set buffer ""
    foreach term [[[$block findBTerm $name] getNet] getITerms] {
      if {[$term isOutputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]]} {
        set buffer [$term getInst]
      }
    }
    if {$buffer eq ""} {
      error "range: output $name has no buffer to reconnect"
    }
    set term [$buffer findITerm A]
  } else {
    lassign $entry kind name pin key
    set term [[$block findInst $name] findITerm $pin]
  }
  set old [$term getNet]
  if {$old eq $net_of($key)} continue
  if {$old ne "NULL"} {
    $term disconnect
    lappend dead_seeds $old
  }
  $term connect $net_of($key)
  if {[dict exists $start_place [[$term getInst] getName]]} {
    incr reconnected
  }
}

# Cells left driving nothing go, repeatedly, back from the old cones. Registers, clock gates,
# SRAMs and taps stay, and a cell that drives a port never qualifies.
set removed {}
set queue $dead_seeds
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[info exists gone($net)] || [llength [$net getBTerms]]} continue
  set drivers {}
  set loads 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      lappend drivers [$term getInst]
    } else {
      incr loads
    }
  }
  if {$loads} continue
  if {![llength $drivers]} {
    set gone($net) 1
    odb::dbNet_destroy $net
    continue
  }
  set inst [lindex $drivers 0]
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(SDFH|DFF|ICG|TAPCELL)} [$master getName]]} continue
  set inputs {}
  set outputs {}
  set loaded 0
  foreach term [$inst getITerms] {
    set other [$term getNet]
    if {$other eq "NULL" || [$other getSigType] ne "SIGNAL"} continue
    if {[$term isOutputSignal]} {
      lappend outputs $other
      if {[llength [$other getBTerms]] || [llength [$other getITerms]] > 1} {
        set loaded 1
      }
    } else {
      lappend inputs $other
    }
  }
  if {$loaded} continue
  lappend removed [$inst getName]
  dict unset start_place [$inst getName]
  odb::dbInst_destroy $inst
  foreach other $outputs {
    set gone($other) 1
    odb::dbNet_destroy $other
  }
  lappend queue {*}[lsort -unique $inputs]
}
set listing [open $build/range_removed.txt w]
puts $listing [join [lmap name $removed {string map {\\ {}} $name}] \n]
close $listing

# Each new cell starts at the centre of the start cells that it meets, drivers of its inputs
# and loads of its outputs, and of its new neighbours, which settle in a few rounds.
set created [concat $new_registers $new_cells]
foreach inst $created {
  set anchors($inst) {}
  set links($inst) {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] == [$term isOutputSignal]} continue
      if {[dict exists $start_place [[$other getInst] getName]]} {
        lappend anchors($inst) [lrange [$other getAvgXY] 1 2]
      } else {
        lappend links($inst) [$other getInst]
      }
    }
  }
}
proc mean {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}
for {set round 0} {$round < 40} {incr round} {
  foreach inst $created {
    set points $anchors($inst)
    foreach other $links($inst) {
      if {[info exists place_of($other)]} {
        lappend points $place_of($other)
      }
    }
    if {[llength $points]} {
      set update($inst) [mean $points]
    }
  }
  array set place_of [array get update]
}
foreach inst $created {
  if {![info exists place_of($inst)]} {
    error "range: [$inst getName] meets no placed cell"
  }
  set master [$inst getMaster]
  lassign $place_of($inst) x y
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# Start cells stay locked from here until the last legalization, and none may have moved or
# changed its master by then.
proc lock_start_cells {} {
  dict for {name entry} $::start_place {
    [lindex $entry 0] setPlacementStatus LOCKED
  }
}
proc release_start_cells {} {
  set moved {}
  set resized {}
  dict for {name entry} $::start_place {
    lassign $entry inst location orient status master
    $inst setPlacementStatus $status
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      lappend moved $name
    }
    if {[[$inst getMaster] getName] ne $master} {
      lappend resized $name
    }
  }
  if {[llength $moved] || [llength $resized]} {
    error "range: [llength $moved] start cells moved ([lindex $moved 0]), [llength $resized] resized ([lindex $resized 0])"
  }
  puts "range: no start cell moved or resized"
}

# From there the new cells spread into free room, with the start cells fixed, so that they do
# not pile up at a few centres where routing runs short of tracks. Timing-driven placement keeps
# the residual-add paths short: some residual registers stand 145 um from their pixel registers,
# and with wire length alone those paths missed by 20 to 40 ps after routing.
lock_start_cells
hold_start 1
global_placement -incremental -timing_driven -keep_resize_below_overflow 0
detailed_placement
hold_start 0

# start flops by place, for the clock and scan-enable nets of the new ones
proc centre {inst} {
  if {![info exists ::centres($inst)]} {
    set box [$inst getBBox]
    set ::centres($inst) [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $::centres($inst)
}
proc span {first second} {
  expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}
proc nearest {point insts} {
  set best ""
  foreach inst $insts {
    set distance [span $point [centre $inst]]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}
set start_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [dict exists $start_place [$inst getName]]} {
    lappend start_flops $inst
  }
}

# Each new flop goes on the tree leaf of the nearest flop that its clock net in the new netlist
# also clocks, and on the scan enable of the nearest flop. Only the tree builder's own leaf nets
# qualify, not the nets behind the skew buffers of repair, and a leaf takes one new flop at
# most. The added load delays the leaf's other sinks, whose paths repair may not touch: with
# eight new flops on one leaf an untouched hold path there fell to 7.2 ps at FF, with two to 8.1.
foreach {clock members} [concat {*}$range_clock_peers] {
  set peers($clock) {}
  foreach name $members {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      lappend peers($clock) $inst
    }
  }
}
foreach inst $new_registers entry $range_registers {
  set point [centre $inst]
  set ranked [lsort -integer -index 1 [lmap peer $peers([lindex $entry 2]) {list $peer [span $point [centre $peer]]}]]
  foreach pair $ranked {
    set leaf [[[lindex $pair 0] findITerm CLK] getNet]
    if {![string match clknet_leaf_* [$leaf getName]]} continue
    if {![info exists leaf_flops($leaf)] || $leaf_flops($leaf) < 1} break
  }
  incr leaf_flops($leaf)
  [$inst findITerm CLK] connect $leaf
  [$inst findITerm SE] connect [[[nearest $point $start_flops] findITerm SE] getNet]
  puts "range: [$inst getName] clocked from [$leaf getName] like [[lindex $pair 0] getName]"
}

# Chains as they stand, each a list of flops ending in its output gate. Repair has put buffers
# and inverter pairs on some links, and the table's inversions hold only while every link has
# an even number of inverters.
proc link_end {net chain} {
  set queue [list $net 0]
  while {[llength $queue]} {
    set queue [lassign $queue net inverters]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      set pin [[$term getMTerm] getName]
      if {($pin eq "SI" && [string match SDFH* $master]) || ($pin eq "A" && [$inst getName] eq "scan_out_gate_$chain")} {
        if {$inverters % 2} {
          error "range: odd inverters on the chain $chain link into [$inst getName]"
        }
        return $inst
      }
      if {[regexp {^(BUF|INV)x} $master -> kind]} {
        lappend queue [[$inst findITerm Y] getNet] [expr {$inverters + ($kind eq "INV")}]
      }
    }
  }
  error "range: chain $chain breaks at net [$net getName]"
}
proc trace_chains {} {
  set block [ord::get_db_block]
  set chains {}
  for {set chain 0} {$chain < 16} {incr chain} {
    set members {}
    set inst [link_end [$block findNet scan_in_buffered_$chain] $chain]
    while {[$inst getName] ne "scan_out_gate_$chain"} {
      lappend members $inst
      set inst [link_end [[$inst findITerm QN] getNet] $chain]
    }
    lappend chains [concat $members [list $inst]]
  }
  return $chains
}
set chains [trace_chains]
set flop_count [llength $new_registers]
foreach members $chains {
  incr flop_count [expr {[llength $members] - 1}]
}
set shortest [expr {$flop_count / 16}]

# Cheapest place of a flop between two neighbouring flops of a chain: index of the second and
# the added length. The links from the chain input and to the output gate cross the die to the
# south edge, and a new flop there would carry that wire on its functional output.
proc insertion {point chain_index} {
  set members [lrange [lindex $::chains $chain_index] 0 end-1]
  set previous [centre [lindex $members 0]]
  set best_cost ""
  for {set index 1} {$index < [llength $members]} {incr index} {
    set here [centre [lindex $members $index]]
    set cost [expr {[span $previous $point] + [span $point $here] - [span $previous $here]}]
    if {$best_cost eq "" || $cost < $best_cost} {
      set best_cost $cost
      set best_index $index
    }
    set previous $here
  }
  list $best_index $best_cost
}

# New flops go where they add the least wire, first one to each chain below the shortest
# length that the chains can all reach, then at most one to each chain at that length.
set waiting $new_registers
foreach inst $waiting {
  for {set chain 0} {$chain < 16} {incr chain} {
    set cost($inst,$chain) [insertion [centre $inst] $chain]
  }
}
while {[llength $waiting]} {
  set lengths [lmap members $chains {expr {[llength $members] - 1}}]
  set least [tcl::mathfunc::min {*}$lengths]
  set open [lsearch -all -exact $lengths [expr {$least < $shortest ? $least : $shortest}]]
  set best ""
  foreach inst $waiting {
    foreach chain $open {
      set value [lindex $cost($inst,$chain) 1]
      if {$best eq "" || $value < $best_value} {
        set best [list $inst $chain]
        set best_value $value
      }
    }
  }
  lassign $best inst chain
  set index [lindex $cost($inst,$chain) 0]
  set members [lindex $chains $chain]
  set follower [[lindex $members $index] findITerm SI]
  set link [$follower getNet]
  $follower disconnect
  [$inst findITerm SI] connect $link
  $follower connect [[$inst findITerm QN] getNet]
  lset chains $chain [linsert $members $index $inst]
  set waiting [lsearch -all -inline -not -exact $waiting $inst]
  foreach other $waiting {
    set cost($other,$chain) [insertion [centre $other] $chain]
  }
  puts [format "range: %s in chain %d at position %d, %.1f um more link" [$inst getName] $chain $index \
    [expr {$best_value / 1000.0}]]
  set chain_of($inst) $chain
}

# the chains again from the layout, for the table
set chains [trace_chains]
set lengths [lmap members $chains {expr {[llength $members] - 1}}]
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1 || [expr [join $lengths +]] != $flop_count} {
  error "range: chains of $lengths flops after stitching, $flop_count expected in all"
}
set table [open $build/scan_chains.txt w]
puts $table "chain position instance inversions"
for {set chain 0} {$chain < 16} {incr chain} {
  set position 0
  foreach inst [lrange [lindex $chains $chain] 0 end-1] {
    puts $table "$chain $position [string map {\\ {}} [$inst getName]] [expr {$position + 1}]"
    incr position
  }
}
close $table

# Repair of the changed nets. New nets have no wires, and extraction would leave them short, so
# the first repair works on estimates from global routes, which came within 2 ps of the routed
# slack where placement estimates read 9 to 38 ps too well.
proc added_cells {} {
  set added {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $::start_place [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]]} {
      lappend added $inst
    }
  }
  return $added
}
set before_repair [dict create]
foreach inst [added_cells] {
  dict set before_repair [$inst getName] [[$inst getMaster] getName]
}
global_route -end_incremental
estimate_parasitics -global_routing
global_route -start_incremental
hold_start 1
repair_design -slew_margin 10
repair_new_logic_setup -setup_margin 10
repair_routed_hold $hold_margin
hold_start 0
detailed_placement

# Every net whose pins differ from those given is routed again from its guides.
proc route_changed_nets {pins_before} {
  upvar $pins_before before
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[info exists before($name)] && $before($name) eq [net_pins $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr count
  }
  global_route -end_incremental
  detailed_route -output_drc $::build/range_drc.rpt -droute_time_limit 1800
  for {set round 0} {[set left [mend_route]] && $round < 2} {incr round} {
    detailed_route -output_drc $::build/range_drc.rpt -droute_time_limit 1800
  }
  puts "range: $left router violations left"
  return $count
}
set rerouted_first [route_changed_nets start_pins]

# Second round on the routed layout, as the flow's own ECO stage does: extracted parasitics,
# setup and hold repair at the flow's margin, and the nets that it changed routed again.
foreach net [$block getNets] {
  set routed_pins([$net getName]) [net_pins $net]
}
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
global_route -start_incremental
hold_start 1
repair_routed_setup
repair_routed_hold $hold_margin
hold_start 0
detailed_placement
release_start_cells
set rerouted_second [route_changed_nets routed_pins]

set repair_added {}
set repair_resized 0
set kept 0
foreach inst [added_cells] {
  set name [$inst getName]
  if {![dict exists $before_repair $name]} {
    lappend repair_added $inst
  } else {
    incr kept
    if {[dict get $before_repair $name] ne [[$inst getMaster] getName]} {
      incr repair_resized
    }
  }
}

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement
detailed_route -check_only -output_drc $build/range_drc.rpt
check_wiring

# summary
proc kinds {insts} {
  set counts [dict create]
  foreach inst $insts {
    set master [[$inst getMaster] getName]
    regexp {^(.+?)x\d[^_]*_ASAP7} $master -> master
    dict incr counts $master
  }
  set text {}
  foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    lappend text "$kind $count"
  }
  join $text ", "
}
set range_cells_added [added_cells]
puts "range: cells added [llength $range_cells_added]: [kinds $range_cells_added]"
puts "range: cones copied [llength $range_cells] cells and [llength $new_registers] registers; repair added\
 [llength $repair_added] cells ([kinds $repair_added]), rebuilt [expr {[dict size $before_repair] - $kept}] of the\
 copied ones away and resized $repair_resized"
puts "range: cells removed [llength $removed], listed in $build/range_removed.txt"
puts "range: end points reconnected $reconnected"
foreach inst $new_registers {
  puts "range: new flop [$inst getName] in chain $chain_of($inst)"
}
puts "range: chains of [lsort -integer -unique $lengths] flops, table in $build/scan_chains.txt"
puts "range: nets rerouted $rerouted_first after the first repair, $rerouted_second after the second"
