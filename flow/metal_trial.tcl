source $::env(ECO_HOOKS)

# A trial metal-only change on release 1.3's spare layout. It uses spare cells for two of the sample
# fixes of the specification (section Spare cells), each in a form that keeps the function, so that
# the equivalence proof against the unchanged RTL still applies:
#  - the term in a layer's clock-gate enable: the enable of gen_layer[2]'s register gate passes
#    through a spare OR2 whose other input stays on its cluster's TIELO, where a real fix would
#    bring the new term;
#  - the flag in the output link: a spare flop loads the value of out_last_q when the output
#    register loads and is cleared by rst_local_n, and nothing reads it but its chain. The value is
#    the register's QN, which the select takes in that polarity. A first run took out_last_q's next
#    state, the end of out_ready's cone, and missed setup at SS by 85 ps on the flag and by 24 ps on
#    out_last_q itself, whose input net the spare inverter loaded.
# No cell is added, removed, moved or resized; only pins change nets, and the changed nets are
# routed again on M2 to M7. The stage fails when a cell has changed.

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M2-M7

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
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "trial: no instance $name"
  }
  return $inst
}
proc find_net {name} {
  set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
  if {$net eq "NULL"} {
    error "trial: no net $name"
  }
  return $net
}
proc pin_net {inst_name pin} {
  set net [[[find_inst $inst_name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "trial: $inst_name/$pin has no net"
  }
  return $net
}
# the one driver of a net, as instance and master
proc driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [list [string map {\\ {}} [[$term getInst] getName]] [[[$term getInst] getMaster] getName]]
    }
  }
  error "trial: net [$net getName] has no cell driver"
}
proc move_pin {inst_name pin net} {
  set term [[find_inst $inst_name] findITerm $pin]
  $term disconnect
  $term connect $net
}

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
foreach net [$block getNets] {
  set pins_before([$net getName]) [net_pins $net]
}

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
proc slack_of {pin side} {
  get_property [get_pins $pin] [expr {$side eq "max" ? "slack_max" : "slack_min"}]
}
set gate gen_layer\[2\].u_layer.u_gate.u_icg
set out_last {u_output_link.out_last_q$_DFFE_PP_}
puts [format "trial: before, %s/ENA setup %.1f ps, hold %.1f ps" $gate [slack_of $gate/ENA max] [slack_of $gate/ENA min]]
puts [format "trial: before, %s/D setup %.1f ps, hold %.1f ps" $out_last [slack_of $out_last/D max] [slack_of $out_last/D min]]

global_route -start_incremental

# The nets that the flag takes, found by the cells that drive them in this netlist: the output
# register's load (OR2 of out_ready's port buffer and ~out_valid_q) and its inverse, rst_local_n in
# its true form after the inverter on its flop's QN, and out_last_q's QN.
set load [pin_net u_output_link._1998_ Y]
set load_n [pin_net u_output_link._1999_ Y]
set reset [pin_net u_output_link._1981_ Y]
set value_n [pin_net $out_last QN]
if {[lindex [driver [pin_net u_output_link._1998_ A]] 0] ne "port_buffer7841" || [[pin_net port_buffer7841 A] getName] ne "out_ready"} {
  error "trial: u_output_link._1998_ is not fed by out_ready's port buffer"
}
if {[[pin_net u_output_link._1999_ A] getName] ne [$load getName] || ![string match INV* [lindex [driver $load_n] 1]]} {
  error "trial: u_output_link._1999_ is not the inverse of the load"
}
if {[[pin_net u_output_link._1981_ A] getName] ne [[pin_net {u_output_link.rst_local_n$_DFF_P_} QN] getName]} {
  error "trial: u_output_link._1981_ is not fed by rst_local_n's QN"
}

# fix 1: the enable of gen_layer[2]'s register gate through spare_19_27_or2_0
set enable [pin_net $gate ENA]
set gated [odb::dbNet_create $block trial_gate_enable]
move_pin spare_19_27_or2_0 A $enable
[[find_inst spare_19_27_or2_0] findITerm Y] connect $gated
move_pin $gate ENA $gated
puts "trial: $gate/ENA now from spare_19_27_or2_0 (A [$enable getName], B spare_19_27_low)"

# fix 2: the flag, D = rst_local_n & (load ? value : flag), with flag = ~QN
set cluster spare_22_26
set selected [odb::dbNet_create $block trial_flag_selected]
set next [odb::dbNet_create $block trial_flag_next]
move_pin ${cluster}_aoi22_0 A1 $load
move_pin ${cluster}_aoi22_0 A2 $value_n
move_pin ${cluster}_aoi22_0 B1 $load_n
move_pin ${cluster}_aoi22_0 B2 [pin_net ${cluster}_flop_0 QN]
[[find_inst ${cluster}_aoi22_0] findITerm Y] connect $selected
move_pin ${cluster}_and2_0 A $selected
move_pin ${cluster}_and2_0 B $reset
[[find_inst ${cluster}_and2_0] findITerm Y] connect $next
move_pin ${cluster}_flop_0 D $next
puts "trial: ${cluster}_flop_0 holds the flag (load [$load getName], inverse value [$value_n getName], reset [$reset getName])"
set used [list spare_19_27_or2_0 ${cluster}_aoi22_0 ${cluster}_and2_0 ${cluster}_flop_0]
set listing [open $build/trial_used.txt w]
puts $listing [join $used \n]
close $listing

# every net whose pins changed is routed again
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[info exists pins_before($name)] && $pins_before($name) eq [net_pins $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $name
}
puts "trial: [llength $rerouted] nets routed again: [lsort $rerouted]"
global_route -end_incremental
detailed_route -output_drc $build/trial_drc.rpt -droute_time_limit 1800
for {set round 0} {[set left [mend_route]] && $round < 2} {incr round} {
  detailed_route -output_drc $build/trial_drc.rpt -droute_time_limit 1800
}
puts "trial: $left router violations left"
detailed_route -check_only -output_drc $build/trial_drc.rpt
check_wiring
check_placement

# no cell added, removed, moved or resized
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] [$inst getPlacementStatus]]
  if {![dict exists $cells_before $name]} {
    lappend changed "$name added"
  } elseif {[dict get $cells_before $name] ne $now} {
    lappend changed "$name changed"
  }
}
if {[llength $changed] || [dict size $cells_before] != [llength [$block getInsts]]} {
  error "trial: cells changed: [llength $changed] ([lrange $changed 0 4]), [dict size $cells_before] before, [llength [$block getInsts]] after"
}
puts "trial: no cell added, removed, moved or resized ([dict size $cells_before] cells)"

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
puts [format "trial: after, %s/ENA setup %.1f ps, hold %.1f ps" $gate [slack_of $gate/ENA max] [slack_of $gate/ENA min]]
foreach pin {D SI} {
  puts [format "trial: after, %s_flop_0/%s setup %.1f ps, hold %.1f ps" $cluster $pin \
    [slack_of ${cluster}_flop_0/$pin max] [slack_of ${cluster}_flop_0/$pin min]]
}
puts [format "trial: after, %s/D setup %.1f ps, hold %.1f ps" $out_last [slack_of $out_last/D max] [slack_of $out_last/D min]]
