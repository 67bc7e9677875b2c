# Timing model of dsc in one mode at one corner

source flow/settings.tcl
source flow/lib.tcl

set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build_dir/views"}]
set spef [expr {[info exists ::env(VIEWS_SPEF)] ? $::env(VIEWS_SPEF) : "$build_dir/eco_$corner.spef"}]
if {$corner ni {SS FF}} {
  error "no libraries for corner $corner"
}
if {$mode ni {func shift}} {
  error "no constraints for mode $mode"
}
if {![file exists $spef]} {
  error "no parasitics at $corner: $spef"
}
set_thread_count $threads

# Read the final layout with the corner's libraries and its parasitics
read_db $build_dir/eco.odb
set libs [expr {$corner eq "SS" ? $slow_libs : [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}]}]
foreach lib $libs {
  read_liberty $lib
}
source $platform/setRC.tcl
read_spef $spef

# Copy the mode's constraints without the port drivers, which the model would count into every
# arc. The common file is sourced from the copy.
set model_dir $views_dir/model_${mode}_$corner
file mkdir $model_dir
set common [read_file constraints/dsc_common.sdc]
set drivers [regexp -all -inline -line {^set_driving_cell .*$} $common]
if {[llength $drivers] != 1} {
  error "expected one set_driving_cell line in constraints/dsc_common.sdc, found [llength $drivers]"
}
write_file $model_dir/dsc_common.sdc [string map [list [lindex $drivers 0] ""] $common]
set constraints [read_file constraints/dsc_$mode.sdc]
if {[regsub -all -line {^source constraints/dsc_common.sdc$} $constraints "source $model_dir/dsc_common.sdc" constraints] != 1} {
  error "constraints/dsc_$mode.sdc does not source constraints/dsc_common.sdc once"
}
write_file $model_dir/dsc_$mode.sdc $constraints

# Read the copy after the tree and stop on any constraint that matches nothing or does nothing. STA-1122
# names four XOR and XNOR cells of the fast RVT library whose arcs are grouped otherwise than in the slow one.
set clock_tree_built 1
read_checked_sdc $model_dir/dsc_$mode.sdc "" {STA-1122}

# Stop on any net without parasitics. Output pins left open, such as an adder's unused carry, count
# as unannotated drivers too, with no net or a net of their own, and so do inputs that drive nothing.
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] || ![regexp {Found 0 partially unannotated drivers} $annotation]} {
  error "the parasitics at $corner do not cover the nets:\n$annotation"
}
set open_pins 0
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_ports -quiet $name]
  if {$pin eq ""} {
    set pin [get_pins $name]
  }
  foreach net [lsearch -all -inline -not [get_nets -quiet -of_objects $pin] NULL] {
    if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      error "net of $name has no parasitics at $corner"
    }
  }
  incr open_pins
}
if {$open_pins != $unannotated} {
  error "read $open_pins of the $unannotated unannotated drivers at $corner"
}
puts "Parasitics at $corner: every net annotated, $open_pins open pins"

# Write the model
set name [expr {$mode eq "func" ? "dsc_$corner" : "dsc_${mode}_$corner"}]
set raw_lib $views_dir/$name.lib.raw
write_timing_model -library_name $name -cell_name dsc $raw_lib

# Measure the arrival that the budgets count from with the port drivers back in place: the mean over
# the registers, less the driver's own delay, which is taken at the loads of the clock pin's net
proc clock_pin_arrival {clock} {
  set loads [get_pins -of_objects [get_nets -of_objects [get_ports $clock]] -filter "direction == input"]
  if {[llength $loads] == 0} {
    error "clock pin $clock drives nothing"
  }
  set sum 0.0
  foreach pin $loads {
    set sum [expr {$sum + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
  }
  expr {$sum / [llength $loads]}
}

set bare [dict create]
foreach clock {clk pclk} {
  dict set bare $clock [clock_pin_arrival $clock]
}
eval [lindex $drivers 0]
set arrivals {}
foreach clock {clk pclk} {
  set driver [expr {[clock_pin_arrival $clock] - [dict get $bare $clock]}]
  set mean [mean_clock_arrival $clock]
  puts [format "Clock %s at %s: mean arrival %.2f ps with the port driver, whose own delay is %.2f ps" $clock $corner $mean $driver]
  lappend arrivals [format "%s %.2f ps" $clock [expr {$mean - $driver}]]
}
puts "Mean clock arrival at the registers after the clock pin at $corner: [join $arrivals {, }]"

# Replace the writer's stamp and note with a header of the project's
set body [read_file $raw_lib]
regsub {^/\*[^\n]*\*/\n} $body "" body
regsub {\n\s*/\* Early times [^\n]*\*/} $body "" body
set header "/*\n"
if {$mode eq "func"} {
  append header " * Timing model of dsc at $corner in the functional mode, from the final layout and its routed parasitics.\n"
} else {
  append header " * Timing model of dsc at $corner in scan shift, from the final layout and its routed parasitics. It holds only\n"
  append header " * while scan_en and scan_mode are high, and gives neither of them an arc.\n"
}
append header " * Generated by make views (flow/views_timing.tcl); do not edit.\n"
append header " * Arcs through the SRAMs rest on their typical-only Liberty models, taken with a 10% derate, and are estimates.\n"
append header " * Setup and hold checks include the block's 5% on-chip variation; clock-to-output delays carry none,\n"
append header " * so the top's derate applies to them. The early clock-to-output delays are in the groups with an sdf_cond.\n"
append header " * Port budgets count from the mean clock arrival at the registers after the clock pin: [join $arrivals {, }]\n"
append header " */\n"
write_file $views_dir/$name.lib "$header$body"
file delete $raw_lib
