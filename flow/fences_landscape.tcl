# Fences of the landscape outline, sourced by flow/place.tcl

# Fence the window and crossbar into the center column, between the inner SRAMs' keep-outs and over
# the SRAM row, and keep all other cells out while the placer spreads them
set block [ord::get_db_block]
set halo [expr {round($row_halo * [$block getDbUnitsPerMicron])}]
set west_edge [[$block getCoreArea] xMin]
set east_edge [[$block getCoreArea] xMax]
foreach inst [instances_of $tile_sram] {
  set box [$inst getBBox]
  if {[string match *u_ram_b?_r0_w?* [$inst getName]]} {
    set west_edge [expr {max($west_edge, [$box xMax] + $halo)}]
  } else {
    set east_edge [expr {min($east_edge, [$box xMin] - $halo)}]
  }
  set row_bottom [expr {[$box yMin] - $halo}]
  set row_top [expr {[$box yMax] + $halo}]
}
set fences [list [fence center_column [list $west_edge $row_bottom $east_edge $row_top] {u_window.* u_crossbar.*}]]

# Fence the APB bridge and its reset synchronizer beside the APB clock and reset pins too. Left free,
# the placer once drew them with the registers into the north band, and the scan-mode path from
# presetn through the reset bypass to apb_pready crossed the die twice, 414 ps longer.
set apb_pin [[lindex [[$block findBTerm pclk] getBPins] 0] getBBox]
set apb_x [expr {([$apb_pin xMin] + [$apb_pin xMax]) / 2}]
set apb_width [expr {round(12 * [$block getDbUnitsPerMicron])}]
set apb_height [expr {round(30 * 0.27 * [$block getDbUnitsPerMicron])}]
lappend fences [fence apb_bridge [list [expr {$apb_x - $apb_width}] [[$block getCoreArea] yMin] \
  [expr {$apb_x + $apb_width}] [expr {[[$block getCoreArea] yMin] + $apb_height}]] {u_apb_bridge.* u_apb_reset_sync.*}]
