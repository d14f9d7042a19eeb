source flow/setup.tcl
if {$::env(PARASITICS) eq "extracted"} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -$::env(PARASITICS)
}

set block [ord::get_db_block]
set faults 0
set port_skew_limit 30.0
set slew_limit 60.0

# limits are judged on the final layout, and only reported on earlier ones
set judge [expr {[info exists ::env(CLOCK_LIMITS)] && $::env(CLOCK_LIMITS)}]

# register clock pins of the tree and their arrivals by corner, midway between early and late
proc rise_arrival {pin corner} {
  set scene [expr {[llength $::corners] > 1 ? [list -scene $corner] : {}}]
  with_output_to_variable text {report_arrival {*}$scene -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock report: no clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

set registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [$pin instance]
  if {[get_property $cell is_macro]} continue
  lappend registers $pin
}
if {![llength $registers]} {
  error "clock report: no register clock pins"
}
if {![get_property [get_clocks clk] is_propagated]} {
  error "clock report: clk is ideal, there is no tree to report"
}

# registers on port paths, from the inputs forward and from the outputs back
set port_registers {}
foreach port [get_ports {in_* out_* rst_n}] {
  if {[get_property $port direction] eq "input"} {
    set ends [get_fanout -from $port -endpoints_only]
  } else {
    set ends [get_fanin -to $port -startpoints_only]
  }
  foreach end $ends {
    if {[string first / [get_full_name $end]] < 0} continue
    set inst [$end instance]
    if {[get_property $inst is_macro]} continue
    set clock_pin [get_pins -of_objects $inst -filter "is_clock"]
    if {[llength $clock_pin]} {
      dict set port_registers [get_full_name $clock_pin] $clock_pin
    }
  }
}

# insertion delay, skew at the port registers, against the mean arrival, and skew of all registers
foreach corner $corners {
  set arrivals {}
  foreach pin $registers {
    lappend arrivals [rise_arrival $pin $corner]
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set lowest [tcl::mathfunc::min {*}$arrivals]
  set highest [tcl::mathfunc::max {*}$arrivals]
  set worst 0.0
  set worst_pin ""
  dict for {name pin} $port_registers {
    set gap [expr {abs([rise_arrival $pin $corner] - $mean)}]
    if {$gap > $worst} {
      set worst $gap
      set worst_pin $name
    }
  }
  puts [format "clock: %s insertion mean %.1f min %.1f max %.1f ps, register spread %.1f ps, %d registers" \
    $corner $mean $lowest $highest [expr {$highest - $lowest}] [llength $arrivals]]
  puts [format "clock: %s port registers %d, worst %.1f ps from the mean at %s (limit %.0f)" \
    $corner [dict size $port_registers] $worst $worst_pin $port_skew_limit]
  if {$worst > $port_skew_limit} {
    incr faults
  }
  set scene [expr {[llength $corners] > 1 ? [list -scenes $corner] : {}}]
  with_output_to_variable text {report_clock_skew {*}$scene -digits 1}
  if {[regexp {([-0-9.]+) setup skew} $text -> skew]} {
    puts "clock: $corner setup skew by report_clock_skew $skew ps"
  }
}

# Clock slew at register and SRAM clock pins, judged when the typical corner is loaded alone. Clock gate
# inputs are reported apart, because the limit is set for the sinks of the tree.
foreach kind {sink gate} {
  set slew_worst($kind) 0.0
  set slew_pin($kind) ""
}
foreach pin [get_pins -hierarchical * -filter "is_clock"] {
  if {[get_property $pin direction] ne "input"} continue
  set kind [expr {[string match ICG* [get_property [get_lib_cells -of_objects [$pin instance]] name]] ? "gate" : "sink"}]
  set slew [get_property $pin slew_max]
  if {$slew > $slew_worst($kind)} {
    set slew_worst($kind) $slew
    set slew_pin($kind) [get_full_name $pin]
  }
}
foreach kind {sink gate} {
  puts [format "clock: slew at %s clock pins, worst %.1f ps at %s (corners %s, limit %.0f at tt)" \
    $kind $slew_worst($kind) $slew_pin($kind) $corners $slew_limit]
}
if {$corners eq "tt" && $slew_worst(sink) > $slew_limit} {
  incr faults
}

# tree cells and utilization
set buffers 0
set hold_cells 0
foreach inst [$block getInsts] {
  if {[regexp {^(clkbuf_|sram_clock|config_clock)} [$inst getName]]} {
    incr buffers
  } elseif {[string match hold* [$inst getName]]} {
    incr hold_cells
  }
}
puts "clock: $buffers tree buffers, $hold_cells hold buffers"
report_design_area

if {$faults && $judge} {
  error "clock report: $faults limits broken"
} elseif {$faults} {
  puts "clock: $faults limits broken, judged on the final layout"
}
