# Spare cell clusters

# Each cluster stands on two rows around its point, its cells fixed before global placement. Gate
# inputs and flop data inputs are tied low through the cluster's own TIELO, which with the tie net
# is kept from repair. The flops are scan flops on the core clock and scan enable, with a net on QN,
# so that they join the chains at stitching and a fix can use one without touching the clock tree. They carry no
# dont_touch, since the tree builder stops on a sink that has one.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]

# Cluster points of the landscape outline: one row across the north band, two across the south band
# with the lane units and the window anchor, two columns of three in the center column, and one
# under the table SRAM
proc spare_points_landscape {} {
  global core dbu row_y sram_height row_halo center_x center_width spare_columns table_x table_y
  set left [expr {double([$core xMin]) / $dbu}]
  set right [expr {double([$core xMax]) / $dbu}]
  set bottom [expr {double([$core yMin]) / $dbu}]
  set top [expr {double([$core yMax]) / $dbu}]
  set north_low [expr {$row_y + $sram_height + $row_halo}]
  set south_high [expr {$row_y - $row_halo}]
  set points {}
  foreach y [list [expr {($north_low + $top) / 2}] \
      [expr {$bottom + 0.75 * ($south_high - $bottom)}] [expr {$bottom + 0.25 * ($south_high - $bottom)}]] {
    for {set column 0} {$column < $spare_columns} {incr column} {
      lappend points [list [expr {$left + ($column + 0.5) * ($right - $left) / $spare_columns}] $y]
    }
  }
  foreach fraction {0.1667 0.5 0.8333} {
    foreach side {0.25 0.75} {
      lappend points [list [expr {$center_x + $side * $center_width}] [expr {$row_y + $fraction * $sram_height}]]
    }
  }
  lappend points [list [expr {($table_x + $right) / 2}] [expr {($row_y + $table_y) / 2}]]
  return $points
}

# Cluster points of the portrait outline, 37 as in the landscape one: five across each of the north
# and south bands, two rows of six across the middle band with the window, crossbar and lane units,
# two columns of three in each center column, one under the table and two in the register strip
# beside the south row. One cluster in the strip left cells at its north-east and south-west corners
# over 40 um from a cluster, wherever it stood.
proc spare_points_portrait {} {
  global core dbu north_row_y south_row_y sram_height row_halo center_x center_width table_x table_y pin_channel
  set left [expr {double([$core xMin]) / $dbu}]
  set right [expr {double([$core xMax]) / $dbu}]
  set bottom [expr {double([$core yMin]) / $dbu}]
  set top [expr {double([$core yMax]) / $dbu}]
  set points {}
  foreach y [list [expr {($north_row_y + $sram_height + $row_halo + $top) / 2}] [expr {($bottom + $south_row_y - $row_halo) / 2}]] count {5 5} {
    for {set column 0} {$column < $count} {incr column} {
      lappend points [list [expr {$left + ($column + 0.5) * ($right - $left) / $count}] $y]
    }
  }
  set middle_low [expr {$south_row_y + $sram_height + $row_halo}]
  set middle_high [expr {$north_row_y - $row_halo}]
  foreach fraction {0.3 0.7} {
    for {set column 0} {$column < 6} {incr column} {
      lappend points [list [expr {$left + ($column + 0.5) * ($right - $left) / 6}] [expr {$middle_low + $fraction * ($middle_high - $middle_low)}]]
    }
  }
  foreach row_y [list $north_row_y $south_row_y] {
    foreach fraction {0.1667 0.5 0.8333} {
      foreach side {0.25 0.75} {
        lappend points [list [expr {$center_x + $side * $center_width}] [expr {$row_y + $fraction * $sram_height}]]
      }
    }
  }
  lappend points [list [expr {($table_x + $right) / 2}] [expr {($north_row_y + $table_y) / 2}]]
  foreach fraction {0.3 0.75} {
    lappend points [list [expr {($table_x - $pin_channel + $right) / 2}] [expr {$south_row_y + $fraction * $sram_height}]]
  }
  return $points
}

proc spare_points {} {
  spare_points_$::outline
}

