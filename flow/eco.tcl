# routed timing at both corners, on extracted parasitics
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# Repair only the cells on failing paths, so that every other net keeps its wires, then route the nets
# that the changes touched.
set_routing_layers -signal M2-M7 -clock M2-M7
remove_fillers
global_route -start_incremental

# Sign-off asks for a buffer at every switching port. An input whose net meets logic directly
# (out_ready, which drives only load enables, or scan_en, which placement repair can leave on
# clock-gate and chain-end pins) gets one at its pin.
set block [ord::get_db_block]
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {[$term getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL" || [$term getName] eq "clk"} continue
  set buffered 1
  foreach load [$net getITerms] {
    if {![regexp {^(BUF|INV)x} [[[$load getInst] getMaster] getName]]} {
      set buffered 0
    }
  }
  if {!$buffered} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] -buffer_name port_buffer -net_name port_buffer
  }
}

# Slew limits of the slow corner are kept with 10% in hand, because the sign-off extraction read two
# nets of one layout 1% over the limit where the flow's own read them under it.
repair_design -slew_margin 10
repair_routed_setup
repair_routed_hold $hold_margin
repair_scan_input_hold repair_routed_hold $hold_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build/eco_drc.rpt -droute_time_limit 1800

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement
detailed_route -check_only -output_drc $build/eco_drc.rpt
check_wiring
