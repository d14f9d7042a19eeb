set platform $::env(PLATFORM_DIR)
set out $::env(SYNTH_DIR)

set_thread_count $::env(THREADS)

# libraries, LVT first so that it sets the units and is the base flavour
foreach flavour {L SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_*.lib*]] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib

# DFFHQx4 has no scan twin, and the platform bars its fractional sizes
set_dont_use {DFFHQx4_ASAP7_75t_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# keep every register of the source, stored true, for the checks that pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# units stay apart by name, so cells can be counted by unit
set_keep_hierarchy -across $::env(SYNTH_UNITS)

read_rtl -top $::env(TOP) {*}$::env(RTL_FILES)
link_design $::env(TOP)
read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

# the clock gates are instantiated and must stay, open ones too
set_dont_touch [get_cells -hierarchical *u_icg]

synthesize -stages $out/stages
report_results
report_cell_usage
write_netlist -flat -paths $out/$::env(TOP).v
