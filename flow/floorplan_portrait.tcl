# Portrait floorplan

# Find the SRAM rows, each pair sorted from the center column outward: buffer 0 inner, buffer 1 outer
set rows [dict create]
foreach row {north south} parity {r0 r1} {
  foreach side {west east} word {w0 w1} {
    set pair {}
    foreach inst $tile_srams {
      if {[string match *u_ram_b?_${parity}_${word}* [$inst getName]]} {
        lappend pair $inst
      }
    }
    if {[llength $pair] != 2} {
      error "expected two SRAMs of row $parity and word $word, found [llength $pair]"
    }
    dict set rows $row $side $pair
  }
}

# Each row: an outer channel, two SRAMs with a pin channel between them, the center column, two SRAMs
# with their channel, the channel before the table and the table, and the outer channel; the south
# row leaves the table's place and its channel to the register strip
set row_width [expr {2 * $outer_channel + 5 * $sram_width + 3 * $pin_channel}]
set center_width [expr {$core_width - $row_width}]
if {$table_width != $sram_width} {
  error "the table SRAM is [format %.3f $table_width] um wide, where the rows assume the tile SRAMs' [format %.3f $sram_width] um"
}

# Bands: the rows split what the SRAMs leave into a middle band of about 50 um and north and south
# bands of about 14 um. An SRAM in R0 or MY keeps its M4 pins on track at a height that is a multiple
# of 2.16 um from the core's edge (eight rows, 45 M4 pitches); one flipped north to south needs
# 1.08 um more, since its pins then stand 36 nm above a whole pitch from its top edge.
set bands [expr {$core_height - 2 * $sram_height}]
set south_row_y [expr {$core_margin + [snap [expr {0.18 * $bands - 1.08}] 2.16] + 1.08}]
set north_row_y [expr {$core_margin + [snap [expr {$core_height - 0.18 * $bands - $sram_height}] 2.16]}]
set middle_band [expr {$north_row_y - $south_row_y - $sram_height}]
puts [format "Core %.3f x %.3f um (%.2f:1), rows of %.2f um with center columns of %.3f um" \
  $core_width $core_height [expr {$core_width / $core_height}] $row_width $center_width]
puts [format "South row from y %.3f, north row from y %.3f um: south band %.2f, middle band %.2f, north band %.2f um" \
  $south_row_y $north_row_y [expr {$south_row_y - $core_margin}] $middle_band \
  [expr {$core_margin + $core_height - $north_row_y - $sram_height}]]

# Place both rows, word-0 pairs west of the center column and word-1 pairs east, pins facing it. The
# south row is flipped north to south, since an SRAM's read pins lie in the lowest 37 um of its pin
# edge in R0 and must face the middle band in both rows.
set center_x [expr {$core_margin + $outer_channel + 2 * $sram_width + $pin_channel}]
foreach row {north south} y [list $north_row_y $south_row_y] west {MY R180} east {R0 MX} {
  set x [expr {$center_x - $sram_width}]
  foreach inst [dict get $rows $row west] {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $west -exact
    set x [expr {$x - $sram_width - $pin_channel}]
  }
  set x [expr {$center_x + $center_width}]
  foreach inst [dict get $rows $row east] {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $east -exact
    set x [expr {$x + $sram_width + $pin_channel}]
  }
}

# Stand the table SRAM at the east end of the north row, level with the row's top, pins facing west,
# as in the base: its address comes from the region loader in the north center column
set table_x [expr {$center_x + $center_width + 2 * ($sram_width + $pin_channel)}]
set table_y [expr {$north_row_y + $sram_height - $table_height}]
place_macro -macro_name [$table getName] -location [list $table_x $table_y] -orientation R0 -exact
foreach inst [concat $tile_srams $table] {
  $inst setPlacementStatus FIRM
}
puts [format "Center columns from x %.3f to %.3f um, table from x %.3f and y %.3f um" \
  $center_x [expr {$center_x + $center_width}] $table_x $table_y]

# Stop on an SRAM out of place
source flow/macro_check.tcl

# Cut the rows around the SRAMs and place taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $row_halo -halo_width_y $row_halo

source flow/pdn.tcl

# Keep global placement out of the narrow channels beside the SRAMs, over the height that both
# neighbours share; repair may still use them for hold buffers
set core_left $core_margin
set core_right [expr {$core_margin + $core_width}]
foreach row {north south} y [list $north_row_y $south_row_y] {
  set boxes [list [list $core_left $core_left $y [expr {$y + $sram_height}]]]
  foreach inst [concat $tile_srams $table] {
    set box [$inst getBBox]
    set bottom [expr {double([$box yMin]) / $dbu}]
    if {$bottom >= $y - 1e-6 && $bottom < $y + $sram_height} {
      lappend boxes [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] $bottom [expr {double([$box yMax]) / $dbu}]]
    }
  }
  lappend boxes [list $core_right $core_right $y [expr {$y + $sram_height}]]
  set boxes [lsort -real -index 0 $boxes]
  foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
    set gap_low [lindex $left 1]
    set gap_high [lindex $right 0]
    set low [expr {max([lindex $left 2], [lindex $right 2]) - $row_halo}]
    set high [expr {min([lindex $left 3], [lindex $right 3]) + $row_halo}]
    if {$gap_high - $gap_low < 2 * $pin_channel && $high > $low} {
      create_blockage -soft -region [list $gap_low $low $gap_high $high]
    }
  }
}

# Put every signal pin where release 2.1 placed it, because the chip's abstract of the portrait
# outline stays that release's. The pin placer had put each interface on its edge of the port table,
# centered on the units that it serves, on M5 to the north and south and on M4 and M6 to the west
# and east, with the clock and reset pins at the north middle and the APB clock and reset beside
# the APB pins.
source flow/pin_places_portrait.tcl
