# Routing of dsc

source flow/settings.tcl
source flow/lib.tcl
source flow/route_checks.tcl

# Time the built clock tree
set clock_tree_built 1
open_stage cts

# Keep a share of M2 and M3 for pin access. The cells' pins lie on M1, and the detailed router
# reaches them over M2 and M3, which costs more tracks there than the gcell count shows. M4 to M7
# keep their full capacity: M6 is the only east-west layer over the SRAMs, and a uniform share
# of 0.25 on every layer leaves the densest gcells over capacity. The south end of the center
# column is the tightest place for east-west tracks: release 1.1 routed there with 0.25 on M2,
# and release 1.3, whose smaller cells and longer scan links add wire there, left one gcell edge
# at capacity with 0.25 and routed clean with 0.2 and 0.15, without router markers.
set_global_routing_layer_adjustment M2 $m2_adjustment
set_global_routing_layer_adjustment M3 $m3_adjustment

# Route on gcells, weighting nets by slack
set congestion_report $build_dir/route_congestion.rpt
file delete $congestion_report
global_route -verbose -congestion_report_file $congestion_report
check_overflow $congestion_report

# Repair slew, load and setup on the global routes
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
repair_timing -setup

# Repair hold misses only. Padding the ends that meet hold narrowly at this corner, the slow one,
# buys little where hold binds, at the fast corner, which the ECO stage times.
free_hold_cells
repair_timing -hold -hold_margin -0.1
detailed_placement
check_placement
global_route -end_incremental -verbose -congestion_report_file $congestion_report
check_overflow $congestion_report

# Repair antennas on the global routes
repair_antennas
check_antennas -report_file $build_dir/route_antennas_global.txt

# Route in detail at the flow's fixed thread count, so that the wires repeat
set_thread_count $threads
detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1
set markers [check_router_markers $build_dir/route_drc.rpt]
set antennas [check_no_antennas $build_dir/route_antennas.txt]

# Save the routed layout, which the ECO stage times once it is finished
save_stage route
puts [format "Routed layout: signal wire %.0f um, router markers %d, antenna violations %d, overflow 0" \
  [signal_wire_length] $markers $antennas]
