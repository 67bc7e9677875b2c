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

# No cell moves, so placement and supplies stand as they were. The new wires must leave no antenna
# violation.
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
set antennas [check_no_antennas $halt_dir/eco_antennas.txt]

write_db $halt_dir/eco.odb
write_verilog $halt_dir/eco.v
