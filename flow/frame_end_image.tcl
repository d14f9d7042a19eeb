set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_def $::env(DEF)

# the nets that the change routed again, highlighted, and the box around their new metal
set block [ord::get_db_block]
set handle [open $::env(NETS)]
set names [split [string trim [read $handle]] \n]
close $handle
foreach name $names {
  if {[$block findNet $name] eq "NULL"} {
    error "frame_end_image: $name is not in the layout"
  }
  gui::highlight_net $name [expr {$name in {frame_end_flag u_output_link._0531_} ? 0 : 1}]
}
set box {1e12 1e12 0 0}
set handle [open $::env(BOXES)]
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line]} continue
  lassign $line - - x0 y0 x1 y1
  set box [list [expr {min([lindex $box 0], $x0)}] [expr {min([lindex $box 1], $y0)}] \
    [expr {max([lindex $box 2], $x1)}] [expr {max([lindex $box 3], $y1)}]]
}
close $handle
set margin 4.0
set area [list [expr {[lindex $box 0] - $margin}] [expr {[lindex $box 1] - $margin}] \
  [expr {[lindex $box 2] + $margin}] [expr {[lindex $box 3] + $margin}]]
puts "frame_end_image: [llength $names] nets within [format {%.1f %.1f %.1f %.1f} {*}$area] um"
# cells only, with the highlighted nets drawn over them
set hidden {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} continue
  lappend hidden -display_option [list Layers/[$layer getName] false]
}
save_image -width 2400 -area $area {*}$hidden $::env(IMAGE)
