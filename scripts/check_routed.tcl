# holds the routed layout to the CI rules: legal placement and macros, every
# supply pin on a supply net, every signal net routed, no router DRC marker and
# no negative slack at SS or FF, unless signoff/pending lists the item
source flow/setup.tcl

set block [ord::get_db_block]
set faults 0
set pending {}
if {[file exists signoff/pending]} {
  set handle [open signoff/pending]
  foreach line [split [read $handle] \n] {
    lappend pending [lindex $line 0]
  }
  close $handle
}

proc item {key ok text} {
  global faults pending
  if {$ok} {
    puts "pass  $key  $text"
  } elseif {$key in $pending} {
    puts "open  $key  $text (listed in signoff/pending)"
  } else {
    puts "FAIL  $key  $text"
    incr faults
  }
}

# placement and macros
set illegal [catch {check_placement} message]
item routed_placement [expr {!$illegal}] [expr {$illegal ? $message : "check_placement clean"}]
set die [$block getDieArea]
set outside 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] || [$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    incr outside
  }
}
item routed_macros [expr {$outside == 0}] "$outside macros outside the die or not fixed"

# supplies and routing
set unpowered 0
set unrouted 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr unpowered
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
item routed_supplies [expr {$unpowered == 0}] "$unpowered supply pins on no net"
item routed_nets [expr {$unrouted == 0}] "$unrouted signal nets without wires"

# router markers of the last detailed route
set report $::env(DRC_REPORT)
if {![file exists $report]} {
  item routed_drc 0 "no router DRC report at $report"
} else {
  set handle [open $report]
  set markers [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
  item routed_drc [expr {$markers == 0}] "$markers router DRC markers"
}

# slack on extracted parasitics
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
foreach corner $corners {
  set scene [expr {[llength $corners] > 1 ? [list -scenes $corner] : {}}]
  foreach side {max min} name {setup hold} {
    with_output_to_variable text {report_checks {*}$scene -path_delay $side -group_path_count 1 -format end -digits 1}
    if {![regexp {(-?[0-9.]+) \((?:VIOLATED|MET)\)} $text -> slack]} {
      item routed_slack 0 "no $name slack read at $corner"
      continue
    }
    item routed_slack [expr {$slack >= 0}] "$name at $corner: $slack ps"
  }
}

puts "routed checks: $faults failed"
if {$faults} {
  exit 1
}
