# Routing of the HALT_ON_ERROR nets alone

source flow/settings.tcl
source flow/lib.tcl
source flow/route_checks.tcl

# The router moves neighbouring wires and clock trunks on a routed layout, fixed or not. In this
# scratch session every other net becomes special wiring, which it cannot move, and only the
# touched nets' wiring is taken from here.
set halt_dir $::env(HALT_DIR)
# The views without Liberty: the route that was signed off was made so, and with the libraries
# read the router takes other tracks
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $halt_dir/patched.def
set block [ord::get_db_block]
set_thread_count $threads

set touched [dict create]
foreach name [split [string trim [read_file $halt_dir/touched_nets.txt]] \n] {
  dict set touched $name 1
}

# Hold each other net's shapes as special wires, segments as their rectangles and vias in place
set paths [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special_wire [odb::dbSWire_create $net ROUTED]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special_wire $via {*}[$shape getViaXY] NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $special_wire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr held_shapes
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "ECO routing: $held nets held as special wiring, $held_shapes shapes"

# Route the touched nets on the lowest layers that reach
set layers $::env(HALT_LAYERS)
lassign [split $layers -] bottom_layer top_layer
set_routing_layers -signal $layers
set congestion_report $halt_dir/route_congestion.rpt
file delete $congestion_report
global_route -verbose -congestion_report_file $congestion_report
check_overflow $congestion_report
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $halt_dir/route_drc.rpt -verbose 1

write_def $halt_dir/route_scratch.def
