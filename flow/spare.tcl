source $::env(ECO_HOOKS)

set block [ord::get_db_block]
set db [ord::get_db]
source $build/spare_plan.tcl

set_routing_layers -signal M2-M7 -clock M2-M7
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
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

# the database keeps brackets in instance names escaped
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "spare: no instance $name"
  }
  return $inst
}

# the scan input that a chain link ends at: a flop's SI or the A pin of the chain's output gate
proc link_input {name} {
  set inst [find_inst $name]
  return [$inst findITerm [expr {[string match scan_out_gate_* $name] ? "A" : "SI"}]]
}

# Ends whose hold the stage may change: the scan inputs that it relinks and every data input of the
# flops on the leaves that it loads.
set leaf_nets {}
set watched {}
foreach entry $spare_flops {
  lassign $entry name leaf chain before after
  set net [$block findNet $leaf]
  if {$net eq "NULL"} {
    error "spare: no leaf net $leaf"
  }
  lappend leaf_nets $net
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [[$term getMTerm] getName] eq "CLK"} {
      foreach pin {D SI} {
        if {[[$term getInst] findITerm $pin] ne "NULL"} {
          lappend watched [[$term getInst] getName]/$pin
        }
      }
    }
  }
  if {![string match spare_* $after]} {
    set term [link_input $after]
    lappend watched [[$term getInst] getName]/[[$term getMTerm] getName]
  }
}
proc worst_hold {pins} {
  set worst 1e9
  set where ""
  foreach pin $pins {
    set slack [get_property [get_pins $pin] slack_min]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
      set where $pin
    }
  }
  list $worst $where
}
lassign [worst_hold $watched] hold_before hold_before_at
puts [format "spare: before, worst hold of %d watched ends %.1f ps at %s" [llength $watched] $hold_before $hold_before_at]
foreach net $leaf_nets {
  set arrivals {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      with_output_to_variable text {report_arrival -scene ff -digits 3 [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]}
      if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        lappend arrivals [expr {($early + $late) / 2}]
      }
    }
  }
  set leaf_before([$net getName]) [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# spare cells on the sites of the plan, fixed there
set spare_insts {}
foreach entry $spare_cells {
  lassign $entry name master x y orient
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient [string map {FN MY FS MX N R0 S R180} $orient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend spare_insts $inst
  regexp {^(spare_\d+_\d+)_} $name -> cluster
  lappend cluster_cells($cluster) $inst
}

# every spare input on its cluster's TIELO; outputs stay open
foreach cluster [lsort [array names cluster_cells]] {
  set low [odb::dbNet_create $block ${cluster}_low]
  [[$block findInst ${cluster}_tielo] findITerm L] connect $low
  foreach inst $cluster_cells($cluster) {
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} continue
    foreach term [$inst getITerms] {
      set pin [[$term getMTerm] getName]
      if {![$term isInputSignal] || ([string match SDFH* $master] && $pin ne "D")} continue
      $term connect $low
    }
  }
}

# centres of the start flops, for the scan enable of the nearest one
set start_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [dict exists $start_place [$inst getName]]} {
    set box [$inst getBBox]
    lappend start_flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
proc nearest_flop {inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach entry $::start_flops {
    set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [lindex $entry 0]
      set best_distance $distance
    }
  }
  return $best
}

# Spare flops: the planned leaf, the scan enable of the nearest start flop, and a place in the chain
# between two neighbours, taken in the plan's order. The link net with any buffers that it has stays
# on the spare's scan input, and the spare drives the next input.
foreach entry $spare_flops {
  lassign $entry name leaf chain before after
  set inst [$block findInst $name]
  [$inst findITerm CLK] connect [$block findNet $leaf]
  [$inst findITerm SE] connect [[[nearest_flop $inst] findITerm SE] getNet]
  set next [link_input $after]
  set link [$next getNet]
  $next disconnect
  [$inst findITerm SI] connect $link
  set output [odb::dbNet_create $block ${name}_scan]
  [$inst findITerm QN] connect $output
  $next connect $output
  puts "spare: $name on $leaf, chain $chain after $before"
}

