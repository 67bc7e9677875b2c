# Worst setup path to each end at SS on a stage's layout, for the grade trial's path classes.
# TRIAL_DB names the database, TRIAL_SPEF its SS extraction (placement wires without it), TRIAL_OUT
# the table written, one line an end: slack in ps, start point, end point.

source flow/settings.tcl
source flow/lib.tcl

foreach name {TRIAL_DB TRIAL_OUT} {
  if {![info exists ::env($name)]} {
    puts "trial-paths: FAIL, cannot run: $name is not set"
    exit 2
  }
}
if {![file exists $::env(TRIAL_DB)]} {
  puts "trial-paths: FAIL, cannot run: no database $::env(TRIAL_DB)"
  exit 2
}

read_db $::env(TRIAL_DB)
read_libraries
# The tree stands from the clock tree stage on
set ::clock_tree_built [expr {![regexp {(floorplan|place)\.odb$} $::env(TRIAL_DB)]}]
setup_timing
foreach command $routed_timing_commands {
  {*}$command
}
if {[info exists ::env(TRIAL_SPEF)] && $::env(TRIAL_SPEF) ne ""} {
  read_spef $::env(TRIAL_SPEF)
  set wires "extraction $::env(TRIAL_SPEF)"
} else {
  estimate_parasitics -placement
  set wires "placement wires"
}

set lines {}
set count 0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 300] {
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  lappend lines [format "%.2f %s %s" $slack $start $end]
  incr count
}
if {$count == 0} {
  puts "trial-paths: FAIL, no timed path below 300 ps of slack"
  exit 1
}
write_file $::env(TRIAL_OUT) "# $::env(TRIAL_DB) at SS, $wires, clock tree built $::clock_tree_built; slack ps, start, end\n[join $lines \n]\n"
puts "trial-paths: $count ends below 300 ps of slack written to $::env(TRIAL_OUT)"
