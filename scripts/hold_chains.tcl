source flow/setup.tcl

if {[llength $corners] != 1} {
  error "hold chains are timed at one corner, not $corners"
}
read_spef $::env(SPEF)
set block [ord::get_db_block]

# A chain is the run of hold buffers from a pin that is not a hold buffer's input back to the
# first hold buffer whose input net has another driver. Buffers that fan out to several ends
# belong to the chain of each end, and are counted once in the buffer totals.
proc is_hold {inst} {
  string match hold* [$inst getName]
}

proc signal_term {inst output} {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] ne "SIGNAL"} continue
    if {$output ? [$term isOutputSignal] : [$term isInputSignal]} {
      return $term
    }
  }
  return ""
}

proc driver_inst {net} {
  if {$net eq "NULL"} {
    return ""
  }
  set driver [$net getFirstOutput]
  expr {$driver eq "NULL" ? "" : [$driver getInst]}
}

# hold buffers and their upstream neighbours
set buffers {}
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  lappend buffers $inst
  set driver [driver_inst [[signal_term $inst 0] getNet]]
  set upstream([$inst getName]) [expr {$driver ne "" && [is_hold $driver] ? [$driver getName] : ""}]
}
if {![llength $buffers]} {
  error "no hold buffers in [$block getName]"
}

# chain ends: every load of a hold buffer that is not another hold buffer
set ends {}
foreach inst $buffers {
  set net [[signal_term $inst 1] getNet]
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && ![is_hold [$load getInst]]} {
      lappend ends [list "[[$load getInst] getName]/[[$load getMTerm] getName]" [$inst getName]]
    }
  }
  foreach port [$net getBTerms] {
    lappend ends [list [$port getName] [$inst getName]]
  }
}

proc chain_of {last} {
  set chain {}
  for {set name $last} {$name ne ""} {set name $::upstream($name)} {
    lappend chain $name
  }
  return $chain
}

proc end_class {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    return port
  }
  set cell [get_property [get_property $pin instance] ref_name]
  set port [get_property $pin lib_pin_name]
  if {$cell eq "fakeram7_256x256"} {
    return sram
  }
  if {[regexp {^(SDF|DFF|DHL|DLL)} $cell]} {
    if {$port eq "SI"} {
      return si
    }
    if {$port eq "D"} {
      return d
    }
  }
  return other
}

proc clock_term {inst} {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getName] in {CLK clk}} {
      return $term
    }
  }
  return ""
}

# first clock gate upstream of a clock net, or none at the clock port
proc gate_of {net} {
  set name [$net getName]
  if {[info exists ::gate_cache($name)]} {
    return $::gate_cache($name)
  }
  set driver [driver_inst $net]
  if {$driver eq ""} {
    set gate none
  } elseif {[string match ICG* [[$driver getMaster] getName]]} {
    set gate [$driver getName]
  } else {
    set gate [gate_of [[signal_term $driver 0] getNet]]
  }
  set ::gate_cache($name) $gate
  return $gate
}

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e6 ? $value : ""}
}

proc format_time {value} {
  expr {$value eq "" ? "-" : [format %.1f $value]}
}

