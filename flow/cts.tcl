# Clock tree of dsc

source flow/settings.tcl
source flow/lib.tcl

# Read the placement with the slow corner for setup and the fast corner for hold
read_db $build_dir/place.odb
define_corners slow fast
foreach library $slow_libs {
  read_liberty -corner slow $library
  read_liberty -corner fast [string map {_SS_ _FF_} $library]
}
setup_timing
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set placed_cells [llength [$block getInsts]]

# Build the tree from the clock ports through the clock gates, which stay beside their registers.
# The SRAMs' clock pins stay on the clock: the tree builder gives each its own leaf buffer, timed
# with the registers, which the check below holds it to. Hanging them on the nearest register leaf
# after the tree instead put the west SRAMs up to 87 um from their leaf and 230 ps off in hold.
# Leaves drive at most 32 registers within 40 um, and the upper half of the levels takes double
# width and spacing against crosstalk.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $tree_buffers -root_buf $tree_root_buffer \
  -sink_clustering_size $tree_cluster_size -sink_clustering_max_diameter $tree_cluster_diameter \
  -apply_ndr half {*}$tree_options
set tree_cells [expr {[llength [$block getInsts]] - $placed_cells}]

# Time the tree: propagated clocks, and port budgets from the mean arrival at the registers
set ::clock_tree_built 1
setup_timing
estimate_parasitics -placement

# Stop if an SRAM is clocked more than 30 ps from the mean of the core registers at either corner
set srams [lmap inst [concat [instances_of $tile_sram] [instances_of $table_sram]] { $inst getName }]
foreach corner {slow fast} {
  set arrivals [register_arrivals clk $corner]
  set times [dict values [dict remove $arrivals {*}$srams]]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "Clock tree: clk at the %s corner, %d registers from %.1f to %.1f ps, mean %.1f ps" \
    $corner [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
  foreach sram $srams {
    set offset [expr {[dict get $arrivals $sram] - $mean}]
    puts [format "Clock tree: %s %+.1f ps from the mean" $sram $offset]
    if {abs($offset) > 30.0} {
      error "SRAM $sram is clocked [format %+.1f $offset] ps from the registers' mean at the $corner corner"
    }
  }
}

# Stitch the chains again along the tree
source flow/scan_restitch.tcl
set placed_cells [expr {$placed_cells - $removed}]
estimate_parasitics -placement

# Repair hold first, with the HB delay cells, at the ends that miss. The setup repair below also
# pads every hold miss that it meets, but with buffers, since the delay cells are barred while it
# runs: on the 1.0 GHz grade of sign-off run 9 it put 1,806 BUFx2 and BUFx4 cells there, many of
# them in chains, behind the source and command data ports and ahead of the SRAMs' inputs, where
# one delay cell serves. Padded here first, the trial layout of that grade (trial-hold-first in the
# run table) had 707 fewer cells after the ECO stage and 19.261 mW of standard-cell power at full
# load, against 19.419 mW. The grade's settings say whether this step runs.
set cells_before_hold [llength [$block getInsts]]
if {$hold_before_setup} {
  free_hold_cells
  repair_timing -hold {*}$hold_repair_options
  set_dont_use $dont_use_cells
}
set early_hold_cells [expr {[llength [$block getInsts]] - $cells_before_hold}]

# Repair setup at both corners
repair_timing -setup

# Bring the control paths to their band first: their registers take the band on top of the
# constraints' 30 ps of setup uncertainty for one repair, which leaves the datapath's ends as they are
report_setup_bands cts_before
set control_clock_pins [control_clock_pins]
set_clock_uncertainty -setup [expr {30 + $control_band_placed}] $control_clock_pins
repair_timing -setup
unset_clock_uncertainty -setup $control_clock_pins

# Cells of both setup repairs, the hold cells that they pad themselves among them
set setup_cells [expr {[llength [$block getInsts]] - $cells_before_hold - $early_hold_cells}]

# Give the datapath's slack beyond its band to power in higher thresholds, before hold repair, which
# the slower cells then spare. Smaller sizes were tried as well and left less slack for the
# thresholds, which save more (0.64 mW of leakage against 0.49 without them). The cells ahead of the control ends keep their own, since a metal ECO lands there, and so
# do the spare flops. RVT flops are allowed here alone.
report_setup_bands cts_control
set held [concat [spare_flops] [control_cells]]
unset_dont_use $rvt_flops
set_dont_touch $held
set recovered [recover_power $datapath_band_placed $held {SL L}]
unset_dont_touch $held

# Then give the control paths' slack beyond their own band to power too
incr recovered [recover_power $control_band_placed [spare_flops] {SL L}]
set_dont_use $dont_use_cells
report_setup_bands cts_after

# Repair hold with the HB delay cells freed, padding only the ends that miss. Padding the ends that
# meet narrowly as well took 1,860 cells here on the 1.0 GHz grade, and the ECO stage pads to its
# own margin on the extracted wires anyway.
free_hold_cells
repair_timing -hold {*}$hold_repair_options

# Repair slew and hold in turn until both are met. The HB1 cells that hold repair puts on the write
# data pins of two SRAMs switch too slowly (up to 414 ps against 320), and mending them costs hold.
set rounds 0
while {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count] > 0} {
  if {[incr rounds] > 4} {
    error "slew, load or fanout limits still broken after [expr {$rounds - 1}] rounds of repair"
  }
  repair_design
  repair_timing -hold {*}$hold_repair_options
}
puts "Hold repair: slew, load and fanout met after $rounds more rounds"
set hold_cells [expr {[llength [$block getInsts]] - $cells_before_hold - $setup_cells}]
detailed_placement

# Stop on an illegal placement, a cell off the supply grid or a gap in the constraints
check_placement -verbose
check_supply_pins
check_timing_setup

# Record the tree, the cells it took and the timing at each corner
estimate_parasitics -placement
with_output_to_variable summary {
  puts "Cells added: $tree_cells in the clock tree, $setup_cells by setup repair, $hold_cells by hold repair"
  report_clock_arrivals {slow fast}
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  report_design_area
}
puts $summary
set report [open $build_dir/cts_summary.txt w]
puts $report $summary
close $report
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $build_dir/cts_setup_endpoints.txt
report_checks -path_delay min -corner fast -group_path_count 20 -format end > $build_dir/cts_hold_endpoints.txt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} > $build_dir/cts_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/cts_electrical.txt

save_stage cts
