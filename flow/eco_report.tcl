# Timing of the ECO stage's layout

source flow/settings.tcl
source flow/lib.tcl
source flow/route_checks.tcl

# Read the layout and its extraction, each mode at the slow and the fast corner
set clock_tree_built 1
read_db $build_dir/eco.odb
read_corner_libraries
set_thread_count $threads
setup_wires

# Time as sign-off's timer does, by the hook file's commands, as the ECO stage does
foreach command $routed_timing_commands {
  {*}$command
}
set scenes [define_routed_scenes eco]

# Record wire and timing in every scene, after the ECO stage's own notes
set notes_file [open $build_dir/eco_notes.txt]
set notes [split [string trimright [read $notes_file] \n] \n]
close $notes_file
report_routed_timing eco [concat $notes [list "After the ECO, on its extraction:"]] $scenes

# Record the clocks' insertion delay and skew at each corner
with_output_to_variable clocks {
  report_clock_arrivals {func_slow func_fast}
}
puts -nonewline $clocks
set report [open $build_dir/eco_summary.txt a]
puts -nonewline $report $clocks
close $report

# Count slew and load with the test ports free
free_test_ports
set electrical [electrical_violations]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/eco_electrical.txt
set report [open $build_dir/eco_summary.txt a]
puts $report "Slew, load or fanout violations after the ECO, with the test ports free: $electrical"
close $report
puts "Slew, load or fanout violations after the ECO, with the test ports free: $electrical"