# The slack without a chain comes from a scratch edit of the database: the chain's buffers are
# removed, the end is timed again, and the journal puts the buffers and their wires back. The
# driver's net then reaches the end without extracted parasitics, so the timer estimates it.
suppress_message RSZ 26
suppress_message GRT 1347
set output [open $::env(HOLD_CHAINS_OUTPUT) w]
puts $output "# scripts/hold_chains.tcl on $::env(STAGE_INPUT) with $::env(SPEF), corner $corners, [expr {[info exists ::env(SDC)] ? $::env(SDC) : {constraints/func.sdc}}]"
puts $output "# end class buffers launch capture launch_early capture_late difference crpr same_leaf same_gate slack slack_without chain_delay"
foreach end [lsort -index 0 $ends] {
  lassign $end pin_name last
  set class [end_class $pin_name]
  set chain [chain_of $last]
  set pin [expr {$class eq "port" ? [get_ports $pin_name] : [get_pins $pin_name]}]
  set through [expr {$class in {si d sram} ? "-to" : "-through"}]
  set path [lindex [find_timing_paths -path_delay min $through $pin -group_path_count 1] 0]

  # launch and capture clocks, rising, early at launch and late at capture
  set launch -
  set capture -
  set launch_early ""
  set capture_late ""
  set same_leaf -
  set same_gate -
  set slack ""
  set pessimism ""
  if {$path ne ""} {
    set slack [finite [get_property $path slack]]
    set pessimism [finite [expr {[$path crpr] * 1e12}]]
    set start [get_property $path startpoint]
    set stop [get_property $path endpoint]
    set launch_inst [expr {[get_property $start is_port] ? "" : [$block findInst [get_full_name [get_property $start instance]]]}]
    set capture_inst [expr {[get_property $stop is_port] ? "" : [$block findInst [get_full_name [get_property $stop instance]]]}]
    set launch [get_full_name [expr {$launch_inst eq "" ? $start : [get_property $start instance]}]]
    set capture [get_full_name [expr {$capture_inst eq "" ? $stop : [get_property $stop instance]}]]
    if {$launch_inst ne "" && $capture_inst ne ""} {
      set launch_clock [clock_term $launch_inst]
      set capture_clock [clock_term $capture_inst]
      set launch_early [finite [get_property [get_pins [$launch_inst getName]/[[$launch_clock getMTerm] getName]] arrival_min_rise]]
      set capture_late [finite [get_property [get_pins [$capture_inst getName]/[[$capture_clock getMTerm] getName]] arrival_max_rise]]
      set same_leaf [expr {[driver_inst [$launch_clock getNet]] eq [driver_inst [$capture_clock getNet]] ? "yes" : "no"}]
      set same_gate [expr {[gate_of [$launch_clock getNet]] eq [gate_of [$capture_clock getNet]] ? "yes" : "no"}]
    }
  }
  set difference [expr {$launch_early ne "" && $capture_late ne "" ? $capture_late - $launch_early : ""}]
  set skew [expr {$difference ne "" && $pessimism ne "" ? $difference + $pessimism : ""}]

  # own delay of the chain, from the first buffer's input to the end
  set first_input [get_pins [lindex $chain end]/[[[signal_term [$block findInst [lindex $chain end]] 0] getMTerm] getName]]
  set end_arrival [finite [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]]
  set first_arrival [finite [expr {min([get_property $first_input arrival_min_rise], [get_property $first_input arrival_min_fall])}]]
  set chain_delay [expr {$end_arrival ne "" && $first_arrival ne "" ? $end_arrival - $first_arrival : ""}]

  # slack with the chain removed
  set without ""
  if {$path ne ""} {
    odb::dbDatabase_beginEco $block
    remove_buffers $chain
    foreach name $chain {
      if {[$block findInst $name] ne "NULL"} {
        error "$name stays in the chain of $pin_name"
      }
    }
    set pin [expr {$class eq "port" ? [get_ports $pin_name] : [get_pins $pin_name]}]
    set without [finite [get_property $pin slack_min]]
    odb::dbDatabase_undoEco $block
  }

  puts $output [format "%s %s %d %s %s %s %s %s %s %s %s %s %s %s" [get_full_name $pin] $class [llength $chain] $launch $capture \
    [format_time $launch_early] [format_time $capture_late] [format_time $difference] [format_time $pessimism] $same_leaf $same_gate \
    [format_time $slack] [format_time $without] [format_time $chain_delay]]

  # tallies for the summary
  lappend class_ends($class) $pin_name
  foreach name $chain {
    lappend served($name) $class $without
  }
  if {$same_leaf eq "yes"} {
    incr leaf_ends($class)
  }
  if {$same_gate eq "yes"} {
    incr gate_ends($class)
  }
  lappend differences $difference
  lappend skews $skew
  lappend withouts $without
}
close $output

proc count_in {values low high} {
  set count 0
  foreach value $values {
    if {$value ne "" && $value >= $low && $value < $high} {
      incr count
    }
  }
  return $count
}

# buffers by class of the ends that they serve, and those that only make up the margin
set margin $hold_margin
set margin_only 0
set unneeded 0
set untimed 0
foreach name [array names served] {
  set classes [lsort -unique [lmap {class without} $served($name) { set class }]]
  set kind [expr {[llength $classes] == 1 ? [lindex $classes 0] : "mixed"}]
  incr class_buffers($kind)
  set slacks [lmap {class without} $served($name) { set without }]
  if {"" in $slacks} {
    incr untimed
  } elseif {[tcl::mathfunc::min {*}$slacks] >= $margin} {
    incr unneeded
  } elseif {[tcl::mathfunc::min {*}$slacks] >= 0} {
    incr margin_only
  }
}

set roots [llength [lsearch -all -exact [lmap inst $buffers { set upstream([$inst getName]) }] ""]]
set lasts [llength [lsort -unique [lmap end $ends { lindex $end 1 }]]]
puts "hold chains: [llength $ends] ends, [llength $buffers] buffers, [llength [array names served]] on a chain, $roots first and $lasts last buffers"
puts [format "%-6s %6s %8s %10s %10s" class ends buffers same_leaf same_gate]
foreach class {si d sram other port mixed} {
  set count [expr {[info exists class_ends($class)] ? [llength $class_ends($class)] : 0}]
  set buffer_count [expr {[info exists class_buffers($class)] ? $class_buffers($class) : 0}]
  set leaf_count [expr {[info exists leaf_ends($class)] ? $leaf_ends($class) : 0}]
  set gate_count [expr {[info exists gate_ends($class)] ? $gate_ends($class) : 0}]
  puts [format "%-6s %6d %8d %10d %10d" $class $count $buffer_count $leaf_count $gate_count]
}

puts "clock arrival difference, capture late minus launch early (ps)"
foreach {low high} {-1e9 0 0 10 10 20 20 30 30 40 40 60 60 1e9} {
  puts [format "  %6s to %6s: %5d" $low $high [count_in $differences $low $high]]
}
puts "  untimed: [llength [lsearch -all -exact $differences {}]]"

puts "the same, after the reconvergence credit of the check (ps)"
foreach {low high} {-1e9 0 0 5 5 10 10 20 20 30 30 1e9} {
  puts [format "  %6s to %6s: %5d" $low $high [count_in $skews $low $high]]
}

puts "hold slack without the chain (ps)"
foreach {low high} {-1e9 -20 -20 -10 -10 0 0 5 5 10 10 20 20 1e9} {
  puts [format "  %6s to %6s: %5d" $low $high [count_in $withouts $low $high]]
}
puts "  untimed: [llength [lsearch -all -exact $withouts {}]]"
puts "buffers whose ends all keep 0 to $margin ps without them: $margin_only"
puts "buffers whose ends all keep $margin ps or more without them: $unneeded"
puts "buffers with an untimed end: $untimed"
