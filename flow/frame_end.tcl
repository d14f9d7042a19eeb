# The frame-end flag on out_data[43], made in metal alone on release 1.3's final database. The flag
# is out_last_q, taken from its QN through a spare INVx3 of the output-link cluster nearest the flop,
# and the port's driver takes its input from that inverter instead of the tie. The port keeps its
# own net and pin. No cell is added, removed, moved or resized, and a cell counts as present only
# while one of its signal pins is on a net, as the sign-off's frozen check counts it. The routing
# stage sources this script again after starting incremental global routing, so the edit must stay
# deterministic.

set block [ord::get_db_block]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "frame_end: no instance $name"
  }
  return $inst
}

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

# place, orientation, master, status and whether a signal pin is connected, for every cell
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set connected 0
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getSigType] eq "SIGNAL" && [$term getNet] ne "NULL"} {
        set connected 1
        break
      }
    }
    dict set states [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] \
      [$inst getPlacementStatus] $connected]
  }
  return $states
}

proc compare_cells {before when} {
  set after [cell_states]
  set changed {}
  dict for {name state} $after {
    if {![dict exists $before $name]} {
      lappend changed "$name added"
    } elseif {[dict get $before $name] ne $state} {
      lappend changed "$name: [dict get $before $name] -> $state"
    }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      lappend changed "$name removed"
    }
  }
  if {[llength $changed]} {
    error "frame_end: [llength $changed] cells changed $when: [lrange $changed 0 4]"
  }
  puts "frame_end: no cell added, removed, moved, resized or left unconnected $when ([dict size $after] cells)"
}

set cells_before [cell_states]
foreach net [$block getNets] {
  set pins_before([$net getName]) [net_pins $net]
}

# the flag register, whose only output is QN, so one inversion gives the flag
set flop [find_inst {u_output_link.out_last_q$_DFFE_PP_}]
if {[[$flop getMaster] findMTerm Q] ne "NULL" || [[$flop getMaster] findMTerm QN] eq "NULL"} {
  error "frame_end: [$flop getName] is a [[$flop getMaster] getName], not a flop with QN alone"
}
set flag_n [[$flop findITerm QN] getNet]
set flop_x [expr {[lindex [$flop getLocation] 0] / 1000.0}]
set flop_y [expr {[lindex [$flop getLocation] 1] / 1000.0}]

# the free INVx3 of the output-link cluster nearest the flop, from the spare list
set inverter ""
set spares [open $::env(SPARES)]
while {[gets $spares line] >= 0} {
  if {[string match "#*" $line] || [lindex $line 0] eq "cluster"} continue
  lassign $line cluster region - - cell master x y - - state
  if {$region ne "u_output_link" || ![string match INVx3_* $master] || $state ne "free"} continue
  set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
  if {$inverter eq "" || $distance < $nearest} {
    set inverter $cell
    set nearest $distance
  }
}
close $spares
if {$inverter eq ""} {
  error "frame_end: no free INVx3 in an output-link cluster"
}
puts [format "frame_end: %s, %.1f um from %s" $inverter $nearest [$flop getName]]

# The port's driver is a buffer beside the pin in release 1.3, and its input moves from the tie. The
# tie keeps its output on its net, so it stays a connected cell even with no load left.
set port_net [$block findNet {out_data[43]}]
set driver ""
foreach term [$port_net getITerms] {
  if {[$term isOutputSignal]} {
    set driver [$term getInst]
  }
}
if {$driver eq "" || [llength [$port_net getITerms]] != 1 || ![string match BUF* [[$driver getMaster] getName]]} {
  error "frame_end: out_data\[43\] is not driven by a port buffer alone: [net_pins $port_net]"
}
set tie_net [[$driver findITerm A] getNet]
set flag [odb::dbNet_create $block frame_end_flag]
set spare [find_inst $inverter]
[$spare findITerm A] disconnect
[$spare findITerm A] connect $flag_n
[$spare findITerm Y] connect $flag
[$driver findITerm A] disconnect
[$driver findITerm A] connect $flag
puts "frame_end: [$driver getName]/A moves from [$tie_net getName] (now [net_pins $tie_net]) to frame_end_flag"

set listing [open $build/frame_end_used.txt w]
puts $listing $inverter
close $listing

# the nets whose pins changed, which the routing stage routes again
set changed_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || ([info exists pins_before($name)] && $pins_before($name) eq [net_pins $net])} continue
  lappend changed_nets $name
}
set changed_nets [lsort $changed_nets]
puts "frame_end: [llength $changed_nets] nets changed: $changed_nets"
compare_cells $cells_before "by the edit"
