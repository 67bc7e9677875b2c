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

# Outline, SRAMs, taps, power grid, channel keep-outs and pins, as the outline sets them
source flow/floorplan_$outline.tcl

source flow/scan_swap.tcl
source flow/spares.tcl

# Stop on an open supply pin or a gap in the constraints
check_supply_pins
check_timing_setup

save_stage floorplan
