# ECO stage of dsc

source flow/settings.tcl
source flow/lib.tcl
source flow/route_checks.tcl

# Time the built clock tree
set clock_tree_built 1

# Read the finished layout and its extraction, each mode at the slow and the fast corner
read_db $build_dir/final.odb
read_corner_libraries
set_thread_count $threads
setup_wires

# Time as sign-off's timer does, by the hook file's commands, since the power recovery below gives
# away the slack that the flow reads
foreach command $routed_timing_commands {
  {*}$command
}
set scenes [define_routed_scenes final]

# Give the datapath's slack beyond its band to power on the extracted wires, one cell at a time,
# and then the control cells' beyond theirs. Threshold swaps keep each footprint, so the wires stay.
# The batch passes of the clock tree stage are not run again here: on the 1.0 GHz grade's finished
# layout they changed the standard-cell leakage at SS by 1.3 uW of 391 uW on top of this pass.
set control [control_cells]
set held [concat [spare_flops] $control]
set recovered [recover_power_each $datapath_band_routed $held {SL L}]
incr recovered [recover_power_each $control_band_routed [spare_flops] {SL L} $control]

# Take back what still holds a path below the band
incr recovered [expr {-[restore_band $datapath_band_routed]}]
set_dont_use $dont_use_cells
report_setup_bands eco

# Find what fails. Hold counts as failing below a margin of 6.5 ps: the chip's flat timing can take
# 5 ps from the block's hold, and sign-off reads the SRAM write-data ends up to 0.6 ps below the
# flow (4.92 ps where the flow left 5.48 ps on the release 2.0 layout at 1.0 GHz).
set hold_margin 6.5
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
free_test_ports
set electrical [electrical_violations]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/eco_before_electrical.txt
read_scene_constraints
with_output_to_variable hold_ends {
  report_checks -path_delay min -slack_max [expr {$hold_margin - 0.001}] -group_path_count 100000 -format end
}
set hold_misses [llength [regexp -all -inline -line {\((?:VIOLATED|MET)\)$} $hold_ends]]
set before_line [format "Before the ECO: setup %.1f ps, hold %.1f ps, %d ends under the %.0f ps hold margin, %d slew, load or fanout violations" \
  $setup_slack $hold_slack $hold_misses $hold_margin $electrical]
puts $before_line
with_output_to_variable before {
  report_scenes $scenes
}
puts $before
report_checks -path_delay min -group_path_count 20 -format end > $build_dir/eco_before_hold_endpoints.txt
report_checks -path_delay max -group_path_count 20 -format end > $build_dir/eco_before_endpoints.txt

# Take the fillers out for the edits
remove_fillers
set bare [bare_ports]
if {$setup_slack < 0 || $hold_slack < $hold_margin || $electrical > 0 || [llength $bare] > 0} {
  # Note the cells as they stand, to hold them in place later
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  # Repair on the extracted wires, after a buffer for each port that setup repair left without one
  global_route -start_incremental
  foreach port $bare {
    set name [regsub -all {\W} $port _]
    insert_buffer -net $port -buffer_cell $port_driver_cell -buffer_name ${name}_port_buffer -net_name ${name}_port_net
    puts "ECO: buffer added behind port $port"
  }
  if {$electrical > 0} {
    free_test_ports
    repair_design
    read_scene_constraints
  }
  # A port buffer added here slows its path, which the repair then takes back to the margin
  if {$setup_slack < 0 || [llength $bare] > 0} {
    repair_timing -setup -setup_margin $eco_setup_margin -few_cells
  }
  if {[sta::worst_slack -min] < $hold_margin} {
    free_hold_cells
    repair_timing -hold -hold_margin $hold_margin -setup_margin $eco_setup_margin {*}$hold_repair_options
  }

  # Resize hold cells that drive too long a wire, such as one write data bit into two SRAMs
  free_test_ports
  if {[electrical_violations] > 0} {
    repair_design
  }
  read_scene_constraints

  # Legalize new and resized cells only. Cells that kept their master are locked for the step.
  set locked {}
  set added 0
  set resized 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      incr added
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set changes "ECO: $added cells added, $resized resized"
  puts $changes
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # Route the touched nets
  set congestion_report $build_dir/eco_congestion.rpt
  file delete $congestion_report
  global_route -end_incremental -verbose -congestion_report_file $congestion_report
  check_overflow $congestion_report
} else {
  set changes "ECO: nothing fails, so nothing is changed"
  puts $changes
}
set_thread_count $threads
detailed_route -output_drc $build_dir/eco_drc.rpt -verbose 1
set markers [check_router_markers $build_dir/eco_drc.rpt]

# Fill again and check as the finishing stage does
set antennas [fill_and_check eco]

# Save the layout and the netlist, and the notes for the stage's timing report
save_stage eco
write_verilog $build_dir/eco.v
set notes [open $build_dir/eco_notes.txt w]
puts $notes "Parasitics before the ECO: the flow's extraction of the finished layout, read for each corner"
puts $notes $before_line
puts $notes $changes
puts $notes "Router markers $markers, antenna violations $antennas"
puts $notes "Before the ECO, by scene:"
puts -nonewline $notes $before
close $notes
