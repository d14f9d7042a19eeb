# The frame-end edit's cell comparison refuses a moved cell, a resized cell and a cell left with no
# connected signal pin, each made after the edit on the same database.
source flow/setup.tcl
source flow/frame_end.tcl

proc refused {fault} {
  global cells_before
  if {![catch {compare_cells $cells_before "after $fault"} message]} {
    error "frame_end_faults: the comparison passed $fault"
  }
  puts "frame_end_faults: $fault refused: [string range $message 0 300]"
}

# spare cells are fixed, so each is released for the change and fixed again before the comparison
proc released {inst command} {
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  uplevel 1 $command
  $inst setPlacementStatus $status
}

set inst [find_inst spare_21_26_nand2_0]
set place [$inst getLocation]
set master [$inst getMaster]

released $inst {$inst setLocation [expr {[lindex $place 0] + 54}] [lindex $place 1]}
refused "a spare NAND2 moved by one site"
released $inst {$inst setLocation {*}$place}

released $inst {$inst swapMaster [[ord::get_db] findMaster NAND2xp67_ASAP7_75t_L]}
refused "a spare NAND2 resized"
released $inst {$inst swapMaster $master}

set tie [find_inst spare_21_26_tielo]
set tie_net [[$tie findITerm L] getNet]
[$tie findITerm L] disconnect
refused "a spare tie left unconnected"
[$tie findITerm L] connect $tie_net

compare_cells $cells_before "after the faults were undone"
