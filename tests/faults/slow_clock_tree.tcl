source flow/settings.tcl
read_db $build/final.odb

# every buffer of the LDPC encoder's clock tree swapped for its RVT twin, which keeps the pins in place
set block [ord::get_db_block]
set nets [list [[[$block findInst u_clk.u_gate_ldpc.u_icg] findITerm GCLK] getNet]]
set swapped 0
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal] || ![regexp {^(BUF\w+)_ASAP7_75t_SL$} $master -> base]} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_R]
    incr swapped
    lappend nets [[$inst findITerm Y] getNet]
  }
}
puts "slow_clock_tree: $swapped buffers of the LDPC clock tree now RVT"

file mkdir build/faults/clock_tree
write_db build/faults/clock_tree/final.odb
