set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_def $::env(DEF)

# cells that the ECO added, highlighted, and the box around them
set block [ord::get_db_block]
set handle [open $::env(ADDED)]
set names [split [string trim [read $handle]] \n]
close $handle
set box {1e12 1e12 0 0}
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "range_image: $name is not in the layout"
  }
  gui::highlight_inst $name 0
  set bbox [$inst getBBox]
  set box [list [expr {min([lindex $box 0], [$bbox xMin])}] [expr {min([lindex $box 1], [$bbox yMin])}] \
    [expr {max([lindex $box 2], [$bbox xMax])}] [expr {max([lindex $box 3], [$bbox yMax])}]]
}
set units [$block getDbUnitsPerMicron]
set margin 5.0
set area [list [expr {[lindex $box 0] / $units - $margin}] [expr {[lindex $box 1] / $units - $margin}] \
  [expr {[lindex $box 2] / $units + $margin}] [expr {[lindex $box 3] / $units + $margin}]]
puts "range_image: [llength $names] added cells within [format {%.1f %.1f %.1f %.1f} {*}$area] um"

# cells only, without wires, so that the highlighted ones stand out
set hidden {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} continue
  lappend hidden -display_option [list Layers/[$layer getName] false]
}
save_image -width 1600 -area $area {*}$hidden $::env(IMAGE)
