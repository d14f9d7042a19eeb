set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)

set_thread_count $::env(THREADS)
source $::env(PNR_HOOKS)

# design, from the netlist or from the stage before
if {[string match *.odb $::env(STAGE_INPUT)]} {
  read_db $::env(STAGE_INPUT)
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $platform/lef/fakeram7_256x256.lef
}

# corners, the slow one first for setup and the fast one for hold from the clock tree on
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "ss"}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach flavour {L SL} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty {*}$scene [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_[string toupper $corner]_nldm_*.lib*]] 0]
    }
  }
  read_liberty {*}$scene $platform/lib/NLDM/fakeram7_256x256.lib
}

if {![string match *.odb $::env(STAGE_INPUT)]} {
  read_verilog $::env(STAGE_INPUT)
  link_design $::env(TOP)
}

# the platform bars its fractional sizes, and DFFHQx4 has no scan twin
set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7*}

# port budgets follow the tree once it is built
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
read_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]
source $platform/setRC.tcl

# Hold is repaired to this margin above the SDC's own uncertainty. On release 1.0, detailed routing
# moved ends that global routing left under 20 ps by up to 8 ps at FF (0.1 percentile), and the ECO
# stage repairs those on extracted wires. There the margin covers up to 4.4 ps between the flow's
# extraction and sign-off's and the 4 to 6 ps by which the top level's flat timing reads hold worse.
set hold_margin 10

# SRAM clocks are set early by what their write inputs lack for this hold margin. It is larger than
# the flow's, because the routing shift at SRAM inputs reached 21 ps at FF on release 1.0.
set sram_margin 30

# worst slack of an SRAM's signal inputs or outputs
proc worst_slack {sram direction property} {
  set slacks {}
  foreach term [$sram getITerms] {
    if {[$term getNet] eq "NULL" || [[$term getMTerm] getName] eq "clk" || [[$term getMTerm] getSigType] ne "SIGNAL"} continue
    if {[$term isInputSignal] != ($direction eq "input")} continue
    lappend slacks [get_property [get_pins [$sram getName]/[[$term getMTerm] getName]] $property]
  }
  tcl::mathfunc::min {*}$slacks
}

# The chain inputs are held at 0 in functional mode, so the paths from them into the first flops
# of the chains get their hold repair with that case lifted. Their setup budget is shift mode's,
# which this session does not load, so setup misses are allowed on them.
proc repair_scan_input_hold {args} {
  set inputs [get_ports {scan_in[*]}]
  unset_case_analysis $inputs
  {*}$args -allow_setup_violations
  set_case_analysis 0 $inputs
}
