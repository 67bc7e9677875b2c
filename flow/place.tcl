# Placement of dsc

source flow/settings.tcl
source flow/lib.tcl

open_stage floorplan

# Fence the units into the regions that the outline plans for them, and keep all other cells out
# while the placer spreads them
proc fence {name box patterns} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        break
      }
    }
  }
  puts "Fence $name: [llength [$group getInsts]] cells"
  return $group
}
source flow/fences_$outline.tcl

# Place for timing with ideal clocks, at a density target that keeps the center column under half full
global_placement -timing_driven -density $place_density

# Lift the fences once the cells are placed. Buffers that join no group are kept out of a fenced area,
# and the clock tree then drove the center's registers from outside it, up to 150 ps late.
foreach group $fences {
  set region [$group getRegion]
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

source flow/scan_stitch.tcl

# Move each clock gate to the middle of its registers, since the placer leaves gates up to 170 um
# away, and hold it there so that no repair moves it off the tree that is built around it
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set x 0.0
  set y 0.0
  set sinks 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set sink_box [[$iterm getInst] getBBox]
      set x [expr {$x + ([$sink_box xMin] + [$sink_box xMax]) / 2.0}]
      set y [expr {$y + ([$sink_box yMin] + [$sink_box yMax]) / 2.0}]
      incr sinks
    }
  }
  set master [$inst getMaster]
  $inst setLocation [expr {round($x / $sinks - [$master getWidth] / 2.0)}] [expr {round($y / $sinks - [$master getHeight] / 2.0)}]
  incr gates
}
detailed_placement
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus FIRM
  }
}
puts "Clock gates: $gates moved to the middle of their registers"

# Buffer the ports and repair slew, load and fanout. buffer_ports leaves out the scan controls, which
# case analysis holds, so they get their buffers by hand before repair builds their trees.
estimate_parasitics -placement
buffer_ports
foreach port {scan_en scan_mode} {
  insert_buffer -net $port -buffer_cell BUFx4_ASAP7_75t_R -buffer_name ${port}_port -net_name ${port}_port
}
repair_design
detailed_placement

# Repair setup at the slow corner
estimate_parasitics -placement
repair_timing -setup
detailed_placement

# Stop on an illegal placement or a cell off the supply grid
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
check_supply_pins

# Stop on a gap in the constraints, now with the scan chains stitched
check_timing_setup

# Record timing, area and cells
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
report_checks -path_delay max -group_path_count 20 -format end > $build_dir/place_endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $build_dir/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/place_electrical.txt
with_output_to_variable summary {
  report_worst_slack -max
  report_tns
  report_design_area
}
set report [open $build_dir/place_summary.txt w]
puts $report $summary
close $report

save_stage place
