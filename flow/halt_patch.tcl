# HALT_ON_ERROR on spare cells of the release 1.1 layout

source flow/settings.tcl
source flow/lib.tcl

set start_db $::env(HALT_START)
set halt_dir $::env(HALT_DIR)
read_db $start_db
set block [ord::get_db_block]

# Nets of the frozen netlist that the change reads or rewires, each checked against the driver
# that it has in release 1.1, so that another start database stops the script
proc net_driven_by {name inst_name pin} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "ECO: no net $name in the start database"
  }
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL" || [[$inst findITerm $pin] getNet] ne $net} {
    error "ECO: net $name is not driven by $inst_name/$pin"
  }
  return $net
}

proc inst_named {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name in the start database"
  }
  return $inst
}

set write_ctrl [net_driven_by _5892_ _6658_ Y]
set write_ctrl_n [net_driven_by _5893_ _6659_ Y]
set access_data2_n [net_driven_by _0144_ {u_regs.access_data[2]$_DFF_P_} QN]

# The core reset, low in reset, from a short branch of the reset tree beside the register logic whose
# wires stay on M1 to M4. Its polarity is checked back to the reset synchronizer's output.
set core_reset_n [net_driven_by net2586 rebuffer2586 Y]
set inversions 0
set net $core_reset_n
while {1} {
  set driver [[$net getFirstOutput] getInst]
  if {[$driver getName] eq "u_core_reset_sync.u_bypass"} {
    break
  }
  set master [[$driver getMaster] getName]
  if {![regexp {^(INV|BUF)} $master kind]} {
    error "ECO: the core reset branch passes $master"
  }
  if {$kind eq "INV"} {
    incr inversions
  }
  set net [[$driver findITerm A] getNet]
}
if {$inversions % 2 != 0} {
  error "ECO: net2586 is not the core reset"
}
set seq_error_n [net_driven_by _4187_ {u_cmd_in.seq_error$_SDFF_PP0_} QN]
set expose_n [net_driven_by _4096_ {u_regs.expose$_SDFF_PP0_} QN]
set ctrl_index [net_driven_by _5370_ _5983_ Y]
set register_read [net_driven_by u_regs._0165_ u_regs._0721_ Y]

# expose_next is the AO32 _6660_: write_ctrl and bit 0 of the write on A1 to A3, its complement and
# EXPOSE on B1 and B2. The halt gates A1 and B2, so that the AO32's output net and its long run on M5
# stay as they are.
set expose_mux [inst_named _6660_]
foreach {pin net} [list A1 $write_ctrl B1 $write_ctrl_n] {
  if {[[$expose_mux findITerm $pin] getNet] ne $net} {
    error "ECO: _6660_/$pin is not on [$net getName]"
  }
}
set expose [[$expose_mux findITerm B2] getNet]
set expose_driver [[$expose getFirstOutput] getInst]
if {![string match INV* [[$expose_driver getMaster] getName]] || [[$expose_driver findITerm A] getNet] ne $expose_n} {
  error "ECO: _6660_/B2 is not EXPOSE through an inverter"
}

# Read data bit 2: the flop's D comes through an inverter from the complement of the old value
set response_flop [inst_named {u_regs.response_data[2]$_DFF_P_}]
set response_driver [[[[$response_flop findITerm D] getNet] getFirstOutput] getInst]
if {![string match INV* [[$response_driver getMaster] getName]]} {
  error "ECO: response_data\[2\] is not driven by an inverter"
}
set response_old_n [[$response_driver findITerm A] getNet]

# Spare cells of clusters 9 and 10, in the north band above the register and command logic: the
# register in cluster 10, the gates on expose_next and the read data in cluster 9
set used {
  spare_10_sdfhx1_0 spare_10_aoi22x1_0 spare_10_ao22x1_0
  spare_09_tiehix1_0 spare_09_oai21x1_0 spare_09_aoi21x1_0 spare_09_nor2x1_0
  spare_09_nand2x1_0 spare_09_aoi22x1_0 spare_09_invx2_1
}
set tie_nets [lmap cluster {spare_09 spare_10} { $block findNet ${cluster}_tie_low }]
foreach name $used {
  [inst_named $name] setDoNotTouch 0
}
foreach net $tie_nets {
  $net setDoNotTouch 0
}
set halt_on_error_n [[[inst_named spare_10_sdfhx1_0] findITerm QN] getNet]

# Note every net that the patch touches, before and after
set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] 1
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  touch $net
  return $net
}

