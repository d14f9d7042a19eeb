set block [ord::get_db_block]
set db [ord::get_db]

# every flop becomes its scan twin, shift enable on scan_en and scan input on its own
# output until the chains are stitched
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> size flavour]} continue
  set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  [$inst findITerm CLK] connect $clock
  [$inst findITerm D] connect $data
  [$inst findITerm SE] connect $scan_enable
  if {$output ne "NULL"} {
    [$inst findITerm QN] connect $output
    [$inst findITerm SI] connect $output
  }
  incr swapped
}
puts "scan: $swapped flops swapped"