# Free spans of a row, in database units, between the cells already placed on it
proc row_spans {row} {
  global placed_insts
  set box [$row getBBox]
  set taken {}
  foreach inst $placed_insts {
    set cell [$inst getBBox]
    if {[$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin] && [$cell xMin] < [$box xMax] && [$cell xMax] > [$box xMin]} {
      lappend taken [list [$cell xMin] [$cell xMax]]
    }
  }
  set spans {}
  set x [$box xMin]
  foreach span [lsort -integer -index 0 $taken] {
    if {[lindex $span 0] > $x} {
      lappend spans [list $x [lindex $span 0]]
    }
    set x [expr {max($x, [lindex $span 1])}]
  }
  if {$x < [$box xMax]} {
    lappend spans [list $x [$box xMax]]
  }
  return $spans
}

# The row segment under a point, and the next one above it at the same x
proc row_at {x y} {
  global block
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return $row
    }
  }
  error "no row under the spare point [format {%.2f %.2f} [expr {$x / 1000.0}] [expr {$y / 1000.0}]]"
}

# Put masters side by side on a row from x, centered on it, skipping taps and earlier cells
proc place_on_row {row masters names x} {
  global block placed_insts
  set site [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  set total 0
  foreach master $masters {
    incr total [$master getWidth]
  }
  set cursor [expr {$origin + round(($x - $total / 2.0 - $origin) / $site) * $site}]
  set placed {}
  foreach master $masters name $names {
    set width [$master getWidth]
    set found 0
    foreach span [row_spans $row] {
      lassign $span start end
      set candidate [expr {max($cursor, $start)}]
      set candidate [expr {$origin + int(ceil(double($candidate - $origin) / $site)) * $site}]
      if {$candidate + $width <= $end} {
        set found 1
        break
      }
    }
    if {!$found} {
      error "no room for spare $name on row [$row getName]"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [$row getOrient]
    $inst setLocation $candidate [lindex [$row getOrigin] 1]
    $inst setPlacementStatus FIRM
    lappend placed $inst
    lappend placed_insts $inst
    set cursor [expr {$candidate + $width}]
  }
  return $placed
}

set placed_insts {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {NONE UNPLACED}} {
    lappend placed_insts $inst
  }
}
set cluster 0
set spare_count 0
foreach point [spare_points] {
  incr cluster
  set prefix [format spare_%02d $cluster]
  lassign $point x_um y_um
  set x [expr {round($x_um * $dbu)}]
  set y [expr {round($y_um * $dbu)}]
  set low_row [row_at $x $y]
  set high_row [row_at $x [expr {[[$low_row getBBox] yMax] + 1}]]

  # Tie cells and flops on the lower row, gates on the upper one
  set masters {}
  set names {}
  set count [dict create]
  foreach cell $spare_cells {
    set kind [string tolower [lindex [split $cell _] 0]]
    dict incr count $kind
    lappend masters [$db findMaster $cell]
    lappend names ${prefix}_${kind}_[expr {[dict get $count $kind] - 1}]
  }
  set lower_masters {}
  set lower_names {}
  set upper_masters {}
  set upper_names {}
  foreach master $masters name $names {
    if {[regexp {^(TIE|SDF)} [$master getName]]} {
      lappend lower_masters $master
      lappend lower_names $name
    } else {
      lappend upper_masters $master
      lappend upper_names $name
    }
  }
  set insts [concat [place_on_row $low_row $lower_masters $lower_names $x] \
    [place_on_row $high_row $upper_masters $upper_names $x]]

  # Tie every input low, the flops' clock and scan enable aside, and leave the outputs open
  set tie_low [$block findInst ${prefix}_tielox1_0]
  set tie_net [odb::dbNet_create $block ${prefix}_tie_low]
  [$tie_low findITerm L] connect $tie_net
  foreach inst $insts {
    set flop [string match SDFH* [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      switch -- [[$iterm getMTerm] getName] {
        CLK { $iterm connect $clock_net }
        SE { $iterm connect $scan_enable }
        SI { }
        default { $iterm connect $tie_net }
      }
    }
    if {$flop} {
      [$inst findITerm QN] connect [odb::dbNet_create $block [$inst getName]_qn]
    } else {
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1
  incr spare_count [llength $insts]
}
global_connect
puts "Spare cells: $spare_count in $cluster clusters"
