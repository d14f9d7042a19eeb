# Signals and clock route on M2 to M7, and M8 and M9 belong to the top-level grid. M1 is left to
# the cells' pins, because a router wire that joins two V1 cuts over a pin breaks the V0 width rule.
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25

global_route -congestion_report_file $build/congestion.rpt

# repair on global-route parasitics, routes updated where cells changed
estimate_parasitics -global_routing
global_route -start_incremental

# The SRAM feeds were chosen on placement estimates. A delay cell beside an SRAM's clock gate comes
# out while the SRAM's write inputs have less hold than the SRAM margin on global-route wires. The last
# one stays, because it restores the slew after the feed's long wire.
set block [ord::get_db_block]
set srams [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach sram $srams {
  set gate [$block findInst [string map {.u_ram .u_gate.u_icg} [$sram getName]]]
  set hold [worst_slack $sram input slack_min]
  set removed 0
  while {[worst_slack $sram input slack_min] < $sram_margin} {
    set delay [[[[$gate findITerm CLK] getNet] getFirstOutput] getInst]
    set before [[[[$delay findITerm A] getNet] getFirstOutput] getInst]
    if {[[$delay getMaster] getName] ne "BUFx2_ASAP7_75t_L" || [[$before getMaster] getName] ne "BUFx2_ASAP7_75t_L"} break
    remove_buffers [get_cells [$delay getName]]
    estimate_parasitics -global_routing
    incr removed
  }
  puts [format "clock: %s hold %.1f, %d delay cells removed, hold %.1f" [$sram getName] $hold $removed [worst_slack $sram input slack_min]]
}
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin

# Flops that the repairs on placement estimates sized up go back to x1 where their input and output
# still keep 40 ps of setup on global-route wires, because a larger flop draws more clock power in every
# cycle.
set db [ord::get_db]
set resized 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^SDFHx[234]_ASAP7_75t_(L|SL)$} [$master getName] -> flavour]} continue
  set name [$inst getName]
  if {[get_property [get_pins $name/QN] slack_max] < 40 || [get_property [get_pins $name/D] slack_max] < 40} continue
  $inst swapMaster [$db findMaster SDFHx1_ASAP7_75t_$flavour]
  if {[get_property [get_pins $name/QN] slack_max] < 40 || [get_property [get_pins $name/D] slack_max] < 40} {
    $inst swapMaster $master
  } else {
    incr resized
  }
}
puts "flops: $resized sized back to x1"
estimate_parasitics -global_routing
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# ASAP7's technology LEF has no antenna rules, so the check is kept only to show that it counts nothing
check_antennas -report_file $build/antenna.rpt
