# Flow procedures

# Read the technology, cells and SRAMs
proc read_views {} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_libraries
}

proc read_libraries {} {
  global slow_libs
  foreach lib $slow_libs {
    read_liberty $lib
  }
}

# Read constraints, into a mode if one is given, and stop on any warning that the allowed pattern
# does not match, since read_sdc only warns about a constraint that matches nothing or does nothing
proc read_checked_sdc {sdc {mode ""} {allowed ""}} {
  with_output_to_variable messages {
    if {$mode eq ""} {
      read_sdc $sdc
    } else {
      read_sdc -mode $mode $sdc
    }
  }
  puts -nonewline $messages
  set faults [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $messages]
  if {$allowed ne ""} {
    set faults [lsearch -all -inline -not -regexp $faults $allowed]
  }
  if {[llength $faults] > 0} {
    error "Constraint check: warnings from $sdc ([llength $faults]), the first: [lindex $faults 0]"
  }
}

# Constraints, wires and cells for timing at the slow corner
proc setup_timing {} {
  global func_sdc platform dont_use_cells threads
  set_thread_count $threads

  read_checked_sdc $func_sdc
  source $platform/setRC.tcl

  # Give M8 and M9 the extraction rules' resistance, which the platform leaves out
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  # Price clock wires as M5, where the tree will run, not at the platform's 51 ohm/um
  set_wire_rc -clock -layer M5
  set_dont_use $dont_use_cells
}

# Free the HB delay cells for hold repair, after the setup repairs that would spend them as buffers
proc free_hold_cells {} {
  unset_dont_use $::hold_cells
}

# Open the database of an earlier stage
proc open_stage {stage} {
  global build_dir
  read_db $build_dir/$stage.odb
  read_libraries
  setup_timing
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Write the database, and the DEF that other tools read
proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
}

# Instances of one master, sorted by name
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  lsort -command compare_names $found
}

proc compare_names {first second} {
  string compare [$first getName] [$second getName]
}

# Snap a length in um to a grid in um
proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-9) * $grid}
}

# Stop on any supply pin that is not on a supply net of its kind
proc check_supply_pins {} {
  set faults {}
  set checked 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ne "POWER" && $kind ne "GROUND"} {
        continue
      }
      incr checked
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    error "Supply check: [llength $faults] of $checked supply pins are not on a supply net, the first: [lrange $faults 0 4]"
  }
  puts "Supply check: all $checked supply pins are on their supply nets"
}

# Stop on unconstrained endpoints, unclocked registers, loops and outputs without a delay. The
# resets have no input delay, because set_max_delay bounds them instead. Scan inputs that no chain
# reaches are left out only while no chain is stitched at all, because until then they have no driver.
proc check_timing_setup {} {
  set stitched 0
  foreach inst [[ord::get_db_block] getInsts] {
    set scan_input [$inst findITerm SI]
    if {$scan_input ne "NULL" && [$scan_input getNet] ne "NULL"} {
      incr stitched
    }
  }
  with_output_to_variable report {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks -no_output_delay
  }
  set warning_pattern {Warning:[^\n]*(?:\n  [^\n]+)*}
  set faults {}
  if {[string trim [regsub -all $warning_pattern $report ""]] ne ""} {
    lappend faults "Warning: lines that the check does not read\n$report"
  }
  set open_scan_inputs 0
  foreach warning [regexp -all -inline $warning_pattern $report] {
    set lines [split $warning \n]
    set items [lrange $lines 1 end]
    if {$stitched == 0} {
      incr open_scan_inputs [llength [lsearch -all -glob $items */SI]]
      set items [lsearch -all -inline -not -glob $items */SI]
      if {[llength $items] == 0 && [llength $lines] > 1} {
        continue
      }
    }
    lappend faults [join [linsert $items 0 [lindex $lines 0]] \n]
  }
  if {[llength $faults] > 0} {
    puts [join $faults \n]
    set first [split [lindex $faults 0] \n]
    error "Setup check: warnings on the constraints ([llength $faults]), the first: [lindex $first 0] [string trim [join [lrange $first 1 5]]]"
  }
  if {$stitched == 0} {
    puts "Setup check: clean, with the $open_scan_inputs scan inputs of the unstitched chains left out"
  } else {
    puts "Setup check: clean, with $stitched scan inputs stitched"
  }
}