# Chains as they stand, each a list of flops ending in its output gate, with the inverters of repair
# in even numbers on every link.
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
          error "spare: odd inverters on the chain $chain link into [$inst getName]"
        }
        return $inst
      }
      if {[regexp {^(BUF|INV)x} $master -> kind]} {
        lappend queue [[$inst findITerm Y] getNet] [expr {$inverters + ($kind eq "INV")}]
      }
    }
  }
  error "spare: chain $chain breaks at net [$net getName]"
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
    lappend chains $members
  }
  return $chains
}
set chains [trace_chains]
set lengths [lmap members $chains {llength $members}]
set flop_count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flop_count
  }
}
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1 || [expr [join $lengths +]] != $flop_count} {
  error "spare: chains of $lengths flops after stitching, $flop_count flops in all"
}
set table [open $build/scan_chains.txt w]
puts $table "chain position instance inversions"
for {set chain 0} {$chain < 16} {incr chain} {
  set position 0
  foreach inst [lindex $chains $chain] {
    puts $table "$chain $position [string map {\\ {}} [$inst getName]] [expr {$position + 1}]"
    incr position
  }
}
close $table
puts "spare: chains of [lsort -integer -unique $lengths] flops, table in $build/scan_chains.txt"

# Repair may add buffers, and only on the nets that the stage changed and the data nets of the
# watched ends. Every start cell and spare cell, and every other net, is held while it runs.
foreach pin $watched {
  lassign [split $pin /] inst_name pin_name
  set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
  if {$net ne "NULL"} {
    set open_nets([$net getName]) 1
  }
}
proc hold_start {value} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[dict exists $::start_place [$inst getName]] || [string match spare_* [$inst getName]]} {
      $inst setDoNotTouch $value
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    set held [expr {[string match spare_*_low $name] || [$net getSigType] eq "CLOCK" || [string match clknet_* $name]}]
    if {!$value || $held || ([info exists ::start_pins($name)] && $::start_pins($name) eq [net_pins $net] && ![info exists ::open_nets($name)])} {
      $net setDoNotTouch $value
    }
  }
}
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
    error "spare: [llength $moved] start cells moved ([lindex $moved 0]), [llength $resized] resized ([lindex $resized 0])"
  }
  puts "spare: no start cell moved or resized"
}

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
  detailed_route -output_drc $::build/spare_drc.rpt -droute_time_limit 1800
  for {set round 0} {[set left [mend_route]] && $round < 2} {incr round} {
    detailed_route -output_drc $::build/spare_drc.rpt -droute_time_limit 1800
  }
  puts "spare: $left router violations left"
  return $count
}

# first repair on global routes of the new nets, then on extracted wires, as the functional ECO did
lock_start_cells
global_route -end_incremental
estimate_parasitics -global_routing
global_route -start_incremental
hold_start 1
repair_design -slew_margin 10
repair_routed_hold $hold_margin
repair_scan_input_hold repair_routed_hold $hold_margin
hold_start 0
detailed_placement
set rerouted_first [route_changed_nets start_pins]

foreach net [$block getNets] {
  set routed_pins([$net getName]) [net_pins $net]
}
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
global_route -start_incremental
hold_start 1
repair_routed_hold $hold_margin
repair_scan_input_hold repair_routed_hold $hold_margin
hold_start 0
detailed_placement
release_start_cells
set rerouted_second [route_changed_nets routed_pins]

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement
detailed_route -check_only -output_drc $build/spare_drc.rpt
check_wiring

# hold and leaf arrivals after, on the routed wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set spare_watched $watched
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [string match spare_* [$inst getName]]} {
    lappend spare_watched [$inst getName]/SI
  }
}
lassign [worst_hold $spare_watched] hold_after hold_after_at
puts [format "spare: after, worst hold of %d watched ends and the spare scan inputs %.1f ps at %s" \
  [llength $spare_watched] $hold_after $hold_after_at]
foreach net $leaf_nets {
  set arrivals {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && ![string match spare_* [[$term getInst] getName]]} {
      with_output_to_variable text {report_arrival -scene ff -digits 3 [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]}
      if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        lappend arrivals [expr {($early + $late) / 2}]
      }
    }
  }
  set after [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "spare: leaf %s FF arrival %.1f ps before, %.1f after" [$net getName] $leaf_before([$net getName]) $after]
}

# summary
set repair_added {}
foreach inst [$block getInsts] {
  if {![dict exists $start_place [$inst getName]] && ![string match spare_* [$inst getName]] \
      && ![string match FILLER* [[$inst getMaster] getName]]} {
    lappend repair_added [$inst getName]
  }
}
set listing [open $build/spare_repair.txt w]
puts $listing [join [lsort [lmap name $repair_added {string map {\\ {}} $name}]] \n]
close $listing
puts "spare: [llength $spare_insts] spare cells, [llength $repair_added] repair buffers listed in $build/spare_repair.txt"
puts "spare: nets rerouted $rerouted_first after the first repair, $rerouted_second after the second"
