source flow/load.tcl
read_db $build/repair.odb

# one input of a spare NAND taken off its tie cell and put on scan_en
set block [ord::get_db_block]
set spare [$block findInst spare_05_nand2_1]
set pin [$spare findITerm A]
set tie [$block findNet spare_05_tie]
$spare setDoNotTouch 0
$tie setDoNotTouch 0
$pin disconnect
$pin connect [$block findNet scan_en]
$spare setDoNotTouch 1
$tie setDoNotTouch 1
puts "untie_spare: [$spare getName]/A moved from spare_05_tie to scan_en"

file mkdir build/faults/spare_untied
write_db build/faults/spare_untied/repair.odb
