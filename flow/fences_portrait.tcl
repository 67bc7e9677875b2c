# Portrait fences

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($row_halo * $dbu)}]
set core [$block getCoreArea]

# Rows and center columns, from the SRAMs' places
set north_bottom [$core yMax]
set south_top [$core yMin]
set center_left [$core xMin]
set center_right [$core xMax]
foreach inst [instances_of $tile_sram] {
  set box [$inst getBBox]
  if {[string match *u_ram_b?_r0_w?* [$inst getName]]} {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
    set north_top [$box yMax]
  } else {
    set south_top [expr {max($south_top, [$box yMax])}]
    set south_bottom [$box yMin]
  }
  if {[string match *u_ram_b0_r?_w0* [$inst getName]]} {
    set center_left [expr {max($center_left, [$box xMax] + $halo)}]
  } elseif {[string match *u_ram_b0_r?_w1* [$inst getName]]} {
    set center_right [expr {min($center_right, [$box xMin] - $halo)}]
  }
}
set band_bottom [expr {$south_top + $halo}]
set band_top [expr {$north_bottom - $halo}]

# Window and crossbar in one piece across the middle band, the center columns' width and 16 um on
# either side, about 44% full before repair. Every read bit feeds both window rows, so the window
# cannot be split between the SRAM rows.
set reach [expr {round(16 * $dbu)}]
set fences [list [fence window_crossbar [list [expr {$center_left - $reach}] $band_bottom [expr {$center_right + $reach}] $band_top] \
  {u_window.* u_crossbar.*}]]

# Region loader and run base in the north center column, window anchor in the south one, since the
# middle band cannot take them as well
lappend fences [fence north_column [list $center_left [expr {$north_bottom - $halo}] $center_right [expr {$north_top + $halo}]] \
  {u_region_loader.* u_run_base.*}]
lappend fences [fence south_column [list $center_left [expr {$south_bottom - $halo}] $center_right [expr {$south_top + $halo}]] \
  {u_window_anchor.*}]

# The APB bridge and its reset synchronizer beside the APB clock and reset pins, as in the base
set apb_pin [[lindex [[$block findBTerm pclk] getBPins] 0] getBBox]
set apb_x [expr {([$apb_pin xMin] + [$apb_pin xMax]) / 2}]
set apb_width [expr {round(12 * $dbu)}]
set apb_height [expr {round(30 * 0.27 * $dbu)}]
lappend fences [fence apb_bridge [list [expr {max([$core xMin], $apb_x - $apb_width)}] [$core yMin] \
  [expr {min([$core xMax], $apb_x + $apb_width)}] [expr {[$core yMin] + $apb_height}]] {u_apb_bridge.* u_apb_reset_sync.*}]
