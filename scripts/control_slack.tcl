# Setup slack of the control paths

source flow/settings.tcl
source flow/lib.tcl

foreach name {CONTROL_DB CONTROL_SPEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "control-slack: FAIL, cannot run: $name is not set or names no file"
    exit 2
  }
}

# Each group must keep 120 ps at SS, or release 1.2's figure where that is lower. The release 1.2
# figures are this script's on the layout of sign-off run 7, in ps, with the timing read as sign-off
# reads it (the flow read u_cmd_in 81.2 ps and u_regs 188.7 ps there).
set band 120.0
set release_1_2 {u_regs 204.0 u_cmd_in 94.9 u_apb_bridge 731.0 resets 732.3 ports 146.8}

# The 1.2 GHz grade keeps no band of its own for the control paths: a metal ECO on that grade is
# timed at it. Its figures are reported against a bar of zero.
if {[info exists ::env(CONTROL_GRADE)] && $::env(CONTROL_GRADE) eq "dsc_fast"} {
  set band 0.0
}

# Read the layout at SS with its extraction, the constraints counting from the built tree
read_db $::env(CONTROL_DB)
read_libraries
set ::clock_tree_built 1
setup_timing
foreach command $routed_timing_commands {
  {*}$command
}
read_spef $::env(CONTROL_SPEF)
puts "control-slack: $::env(CONTROL_DB) at SS with $::env(CONTROL_SPEF)"

# Damage for the check's own test: a nanosecond of setup uncertainty at one clocked cell of the command unit
if {[info exists ::env(CONTROL_DAMAGE)] && $::env(CONTROL_DAMAGE) ne ""} {
  set victim [lindex [get_cells u_cmd_in.*] 0]
  foreach cell [get_cells u_cmd_in.*] {
    if {[get_property $cell is_sequential]} {
      set victim $cell
      break
    }
  }
  set_clock_uncertainty -setup 1000 [get_pins [get_full_name $victim]/CLK]
  puts "control-slack: damage, 1000 ps of setup uncertainty at [get_full_name $victim]"
}

# Worst slack of the ends in each group
set worst [dict create]
set ends 0
foreach pin [control_ends] {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF"} {
    continue
  }
  incr ends
  set name [get_full_name $pin]
  set group ports
  if {[string first . $name] > 0} {
    set group [lindex [split $name .] 0]
    if {[string match *reset_sync $group]} {
      set group resets
    }
  }
  if {![dict exists $worst $group] || [dict get $worst $group] > $slack} {
    dict set worst $group $slack
  }
}
if {$ends == 0} {
  puts "control-slack: FAIL, cannot run: no control end is timed"
  exit 2
}

# Judge each group against its bar
set failed 0
foreach group [dict keys $release_1_2] {
  if {![dict exists $worst $group]} {
    puts "control-slack: FAIL, cannot run: no timed end in group $group"
    exit 2
  }
  set bar [expr {min($band, [dict get $release_1_2 $group])}]
  set slack [dict get $worst $group]
  set verdict [expr {round(10 * $slack) >= round(10 * $bar) ? "PASS" : "MISS"}]
  if {$verdict eq "MISS"} {
    set failed 1
  }
  puts [format "control-slack: %-5s %-13s worst %8.1f ps, bar %6.1f ps (release 1.2: %.1f ps)" \
    $verdict $group $slack $bar [dict get $release_1_2 $group]]
}
puts "control-slack: [expr {$failed ? "MISS" : "PASS"}], $ends control ends timed"
exit $failed
