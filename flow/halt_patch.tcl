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

# The core reset, high in reset, from the branch of the reset tree beside the register logic: its
# wires stay on M1 to M4. Its polarity is checked back to the reset synchronizer's output.
set core_reset [net_driven_by net5992 rebuffer5992 Y]
set inversions 0
set net $core_reset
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
if {$inversions % 2 != 1} {
  error "ECO: net5992 is not the inverted core reset"
}
set seq_error_n [net_driven_by _4187_ {u_cmd_in.seq_error$_SDFF_PP0_} QN]
set expose_next [net_driven_by _5894_ _6660_ Y]
set ctrl_index [net_driven_by _5370_ _5983_ Y]
set register_read [net_driven_by u_regs._0165_ u_regs._0721_ Y]

# Read data bit 2: the flop's D comes through an inverter from the complement of the old value
set response_flop [inst_named {u_regs.response_data[2]$_DFF_P_}]
set response_driver [[[[$response_flop findITerm D] getNet] getFirstOutput] getInst]
if {![string match INV* [[$response_driver getMaster] getName]]} {
  error "ECO: response_data\[2\] is not driven by an inverter"
}
set response_old_n [[$response_driver findITerm A] getNet]

# The spare cells of cluster 9, in the north band above the register and command logic
set cluster spare_09
set tie_net [$block findNet ${cluster}_tie_low]
set flop [inst_named ${cluster}_sdfhx1_0]
set halt_on_error_n [[$flop findITerm QN] getNet]
set used {sdfhx1_0 ao22x1_0 nor2x1_0 oai21x1_0 invx2_0 nand2x1_0 aoi22x1_0 invx2_1}
foreach kind $used {
  [inst_named ${cluster}_$kind] setDoNotTouch 0
}
$tie_net setDoNotTouch 0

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

# HALT_ON_ERROR register: the flop holds the next value and gives its complement on QN. The AO22
# gives the complement of the write mux, and the NOR2 applies the core reset.
set halt_mux_n [new_net eco_halt_on_error_mux_n]
set halt_next [new_net eco_halt_on_error_next]
wire ${cluster}_ao22x1_0 A1 $write_ctrl
wire ${cluster}_ao22x1_0 A2 $access_data2_n
wire ${cluster}_ao22x1_0 B1 $write_ctrl_n
wire ${cluster}_ao22x1_0 B2 $halt_on_error_n
wire ${cluster}_ao22x1_0 Y $halt_mux_n
wire ${cluster}_nor2x1_0 A $core_reset
wire ${cluster}_nor2x1_0 B $halt_mux_n
wire ${cluster}_nor2x1_0 Y $halt_next
wire ${cluster}_sdfhx1_0 D $halt_next

# Exposure enable: clear it on a sequence error while HALT_ON_ERROR is set. Every load of the old
# expose_next moves behind the OAI21 and the inverter.
set expose_loads {}
foreach iterm [$expose_next getITerms] {
  if {[$iterm isInputSignal]} {
    lappend expose_loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
}
set expose_halted_n [new_net eco_expose_next_n]
set expose_halted [new_net eco_expose_next]
wire ${cluster}_oai21x1_0 A1 $halt_on_error_n
wire ${cluster}_oai21x1_0 A2 $seq_error_n
wire ${cluster}_oai21x1_0 B $expose_next
wire ${cluster}_oai21x1_0 Y $expose_halted_n
wire ${cluster}_invx2_0 A $expose_halted_n
wire ${cluster}_invx2_0 Y $expose_halted
foreach load $expose_loads {
  wire {*}$load $expose_halted
}

# Read data bit 2: OR in HALT_ON_ERROR on a register read of CTRL, ahead of the inverter that
# drives the flop, which keeps its long wire south
set ctrl_read_n [new_net eco_ctrl_read_n]
set response_next [new_net eco_response_data2_next]
set response_next_n [new_net eco_response_data2_next_n]
wire ${cluster}_nand2x1_0 A $ctrl_index
wire ${cluster}_nand2x1_0 B $register_read
wire ${cluster}_nand2x1_0 Y $ctrl_read_n
wire ${cluster}_aoi22x1_0 A1 $response_old_n
wire ${cluster}_aoi22x1_0 A2 $ctrl_read_n
wire ${cluster}_aoi22x1_0 B1 $response_old_n
wire ${cluster}_aoi22x1_0 B2 $halt_on_error_n
wire ${cluster}_aoi22x1_0 Y $response_next
wire ${cluster}_invx2_1 A $response_next
wire ${cluster}_invx2_1 Y $response_next_n
wire [$response_driver getName] A $response_next_n

# Keep the used cells and the tie net out of later repairs, as the unused spares are
foreach kind $used {
  [inst_named ${cluster}_$kind] setDoNotTouch 1
}
$tie_net setDoNotTouch 1

# Check that no used cell keeps a tied input and that every new net has a driver and a load
foreach kind $used {
  foreach iterm [[inst_named ${cluster}_$kind] getITerms] {
    if {[$iterm getNet] eq $tie_net} {
      error "ECO: ${cluster}_$kind/[[$iterm getMTerm] getName] is still tied"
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
write_file $halt_dir/used_spares.txt "[join [lmap kind $used {string cat ${cluster}_$kind}] \n]\n"
write_file $halt_dir/register_names.txt "${cluster}_sdfhx1_0 u_regs.halt_on_error\$_SDFFE_PP0P_\n"
puts "ECO: [llength $used] spare cells used, [dict size $touched] nets touched, $rerouted of them had wiring"
write_def $halt_dir/patched.def