proc wire {inst_name pin net} {
  set iterm [[inst_named $inst_name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# HALT_ON_ERROR register: the flop holds the next value and gives its complement on QN. The AOI22
# is the write mux, and the AO22 with its two halves alike ANDs it with the core reset.
set halt_mux [new_net eco_halt_on_error_mux]
set halt_next [new_net eco_halt_on_error_next]
wire spare_10_aoi22x1_0 A1 $write_ctrl
wire spare_10_aoi22x1_0 A2 $access_data2_n
wire spare_10_aoi22x1_0 B1 $write_ctrl_n
wire spare_10_aoi22x1_0 B2 $halt_on_error_n
wire spare_10_aoi22x1_0 Y $halt_mux
wire spare_10_ao22x1_0 A1 $core_reset_n
wire spare_10_ao22x1_0 A2 $halt_mux
wire spare_10_ao22x1_0 B1 $core_reset_n
wire spare_10_ao22x1_0 B2 $halt_mux
wire spare_10_ao22x1_0 Y $halt_next
wire spare_10_sdfhx1_0 D $halt_next

# Halt: a sequence error while HALT_ON_ERROR is set. The OAI21 with its third input tied high
# gives it, and both terms of expose_next are gated with its complement: the AOI21 with both A pins
# on the complement of write_ctrl gives write_ctrl, the NOR2 gives EXPOSE from its complement.
set tie_high [new_net eco_tie_high]
set halt [new_net eco_halt]
set write_ctrl_held [new_net eco_write_ctrl_held]
set expose_held [new_net eco_expose_held]
wire spare_09_tiehix1_0 H $tie_high
wire spare_09_oai21x1_0 A1 $halt_on_error_n
wire spare_09_oai21x1_0 A2 $seq_error_n
wire spare_09_oai21x1_0 B $tie_high
wire spare_09_oai21x1_0 Y $halt
wire spare_09_aoi21x1_0 A1 $write_ctrl_n
wire spare_09_aoi21x1_0 A2 $write_ctrl_n
wire spare_09_aoi21x1_0 B $halt
wire spare_09_aoi21x1_0 Y $write_ctrl_held
wire spare_09_nor2x1_0 A $expose_n
wire spare_09_nor2x1_0 B $halt
wire spare_09_nor2x1_0 Y $expose_held
wire _6660_ A1 $write_ctrl_held
wire _6660_ B2 $expose_held

# Read data bit 2: OR in HALT_ON_ERROR on a register read of CTRL, ahead of the inverter that
# drives the flop, which keeps its long wire south
set ctrl_read_n [new_net eco_ctrl_read_n]
set response_next [new_net eco_response_data2_next]
set response_next_n [new_net eco_response_data2_next_n]
wire spare_09_nand2x1_0 A $ctrl_index
wire spare_09_nand2x1_0 B $register_read
wire spare_09_nand2x1_0 Y $ctrl_read_n
wire spare_09_aoi22x1_0 A1 $response_old_n
wire spare_09_aoi22x1_0 A2 $ctrl_read_n
wire spare_09_aoi22x1_0 B1 $response_old_n
wire spare_09_aoi22x1_0 B2 $halt_on_error_n
wire spare_09_aoi22x1_0 Y $response_next
wire spare_09_invx2_1 A $response_next
wire spare_09_invx2_1 Y $response_next_n
wire [$response_driver getName] A $response_next_n

# Keep the used cells and the tie nets out of later repairs, as the unused spares are
foreach name $used {
  [inst_named $name] setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

# Check that no used cell keeps a tied input and that every new net has a driver and a load
foreach name $used {
  foreach iterm [[inst_named $name] getITerms] {
    if {[$iterm getNet] in $tie_nets} {
      error "ECO: $name/[[$iterm getMTerm] getName] is still tied"
    }
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
  }
  if {$drivers != 1 || $loads == 0} {
    error "ECO: net $name has $drivers drivers and $loads loads"
  }
}

# Take up the wiring of every touched net, to be routed again, and leave the rest as it is
set rerouted 0
foreach name [lsort [dict keys $touched]] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
file mkdir $halt_dir
write_file $halt_dir/touched_nets.txt "[join [lsort [dict keys $touched]] \n]\n"
write_file $halt_dir/used_spares.txt "[join $used \n]\n"
write_file $halt_dir/register_names.txt "spare_10_sdfhx1_0 u_regs.halt_on_error\$_SDFFE_PP0P_\n"
puts "ECO: [llength $used] spare cells used, [dict size $touched] nets touched, $rerouted of them had wiring"
write_def $halt_dir/patched.def
