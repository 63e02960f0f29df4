source flow/settings.tcl
read_db $build/repair.odb

# the link RAM turned to face the west edge, on the same spot
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    set link $inst
  }
}
set box [$link getBBox]
set x [$box xMin]
set y [$box yMin]
set flipped [dict get {R0 MY MY R0 R180 MX MX R180} [$link getOrient]]
puts "flip_link_ram: [$link getName] from [$link getOrient] to $flipped"
set status [$link getPlacementStatus]
$link setPlacementStatus PLACED
$link setOrient $flipped
$link setLocation $x $y
$link setPlacementStatus $status

file mkdir build/faults/link_flipped
write_db build/faults/link_flipped/repair.odb