# Libraries of both corners. The SRAM models, which exist at the typical corner only, are read once
# and serve both, so the constraints' derates on them hold in every scene.
# Libraries of one corner, SS or FF: the fast ones are the slow list with the corner's name changed
proc corner_libraries {corner} {
  global slow_libs
  if {$corner ni {SS FF}} {
    error "no libraries for corner $corner"
  }
  lmap lib $slow_libs { string map [list _SS_ _${corner}_] $lib }
}

proc read_corner_libraries {} {
  global slow_libs fast_libs
  set fast_libs [corner_libraries FF]
  foreach lib $slow_libs {
    read_liberty $lib
  }
  foreach lib $fast_libs {
    if {$lib ni $slow_libs} {
      read_liberty $lib
    }
  }
}

# Each mode at the slow and the fast corner, a mode of its own for each scene. The timer looks up
# the library cells that the constraints name in the first scene, so the fast scenes take the port
# driver again from the fast library, as sign-off's sessions of one corner do. Any warning stops
# the stage, apart from STA-1122, which names four XOR and XNOR cells of the fast RVT library whose
# arcs are grouped otherwise than in the slow one.
proc read_scene_constraints {} {
  global func_sdc port_driver_cell port_driver_pin
  set fast_driver_library [get_name [lindex [get_libs *INVBUF_RVT_FF*] 0]]
  foreach mode {func shift} sdc [list $func_sdc constraints/dsc_shift.sdc] {
    foreach corner {slow fast} {
      read_checked_sdc $sdc ${mode}_$corner {STA-1122}
      if {$corner eq "fast"} {
        set_mode ${mode}_$corner
        set_driving_cell -library $fast_driver_library -lib_cell $port_driver_cell -pin $port_driver_pin [all_inputs]
      }
    }
  }
}

# Scenes of a routed stage, with the extraction of each corner read for its own scenes. Each scene
# stands before its constraints are read, because the port budgets count from the mean clock
# arrival, which the constraints look up in the mode's own scene.
proc define_routed_scenes {stage} {
  global build_dir slow_libs fast_libs
  foreach corner {slow fast} rc {SS FF} libs [list $slow_libs $fast_libs] {
    read_spef -name $corner $build_dir/${stage}_$rc.spef
    foreach mode {func shift} {
      set_mode ${mode}_$corner
      define_scene ${mode}_$corner -mode ${mode}_$corner -liberty $libs -spef $corner
    }
  }
  read_scene_constraints
  return {func_slow func_fast shift_slow shift_fast}
}

# Wires and cells as in the other stages
proc setup_wires {} {
  global platform dont_use_cells signal_layers clock_layers
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_wire_rc -clock -layer M5
  set_dont_use $dont_use_cells
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Free the test ports while slew and load are counted or repaired. Their case analysis hides the
# scan enable and test mode trees from the timer, but sign-off holds those nets to the limits too.
# Reading the constraints again holds the ports once more.
proc free_test_ports {} {
  foreach mode {func_slow func_fast shift_slow shift_fast} {
    set_mode $mode
    unset_case_analysis [get_ports {scan_en scan_mode}]
  }
}

proc electrical_violations {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}

# Arrival of the rising edge at the clock pin of each register and SRAM of a clock, midway between
# early and late
proc register_arrivals {clock scene} {
  set arrivals [dict create]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    with_output_to_variable text {
      report_arrival -scene $scene -digits 3 $pin
    }
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "no rising arrival of $clock at [get_full_name $pin] in scene $scene"
    }
    dict set arrivals [get_full_name $cell] [expr {($early + $late) / 2.0}]
  }
  return $arrivals
}

