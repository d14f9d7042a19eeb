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

# slow corner
foreach flavour {L SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_*.lib*]] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib

if {![string match *.odb $::env(STAGE_INPUT)]} {
  read_verilog $::env(STAGE_INPUT)
  link_design $::env(TOP)
}

# the platform bars its fractional sizes, and DFFHQx4 has no scan twin
set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7*}

read_sdc constraints/func.sdc
source $platform/setRC.tcl
