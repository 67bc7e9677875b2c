# Landscape floorplan: one SRAM row across the middle, sourced by flow/floorplan.tcl

# Find the SRAM groups, even rows west and odd rows east, sorted from the center outward
set west_srams {}
set east_srams {}
foreach inst $tile_srams {
  if {[string match *u_ram_b?_r0_w?* [$inst getName]]} {
    lappend west_srams $inst
  } elseif {[string match *u_ram_b?_r1_w?* [$inst getName]]} {
    lappend east_srams $inst
  }
}
if {[llength $west_srams] != 4 || [llength $east_srams] != 4} {
  error "expected four SRAMs in each group, found [llength $west_srams] and [llength $east_srams]"
}

# Measure the window and crossbar, which the center column holds
set center_cell_area 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_crossbar.* $name] || [string match u_window.* $name]} {
    set master [$inst getMaster]
    set center_cell_area [expr {$center_cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

# The outline, rows and SRAM places are release 1.1's at both grades, since the chip's abstract
# stays that release's: deriving them from the synthesized area would step the height or the width
# on a 2% rise (design review of the 1.2 GHz grade plan, F2). The synthesized area is held to the
# starting utilization by the floorplan check instead. The core's size comes from the settings.
set row_width [expr {2 * $outer_channel + 8 * $sram_width + $table_width + 7 * $pin_channel}]
set center_width [expr {$core_width - $row_width}]
puts [format "Starting utilization %.1f%% of the release 1.1 core, window and crossbar %.1f%% of the center column" \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {100 * $center_cell_area / ($center_width * $sram_height)}]]
set row_width [expr {$row_width + $center_width}]
puts [format "Core %.2f x %.2f um (%.2f:1), SRAM row %.2f um with a center column of %.2f um for %.0f um2 of window and crossbar" \
  $core_width $core_height [expr {$core_width / $core_height}] $row_width $center_width $center_cell_area]

# Place the SRAM row across the middle
set row_y [expr {$core_margin + [snap [expr {($core_height - $sram_height) / 2}] 2.16]}]
set x [expr {$core_margin + $outer_channel}]
foreach inst [lreverse $west_srams] {
  place_macro -macro_name [$inst getName] -location [list $x $row_y] -orientation MY -exact
  set x [expr {$x + $sram_width + $pin_channel}]
}
set center_x [expr {$x - $pin_channel}]
set x [expr {$center_x + $center_width}]
foreach inst $east_srams {
  place_macro -macro_name [$inst getName] -location [list $x $row_y] -orientation R0 -exact
  set x [expr {$x + $sram_width + $pin_channel}]
}

# Stand the table SRAM at the east end, level with the top of the row, pins facing west.
# The west end carries the source register and both write buses, the east end only the pixel
# bus, so the loader in the north band and the registers in the south band reach the table there.
set table_x $x
set table_y [expr {$row_y + $sram_height - $table_height}]
place_macro -macro_name [$table getName] -location [list $table_x $table_y] -orientation R0 -exact
foreach inst [concat $tile_srams $table] {
  $inst setPlacementStatus FIRM
}
puts [format "Center column from x %.2f to %.2f um, SRAM row from y %.2f to %.2f um" \
  $center_x [expr {$center_x + $center_width}] $row_y [expr {$row_y + $sram_height}]]

# Stop on an SRAM out of place
source flow/macro_check.tcl

# Cut the rows around the SRAMs and place taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $row_halo -halo_width_y $row_halo

source flow/pdn.tcl

# Keep global placement out of the channels beside the SRAMs; repair may still use them for hold buffers
set channel_bottom [expr {$row_y - $row_halo}]
set channel_top [expr {$row_y + $sram_height + $row_halo}]
set edges [list $core_margin]
foreach inst [concat [lreverse $west_srams] $east_srams $table] {
  set box [$inst getBBox]
  lappend edges [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]
}
lappend edges [expr {$core_margin + $core_width}]
foreach {left right} $edges {
  if {$right - $left < 2 * $pin_channel} {
    create_blockage -soft -region [list $left $channel_bottom $right $channel_top]
  }
}

# Put every signal pin where release 1.1 placed it, because the chip's abstract stays that
# release's. Its pins were placed with the clock and reset pins beside the middle of their edges
# and each interface on its edge by the units it serves, on M5 to the north and south and on M4
# and M6 to the west and east. Each pin takes its box exactly, since a center and a size round an
# odd length by a nanometer.
source flow/pin_places.tcl