# Insertion delay and skew of each clock at its registers, SRAMs aside, in each scene given
proc report_clock_arrivals {scenes} {
  set srams [lmap inst [concat [instances_of $::tile_sram] [instances_of $::table_sram]] { $inst getName }]
  foreach scene $scenes {
    foreach clock {clk pclk} {
      set times [dict values [dict remove [register_arrivals $clock $scene] {*}$srams]]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      puts [format "Clock %s in scene %s: %d registers, insertion delay %.1f ps on average, from %.1f to %.1f ps, skew %.1f ps" \
        $clock $scene [llength $times] $mean $low $high [expr {$high - $low}]]
    }
  }
}

# Clock port behind a clock net, through buffers, inverters and clock gates
proc clock_port_of {net} {
  global clock_ports
  if {[info exists clock_ports($net)]} {
    return $clock_ports($net)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set port [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {$port ne "" || ![$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    set input [expr {[string match ICG* [$master getName]] ? "CLK" : "A"}]
    if {![regexp {^(ICG|BUF|INV|CKINV|HB)} [$master getName]]} {
      error "clock net [$net getName] is driven by [[$iterm getInst] getName], a [$master getName]"
    }
    set port [clock_port_of [[[$iterm getInst] findITerm $input] getNet]]
  }
  set clock_ports($net) $port
  return $port
}

# Read and write a whole text file
proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_file {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# Ends of the control paths: registers of the control units, and the ready, APB and status outputs
proc control_ends {} {
  set ends {}
  foreach pin [all_registers -data_pins] {
    foreach unit $::control_units {
      if {[string match $unit.* [get_full_name $pin]]} {
        lappend ends $pin
        break
      }
    }
  }
  concat $ends [get_ports $::control_ports]
}

# Clock pins of the registers at the control ends
proc control_clock_pins {} {
  set pins {}
  foreach end [control_ends] {
    set cell [get_cells -quiet -of_objects $end]
    if {[llength $cell] > 0 && [get_property $cell is_sequential]} {
      lappend pins [get_pins [get_full_name $cell]/CLK]
    }
  }
  lsort -unique $pins
}

# Cells ahead of the control ends, held while the datapath gives its slack to power
proc control_cells {} {
  set cells {}
  foreach cell [get_fanin -to [control_ends] -only_cells -flat] {
    if {[get_full_name $cell] ne ""} {
      lappend cells $cell
    }
  }
  return $cells
}

proc spare_flops {} {
  get_cells -quiet spare_*_sdfh*
}

# Worst setup slack of the control ends and of the other ends, at the slow corner
proc report_setup_bands {label} {
  set control [dict create]
  foreach pin [control_ends] {
    dict set control [get_full_name $pin] 1
  }
  set control_worst 1e9
  set datapath_worst 1e9
  set units [dict create]
  foreach pin [concat [all_registers -data_pins] [all_outputs]] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} {
      continue
    }
    set name [get_full_name $pin]
    if {[dict exists $control $name]} {
      set control_worst [expr {min($control_worst, $slack)}]
      set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "ports"}]
      if {![dict exists $units $unit] || [dict get $units $unit] > $slack} {
        dict set units $unit $slack
      }
    } else {
      set datapath_worst [expr {min($datapath_worst, $slack)}]
    }
  }
  set line [format "Setup bands %s: datapath %.1f ps, control %.1f ps (%s)" $label $datapath_worst $control_worst \
    [join [lmap {unit slack} $units { format "%s %.1f" $unit $slack }] ", "]]
  puts $line
  return $line
}

