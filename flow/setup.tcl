set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)

set_thread_count $::env(THREADS)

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

# Hold is repaired to this margin above the SDC's own uncertainty, for the early wires that routing
# and extraction change, and for the top level's flat timing, which reads hold inside a block worse.
set hold_margin 10

# The chain inputs are held at 0 in functional mode, so the paths from them into the first flops
# of the chains get their hold repair with that case lifted. Their setup budget is shift mode's,
# which this session does not load, so setup misses are allowed on them.
proc repair_scan_input_hold {args} {
  set inputs [get_ports {scan_in[*]}]
  unset_case_analysis $inputs
  repair_timing -hold -allow_setup_violations {*}$args
  set_case_analysis 0 $inputs
}
