# Database and checks of the HALT_ON_ERROR layout

source flow/settings.tcl
source flow/lib.tcl
source flow/route_checks.tcl

set halt_dir $::env(HALT_DIR)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_libraries
read_def $halt_dir/eco.def

# Check the rules within 2 um of the touched nets on the spliced layout, where every wire is a
# plain wire again. A marker on a touched net becomes a keep-out for the next routing attempt.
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
set keepout_margin 20
set report [read_file $halt_dir/eco_check_drc.rpt]
set parsed [regexp -all -inline \
  {srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $report]
set all_markers [regexp -all {violation type:} $report]
if {[llength $parsed] != 7 * $all_markers} {
  error "ECO: the rule check's report holds $all_markers markers, of which [expr {[llength $parsed] / 7}] were read"
}
foreach {all sources x1 y1 x2 y2 layer} $parsed {
  set nets [lmap item $sources { string range $item 4 end }]
  if {[llength [lmap net $nets { if {$net in $touched} { set net } else { continue } }]] == 0} {
    continue
  }
  incr markers
  set dbu [$block getDbUnitsPerMicron]
  set line [list $layer [expr {round($x1 * $dbu) - $keepout_margin}] [expr {round($y1 * $dbu) - $keepout_margin}] \
    [expr {round($x2 * $dbu) + $keepout_margin}] [expr {round($y2 * $dbu) + $keepout_margin}]]
  set file [open $halt_dir/keepouts.txt a]
  puts $file $line
  close $file
}
puts "ECO rule check: $markers markers on touched nets, $all_markers in the area"
if {$markers > 0} {
  error "ECO: $markers rule markers on touched nets, written to keepouts.txt for the next routing attempt"
}

# No cell moves, so placement and supplies stand as they were. The new wires must leave no antenna
# violation.
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
set antennas [check_no_antennas $halt_dir/eco_antennas.txt]

write_db $halt_dir/eco.odb
write_verilog $halt_dir/eco.v