# Give the slack of paths beyond the band to power: cells move to the next higher threshold on the
# same footprint, SLVT to LVT and then LVT to RVT. Each step goes in batches from the most slack
# down, and the cells of a batch that take a path below the band go back, as does any cell changed
# earlier on such a path or on one of its nets. Clock tree cells, clock gates, spare cells and the
# cells given as held keep theirs.
proc recover_power {band held steps} {
  set block [ord::get_db_block]
  set candidates [threshold_candidates [name_set $held]]
  set total 0
  set changed [dict create]
  set margins {80 50 30 15 5}
  foreach step $steps {
    set step_changed 0
    set eligible {}
    foreach inst $candidates {
      if {[next_master [[$inst getMaster] getName] $step] ne ""} {
        lappend eligible $inst
      }
    }
    foreach margin $margins {
      # Cells that fall short of the last margin never qualify again, since slack only falls
      set batch {}
      set remaining {}
      foreach inst $eligible {
        if {[next_master [[$inst getMaster] getName] $step] eq ""} {
          continue
        }
        set slack [instance_slack $inst]
        if {$slack >= $band + $margin} {
          lappend batch [list $inst [[$inst getMaster] getName]]
        } elseif {$slack >= $band + [lindex $margins end]} {
          lappend remaining $inst
        }
      }
      set eligible $remaining
      foreach entry $batch {
        lassign $entry inst master
        replace_cell [$inst getName] [lindex [get_lib_cells */[next_master $master $step]] 0]
      }

      # Take back the changed cells on every path that now falls below the band
      foreach entry $batch {
        lassign $entry inst master
        if {![dict exists $changed [$inst getName]]} {
          dict set changed [$inst getName] $master
        }
      }
      set kept [expr {[llength $batch] - [take_back_below $band changed]}]
      incr step_changed $kept
    }
    puts "Power recovery: $step_changed cells from $step to the next threshold, worst setup slack [format %.1f [sta::worst_slack -max]] ps"
    incr total $step_changed
  }
  note_changed $changed
  return $total
}

# Keep each changed cell's master from before the stage's first pass, for the last take-back
proc note_changed {changed} {
  dict for {name master} $changed {
    if {![dict exists $::threshold_changed $name]} {
      dict set ::threshold_changed $name $master
    }
  }
}
set ::threshold_changed [dict create]

# After the last pass, take back every cell that any pass of the stage changed on a path below the
# band, on its nets or on the clock leaves of its registers. A pass takes back only its own cells,
# and a path that a later pass slowed can run through cells of an earlier one.
proc restore_band {band} {
  set taken [take_back_below $band ::threshold_changed]
  puts "Power recovery: $taken cells taken back to keep the band of $band ps, worst setup slack [format %.1f [sta::worst_slack -max]] ps"
  return $taken
}

# Instances whose threshold power recovery may change: kit cells other than clock tree cells, clock
# gates, ties, taps, fillers and spares, and none whose name is in the dict skip
proc threshold_candidates {skip} {
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match *_ASAP7_75t_* $master] && ![regexp {^(ICG|TIE|TAP|FILLER|DECAP)} $master] &&
        ![string match spare_* $name] && ![dict exists $skip [string map {\\ {}} $name]] && ![drives_clock $inst]} {
      lappend candidates $inst
    }
  }
  return $candidates
}

# A dict of the cells' full names, for lookup
proc name_set {cells} {
  set names [dict create]
  foreach cell $cells {
    dict set names [get_full_name $cell] 1
  }
  return $names
}

