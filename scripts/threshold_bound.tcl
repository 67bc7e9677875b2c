# Threshold bound of a layout

source flow/settings.tcl
source flow/lib.tcl

# Every cell outside the clock tree, the clock gates and the spares moves to RVT on its own footprint,
# timing aside. The power of this copy bounds what threshold swaps can still give.
read_db $::env(BOUND_SOURCE)
read_corner_libraries
set moved 0
foreach inst [threshold_candidates [dict create]] {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} [[$inst getMaster] getName] -> base flavor]} {
    continue
  }
  set target [[ord::get_db] findMaster ${base}_ASAP7_75t_R]
  if {$target ne "NULL"} {
    $inst swapMaster $target
    incr moved
  }
}
puts "threshold-bound: $moved cells moved to RVT"
if {$moved == 0} {
  error "threshold-bound: no cell left to move"
}

# Write the copy where the power check reads a layout
write_db $::env(BOUND_OUT)/eco.odb
write_def $::env(BOUND_OUT)/eco.def
