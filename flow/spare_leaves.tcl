source flow/setup.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

set block [ord::get_db_block]
set corner [lindex $corners 0]
set output [open $::env(LEAVES_OUTPUT) w]
puts $output "# clock leaves of $::env(STAGE_INPUT) at [string toupper $corner], written by flow/spare_leaves.tcl"

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

# first clock gate above a net, or the root
proc clock_gate_of {net} {
  while {[set driver [net_driver $net]] ne ""} {
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      error "spare_leaves: clock net [$net getName] is driven by $master"
    }
    set net [$input getNet]
  }
  return root
}

proc rise_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "spare_leaves: no clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

proc slack_of {pin property} {
  set value [get_property $pin $property]
  expr {[string is double -strict $value] ? $value : 1e9}
}

# registers on port paths, as the clock report finds them
set port_registers [dict create]
foreach port [get_ports {in_* out_* rst_n}] {
  if {[get_property $port direction] eq "input"} {
    set ends [get_fanout -from $port -endpoints_only]
  } else {
    set ends [get_fanin -to $port -startpoints_only]
  }
  foreach end $ends {
    if {[string first / [get_full_name $end]] < 0} continue
    dict set port_registers [get_name [$end instance]] 1
  }
}

# leaves: clock nets that reach register clock pins
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
  set flops {}
  set macros 0
  foreach term [$net getITerms] {
    if {![$term isInputSignal] || [[$term getMTerm] getName] ni {CLK clk}} continue
    set inst [$term getInst]
    if {[[$inst getMaster] isBlock]} {
      incr macros
    } elseif {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  if {![llength $flops] && !$macros} continue
  set driver [net_driver $net]
  set name [$net getName]
  set gate [clock_gate_of $net]
  if {$corner eq "tt"} {
    set slew 0.0
    foreach inst $flops {
      set slew [expr {max($slew, [get_property [get_pins [$inst getName]/CLK] slew_max])}]
    }
    puts $output [format "leaf %s slew %.2f" $name $slew]
    continue
  }
  set hold 1e9
  set port 0
  set sum 0.0
  foreach inst $flops {
    set flop [$inst getName]
    foreach pin {D SI} {
      set hold [expr {min($hold, [slack_of [get_pins $flop/$pin] slack_min])}]
    }
    if {[dict exists $port_registers $flop]} {
      set port 1
    }
    set arrival [rise_arrival [get_pins $flop/CLK]]
    set sum [expr {$sum + $arrival}]
    puts $output [format "flop %s %.3f %s" [string map {\\ {}} $flop] $arrival $name]
  }
  set box [$driver getBBox]
  puts $output [format "leaf %s driver %s %.3f %.3f gate %s flops %d macros %d port %d arrival %.3f hold %.2f" \
    $name [string map {\\ {}} [$driver getName]] \
    [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
    [string map {\\ {}} $gate] [llength $flops] $macros $port \
    [expr {[llength $flops] ? $sum / [llength $flops] : 0}] [expr {min($hold, 999)}]]
}
close $output
puts "spare_leaves: written $::env(LEAVES_OUTPUT)"