# Whether an instance drives a clock net
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Take back the changed cells (a dict of instance name to former master, in the caller's variable) on
# every path that falls below the band, and on the nets along it, in up to eight rounds. Returns the
# number taken back.
proc take_back_below {band changed_var} {
  upvar 1 $changed_var changed
  set block [ord::get_db_block]
  set taken 0
  for {set round 0} {$round < 8} {incr round} {
    set back [dict create]
    foreach path [find_timing_paths -path_delay max -slack_max $band -group_path_count 2000 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set cells [get_cells -quiet -of_objects $pin]
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] > 0} {
          set cells [concat $cells [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net]]]
        }
        # A register's leaf mates load its clock, so their thresholds move its arrival
        foreach cell [get_cells -quiet -of_objects $pin] {
          set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
          if {[llength $clock_pin] > 0 && [llength [set leaf [get_nets -quiet -of_objects $clock_pin]]] > 0} {
            set cells [concat $cells [get_cells -quiet -of_objects [get_pins -quiet -of_objects $leaf]]]
          }
        }
        foreach cell $cells {
          set name [get_full_name $cell]
          set inst [$block findInst $name]
          if {$inst eq "NULL"} {
            set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
          }
          if {$inst ne "NULL" && [dict exists $changed [$inst getName]]} {
            dict set back [$inst getName] [dict get $changed [$inst getName]]
          }
        }
      }
    }
    if {[dict size $back] == 0} {
      break
    }
    dict for {name master} $back {
      replace_cell $name [lindex [get_lib_cells */$master] 0]
      dict unset changed $name
    }
    incr taken [dict size $back]
  }
  return $taken
}

# The batch recovery above takes back every changed cell on a path that falls below the band, and a
# cell once taken back is not tried again, so slack stays unused on paths near the band. This pass
# tries the cells that are left one at a time, from the most slack down: each moves to the next
# threshold and stays there only if the paths through it keep the band. The take-back above then
# catches paths that a changed input load slowed without running through the cell. Cells in held
# stay as they are; with only given, no other cell is tried. Flops stay too: a flop's clock pin
# loads its leaf, so a flop at another threshold moves the arrival at the leaf's other flops, which
# neither the trial nor the take-back looks at (the worst path fell 0.2 ps below the band so on the
# release 1.3 layout).
proc recover_power_each {band held steps {only {}}} {
  set block [ord::get_db_block]
  set skip [name_set $held]
  set allowed [name_set $only]
  set total 0
  foreach step $steps {
    set trials {}
    foreach inst [threshold_candidates $skip] {
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      if {[next_master $master $step] eq "" || [regexp {^S?DFF?} $master] ||
          ([llength $only] > 0 && ![dict exists $allowed [string map {\\ {}} $name]])} {
        continue
      }
      set slack [instance_slack $inst]
      if {$slack >= $band + 1.0} {
        lappend trials [list $name $master $slack]
      }
    }
    set changed [dict create]
    foreach trial [lsort -real -decreasing -index 2 $trials] {
      lassign $trial name master
      replace_cell $name [lindex [get_lib_cells */[next_master $master $step]] 0]
      if {[instance_slack [$block findInst $name]] < $band} {
        replace_cell $name [lindex [get_lib_cells */$master] 0]
      } else {
        dict set changed $name $master
      }
    }
    set tried [llength $trials]
    set kept [expr {[dict size $changed] - [take_back_below $band changed]}]
    note_changed $changed
    puts "Power recovery, cell by cell: $kept of $tried cells from $step to the next threshold at a band of $band ps, worst setup slack [format %.1f [sta::worst_slack -max]] ps"
    incr total $kept
  }
  return $total
}

# The same cell at the next higher threshold, or nothing
proc next_master {master step} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> base flavor] || $flavor ne $step} {
    return ""
  }
  set name ${base}_ASAP7_75t_[dict get {SL L L R} $flavor]
  if {[llength [get_lib_cells -quiet */$name]] > 0} {
    return $name
  }
  return ""
}


# Worst setup slack of the paths through any pin of an instance
proc instance_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm isOutputSignal] == 0 && [$iterm isInputSignal] == 0} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {[llength $pin] == 0} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Ports whose net meets logic with no buffer between, which setup repair leaves where it takes out a
# port's buffer for slack (rst_n and src_valid at 833 ps). Clock ports and supplies are left out.
proc bare_ports {} {
  set bare {}
  foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$port getName] in {clk pclk}} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        lappend bare [$port getName]
        break
      }
    }
  }
  return $bare
}
