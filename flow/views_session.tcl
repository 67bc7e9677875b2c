# Session of one view: the final layout with one corner's libraries and parasitics, for one mode

source flow/settings.tcl
source flow/lib.tcl

set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build_dir/views"}]
set spef [expr {[info exists ::env(VIEWS_SPEF)] ? $::env(VIEWS_SPEF) : "$build_dir/eco_$corner.spef"}]
if {$mode ni {func shift}} {
  error "no constraints for mode $mode"
}
set libs [corner_libraries $corner]
if {![file exists $spef]} {
  error "no parasitics at $corner: $spef"
}
set_thread_count $threads

read_db $build_dir/eco.odb
foreach lib $libs {
  read_liberty $lib
}
source $platform/setRC.tcl
read_spef $spef
