# Floorplan of dsc

source flow/settings.tcl
source flow/lib.tcl

read_views
read_verilog $build_dir/synth.v
link_design dsc
setup_timing

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
puts [format "Synthesized area: cells %.0f um2, SRAMs %.0f um2, core at %.0f%% utilization %.0f um2" \
  $cell_area $macro_area [expr {100 * $target_utilization}] $core_area]

# SRAM sizes
set tile_srams [instances_of $tile_sram]
set table [lindex [instances_of $table_sram] 0]
if {[llength $tile_srams] != 8 || $table eq ""} {
  error "expected eight tile SRAMs and one table SRAM, found [llength $tile_srams] and [llength $table]"
}
set sram_master [[lindex $tile_srams 0] getMaster]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
set table_master [$table getMaster]
set table_width [expr {double([$table_master getWidth]) / $dbu}]
set table_height [expr {double([$table_master getHeight]) / $dbu}]

# An MY copy on the chip's grid keeps its M5 pins on track only if the die is an odd number of half
# M5 pitches wide, so the east margin gives up 24 nm
set die_width [expr {(floor(($core_width + 2 * $core_margin) / 0.048 - 0.5) + 0.5) * 0.048}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place a signal pin on its box from an earlier abstract
proc place_pin_box {name layer left bottom right top} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  foreach pin [$port getBPins] {
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $port]
  odb::dbBox_create $pin [[$block getTech] findLayer $layer] $left $bottom $right $top
  $pin setPlacementStatus FIRM
}

# SRAMs, taps, power grid, channel keep-outs and pins, as the outline sets them
source flow/floorplan_$outline.tcl

source flow/scan_swap.tcl
source flow/spares.tcl

# Stop on an open supply pin or a gap in the constraints
check_supply_pins
check_timing_setup

save_stage floorplan
