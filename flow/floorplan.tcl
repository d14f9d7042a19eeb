set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Outline frozen with the RTL. It is the one that 63% starting utilization of the frozen netlist
# gives with the core 1.3 times as wide as it is high, so it no longer follows the cell area.
initialize_floorplan -die_area {0 0 331.118 255.703} -core_area {2.160 2.160 328.958 253.543} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_llx [ord::dbu_to_microns [$core xMin]]
set core_lly [ord::dbu_to_microns [$core yMin]]
set core_urx [ord::dbu_to_microns [$core xMax]]
set core_ury [ord::dbu_to_microns [$core yMax]]

# SRAMs by role
set layers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[regexp {^u_luma_store\.u_sram_([01])\.} $name -> half]} {
    set sram(luma,$half) $name
  } elseif {[regexp {^gen_layer\\\[(\d+)\\\]\.u_layer\.u_feature_store\.u_sram_([ab][01])\.} $name -> layer slot]} {
    set sram($layer,$slot) $name
    set layers [expr {max($layers, $layer)}]
  } else {
    error "SRAM $name has no place in the floorplan"
  }
  set sram_width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set sram_height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}

# SRAM rows, luma store at the west end, then each layer's two facing pairs
set channel 16.0
set free [expr {$core_urx - $core_llx - (1 + 2 * $layers) * $sram_width - $layers * $channel}]
set gap [expr {$free / ($layers + 2)}]
# place_macro rounds up to the next M4 track, so start one pitch low to stay inside the core
set north_y [expr {$core_ury - $sram_height - 0.048}]
set south_y $core_lly

# read pins face the middle band, so the north row stands as R0 or MY and the south row as MX or R180
place_macro -macro_name $sram(luma,0) -location [list $core_llx $north_y] -orientation MY
place_macro -macro_name $sram(luma,1) -location [list $core_llx $south_y] -orientation R180

set x [expr {$core_llx + $sram_width + $gap}]
for {set layer 1} {$layer <= $layers} {incr layer} {
  set east [expr {$x + $sram_width + $channel}]
  place_macro -macro_name $sram($layer,a0) -location [list $x $north_y] -orientation MY
  place_macro -macro_name $sram($layer,b0) -location [list $east $north_y] -orientation R0
  place_macro -macro_name $sram($layer,a1) -location [list $x $south_y] -orientation R180
  place_macro -macro_name $sram($layer,b1) -location [list $east $south_y] -orientation MX
  set x [expr {$east + $sram_width + $gap}]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# keep-out for the thermal and process monitor
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set keepout_x [expr {0.65 * $die_width}]
set keepout_y [expr {0.5 * $die_height}]
set keepout [list [expr {$keepout_x - 10}] [expr {$keepout_y - 10}] [expr {$keepout_x + 10}] [expr {$keepout_y + 10}]]
create_blockage -region $keepout
set keepout_dbu [lmap value $keepout { ord::microns_to_dbu $value }]
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout_dbu
}

# rows stop at the keep-out, so that no tap or rail falls inside it
lassign $keepout_dbu keepout_llx keepout_lly keepout_urx keepout_ury
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_lly || [$box yMin] >= $keepout_ury} continue
  set site [$row getSite]
  set site_width [$site getWidth]
  lassign [$row getOrigin] row_x row_y
  set west_sites [expr {($keepout_llx - $row_x) / $site_width}]
  set east_x [expr {$row_x + (($keepout_urx - $row_x + $site_width - 1) / $site_width) * $site_width}]
  set east_sites [expr {([$box xMax] - $east_x) / $site_width}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $west_sites $site_width
  odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $site_width
}

# taps, with rows cut around the SRAMs
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 -halo_width_y 1.08

# pins
set band_low [expr {$core_lly + $sram_height}]
set band_high [expr {$core_ury - $sram_height}]
set band_middle [expr {($band_low + $band_high) / 2}]
set band_quarter [expr {($band_high - $band_low) / 4}]
set link_pins [format "%.3f-%.3f" [expr {$band_middle - $band_quarter}] [expr {$band_middle + $band_quarter}]]

proc port_names {pattern} {
  lmap port [get_ports $pattern] { get_full_name $port }
}

set_io_pin_constraint -pin_names [port_names {in_*}] -region left:$link_pins
set_io_pin_constraint -pin_names [port_names {out_*}] -region right:$link_pins

# clock in the south row gap nearest the die centre
set south {}
foreach name [array names sram] {
  set box [[$block findInst $sram($name)] getBBox]
  if {[$box yMax] < ([$core yMin] + [$core yMax]) / 2} {
    lappend south [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
  }
}
set clock_x ""
set from $core_llx
foreach span [lsort -real -index 0 [concat $south [list [list $core_urx $core_urx]]]] {
  lassign $span left right
  set middle [expr {($from + $left) / 2}]
  if {$left - $from > 2 && ($clock_x eq "" || abs($middle - $die_width / 2) < abs($clock_x - $die_width / 2))} {
    set clock_x $middle
  }
  set from $right
}
set_io_pin_constraint -pin_names clk -region bottom:[format "%.3f-%.3f" [expr {$clock_x - 1}] [expr {$clock_x + 1}]]

# reset beside the clock, because it must reach in_ready on the west edge and out_valid on the east edge
set_io_pin_constraint -pin_names rst_n -region bottom:[format "%.3f-%.3f" [expr {$clock_x + 1.5}] [expr {$clock_x + 3.5}]]

# scan between the luma store and layer 1
set luma_east [expr {$core_llx + $sram_width}]
set_io_pin_constraint -pin_names [port_names {scan_*}] \
  -region bottom:[format "%.3f-%.3f" [expr {$luma_east + 0.5}] [expr {$luma_east + $gap - 0.5}]]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
