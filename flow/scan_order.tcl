set block [ord::get_db_block]
set chains 16

# The chains were stitched by location before the tree was built, so a link can join flops behind
# different clock gates, whose common clock path ends near the root. Such a link misses hold by the
# derate on the rest of both paths. All flops are ordered again here, clock gate by clock gate from
# the latest to the earliest, leaf by leaf within a gate, and from the earliest flop of a leaf to its
# latest, so that a link that leaves a leaf runs from a later clock to an earlier one. The chains then
# take that order in turn, each as many flops as it had.

# mean of early and late rising arrival at the fast corner
proc flop_arrival {inst} {
  with_output_to_variable text {report_arrival -scene ff -digits 3 [get_pins [$inst getName]/CLK]}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "scan_order: no clock arrival at [$inst getName]"
  }
  expr {($early + $late) / 2}
}

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

# first clock gate above a flop, or the root
proc flop_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {[set driver [net_driver $net]] ne ""} {
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return root
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc span {first second} {
  expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

# the next scan input on a link net, a flop's or the chain end gate's, also behind the buffers that
# placement repair put on long links
proc next_on_link {net chain} {
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      set pin [[$term getMTerm] getName]
      if {$pin eq "SI" && [string match SDFH* $master]} {
        return $inst
      }
      if {$pin eq "A" && [$inst getName] eq "scan_out_gate_$chain"} {
        return end
      }
      if {[string match BUFx* $master]} {
        lappend ::link_buffers $inst
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  error "scan_order: chain $chain breaks at net [$net getName]"
}

set link_buffers {}

# present chains, from each input buffer to its end gate
set flops {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [$block findNet scan_in_buffered_$chain]
  set chain_length($chain) 0
  while {[set inst [next_on_link $net $chain]] ne "end"} {
    lappend flops $inst
    incr chain_length($chain)
    set net [[$inst findITerm QN] getNet]
  }
}

# flops by clock gate and leaf
set gates [dict create]
foreach inst $flops {
  set clock_at($inst) [flop_arrival $inst]
  set gate [flop_gate $inst]
  dict lappend gates $gate $inst
  dict lappend leaves($gate) [[net_driver [[$inst findITerm CLK] getNet]] getName] $inst
}
set gate_order {}
dict for {gate members} $gates {
  set sum 0.0
  foreach inst $members {
    set sum [expr {$sum + $clock_at($inst)}]
  }
  lappend gate_order [list $gate [expr {$sum / [llength $members]}]]
}
set gate_order [lsort -real -decreasing -index 1 $gate_order]

# One order for all flops, which the chains then take in turn. Within a gate, the next leaf is the
# nearest one whose earliest flop is clocked no later than the flop that the order leaves, and the
# earliest leaf if none is.
set order {}
set here [centre [$block findInst scan_in_buffer_0]]
set exit_arrival 1e9
set crossings 0
set rising 0
set worst_rise 0.0
foreach entry $gate_order {
  set gate [lindex $entry 0]
  set groups {}
  dict for {leaf members} $leaves($gate) {
    lappend groups [lsort -command [list apply {{a b} {
      upvar #0 clock_at clock_at
      expr {$clock_at($a) < $clock_at($b) ? -1 : $clock_at($a) > $clock_at($b)}
    }}] $members]
  }
  while {[llength $groups]} {
    set best -1
    set best_span 0
    set earliest -1
    for {set index 0} {$index < [llength $groups]} {incr index} {
      set first [lindex $groups $index 0]
      if {$earliest < 0 || $clock_at($first) < $clock_at([lindex $groups $earliest 0])} {
        set earliest $index
      }
      if {$clock_at($first) > $exit_arrival} continue
      set distance [span $here [centre $first]]
      if {$best < 0 || $distance < $best_span} {
        set best $index
        set best_span $distance
      }
    }
    if {$best < 0} {
      set best $earliest
    }
    set group [lindex $groups $best]
    set groups [lreplace $groups $best $best]

    # the earliest flop first and the latest last, the rest by nearest neighbour
    set first [lindex $group 0]
    set last [lindex $group end]
    if {[llength $order]} {
      incr crossings
      if {$clock_at($first) > $exit_arrival} {
        incr rising
        set worst_rise [expr {max($worst_rise, $clock_at($first) - $exit_arrival)}]
      }
    }
    lappend order $first
    set rest [lrange $group 1 end-1]
    set point [centre $first]
    while {[llength $rest]} {
      set nearest 0
      for {set index 1} {$index < [llength $rest]} {incr index} {
        if {[span $point [centre [lindex $rest $index]]] < [span $point [centre [lindex $rest $nearest]]]} {
          set nearest $index
        }
      }
      set point [centre [lindex $rest $nearest]]
      lappend order [lindex $rest $nearest]
      set rest [lreplace $rest $nearest $nearest]
    }
    if {[llength $group] > 1} {
      lappend order $last
    }
    set here [centre $last]
    set exit_arrival $clock_at($last)
  }
}
if {[llength $order] != [llength $flops]} {
  error "scan_order: [llength $flops] flops, ordered [llength $order]"
}

# each chain takes as many flops as it had, in turn
set table [open $build/scan_chains.txt w]
puts $table "chain position instance inversions"
set next 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set link [$block findNet scan_in_buffered_$chain]
  for {set position 0} {$position < $chain_length($chain)} {incr position} {
    set inst [lindex $order $next]
    incr next
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $link
    set link [[$inst findITerm QN] getNet]
    puts $table "$chain $position [string map {\\ {}} [$inst getName]] [expr {$position + 1}]"
  }
  set end_input [[$block findInst scan_out_gate_$chain] findITerm A]
  $end_input disconnect
  $end_input connect $link
}
close $table

# buffers that drove only a link of the old order
set removed 0
set link_buffers [lsort -unique $link_buffers]
set pass_removed 1
while {$pass_removed} {
  set pass_removed 0
  set kept {}
  foreach inst $link_buffers {
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr pass_removed
    } else {
      lappend kept $inst
    }
  }
  set link_buffers $kept
  incr removed $pass_removed
}
puts "scan: $removed link buffers of the old order removed"
puts [format "scan: chains ordered by clock, %d links between leaves, %d of them to a later clock, by at most %.1f ps" \
  $crossings $rising $worst_rise]
