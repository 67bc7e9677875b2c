# Database and checks of the HALT_ON_ERROR layout

source flow/settings.tcl
source flow/lib.tcl
source flow/route_checks.tcl

set halt_dir $::env(HALT_DIR)
read_views
read_def $halt_dir/eco.def

# Check the rules within 2 um of the touched nets on the spliced layout, where every wire is a
# plain wire again. The scratch router reads the held wires as plain shapes and can miss an
# end-of-line rule against them, so a marker on a touched net stops the stage.
set block [ord::get_db_block]
set touched [split [string trim [read_file $halt_dir/touched_nets.txt]] \n]
set area {}
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    error "ECO: touched net $name has no wiring"
  }
  set box [$wire getBBox]
  set area [expr {$area eq "" ? [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] :
    [list [expr {min([lindex $area 0], [$box xMin])}] [expr {min([lindex $area 1], [$box yMin])}] \
      [expr {max([lindex $area 2], [$box xMax])}] [expr {max([lindex $area 3], [$box yMax])}]]}]
}
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set area [list [expr {[lindex $area 0] - $margin}] [expr {[lindex $area 1] - $margin}] \
  [expr {[lindex $area 2] + $margin}] [expr {[lindex $area 3] + $margin}]]
set_thread_count $threads
drt::check_drc -output_file $halt_dir/eco_check_drc.rpt -box $area
set markers 0
set report [read_file $halt_dir/eco_check_drc.rpt]
set parsed [regexp -all -inline {srcs: ([^\n]*)\n\s*bbox = [^\n]* on Layer \S+} $report]
set all_markers [regexp -all {violation type:} $report]
if {[llength $parsed] != 2 * $all_markers} {
  error "ECO: the rule check's report holds $all_markers markers, of which [expr {[llength $parsed] / 2}] were read"
}
foreach {all sources} $parsed {
  foreach item $sources {
    if {[string match net:* $item] && [string range $item 4 end] in $touched} {
      incr markers
      break
    }
  }
}
puts "ECO rule check: $markers markers on touched nets, $all_markers in the area"
if {$markers > 0} {
  error "ECO: $markers rule markers on touched nets, listed in $halt_dir/eco_check_drc.rpt"
}

# No cell moves, so placement and supplies stand as they were. The new wires must leave no antenna
# violation.
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
set antennas [check_no_antennas $halt_dir/eco_antennas.txt]

write_db $halt_dir/eco.odb
write_verilog $halt_dir/eco.v
