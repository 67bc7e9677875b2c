# Slack of the paths that the HALT_ON_ERROR change touches

source flow/settings.tcl
source flow/lib.tcl
source flow/route_checks.tcl

# Read one layout, the release 1.1 start or the ECO's, with its extraction at both corners
set clock_tree_built 1
set stage_name $::env(PATHS_STAGE)
read_db $build_dir/eco.odb
read_corner_libraries
set_thread_count $threads
setup_wires
define_routed_scenes eco

# Each path by a pin that both layouts have, or by a new cell's pin where only the ECO has it
set block [ord::get_db_block]
set checks {
  "expose_next to the ready registers" {-through _6660_/Y}
  "sequence error into expose_next" {-through spare_09_oai21x1_0/A2}
  "HALT_ON_ERROR into expose_next" {-through spare_09_oai21x1_0/A1}
  "read data bit 2" {-to {u_regs.response_data[2]$_DFF_P_/D}}
  "HALT_ON_ERROR register" {-to spare_10_sdfhx1_0/D}
}
set lines {}
foreach {label selection} $checks {
  lassign [split [lindex $selection 1] /] inst_name pin_name
  set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
  if {[string match spare_*_tie_low [$net getName]]} {
    lappend lines [format "%-40s %s" $label "spare input tied low in this layout"]
    continue
  }
  set slacks {}
  foreach {scene delay} {func_slow max func_fast max func_slow min func_fast min} {
    set paths [find_timing_paths -path_delay $delay -scenes $scene {*}$selection]
    if {[llength $paths] == 0} {
      error "no $delay path $selection in scene $scene"
    }
    lappend slacks [format "%9.1f" [get_property [lindex $paths 0] slack]]
  }
  lappend lines [format "%-40s %s" $label [join $slacks]]
}
set header [format "%-40s %9s %9s %9s %9s" "Path ($stage_name), slack in ps" "setup SS" "setup FF" "hold SS" "hold FF"]
puts $header
puts [join $lines \n]
write_file $::env(PATHS_OUT) "$header\n[join $lines \n]\n"
