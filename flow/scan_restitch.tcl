# Scan chains stitched again along the clock tree

# A chain stitched before the tree often joins flops of different leaves, and where the next flop's
# clock comes later, shift-mode hold repair pads its scan input. Each chain now runs through one leaf
# after another, and from a leaf to the nearest one whose clock comes no later, where there is one
# close by. The ports, the chain count, the balance and the synchronizer links stay as stitched.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set chain_count 16
set apb_chain 15
set later_allowed 2.0
set reach 60.0

# Note the net into each chain's first scan input, and the buffer that drives each scan output. Only
# that buffer moves to the new last flop, because a buffer further back may also drive functional
# loads of the old last flop.
proc output_buffer {port_name} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]] && [llength [$net getITerms]] == 1} {
      return [$inst findITerm A]
    }
  }
  error "scan output $port_name is not driven by a buffer of its own"
}

# A flop whose output reaches a functional output port directly or through one buffer
proc port_register {inst} {
  foreach pin {QN Q} {
    set output [$inst findITerm $pin]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set nets [list [$output getNet]]
    foreach iterm [[$output getNet] getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$load getMaster] getName]] && [[$load findITerm Y] getNet] ne "NULL"} {
        lappend nets [[$load findITerm Y] getNet]
      }
    }
    foreach net $nets {
      foreach port [$net getBTerms] {
        if {![string match scan_out* [$port getName]]} {
          return 1
        }
      }
    }
  }
  return 0
}

set tails {}
set heads {}
for {set index 0} {$index < $chain_count} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  set head NULL
  set net [$port getNet]
  while {$head eq "NULL"} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
        set head $net
      } elseif {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$head eq "NULL"} {
      if {$next eq "NULL"} {
        error "scan input scan_in\[$index\] reaches no scan flop"
      }
      set net $next
    }
  }
  lappend heads $head
  lappend tails [output_buffer "scan_out\[$index\]"]
}

# Group the flops into links, a synchronizer's first stage with its second, as at stitching
set links {}
set paired {}
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lappend flops $inst
  if {[regexp {^(.*\.u_\w*sync\w*)\.stage1((?:\\?\[\d+\\?\])?)(\$.*)$} [$inst getName] -> prefix bit suffix]} {
    set second [$block findInst "$prefix.q$bit$suffix"]
    if {$second eq "NULL"} {
      error "no second stage for synchronizer flop [$inst getName]"
    }
    lappend links [list $inst $second]
    dict set paired $second 1
  }
}
foreach inst $flops {
  if {![dict exists $paired $inst] && ![regexp {\.u_\w*sync\w*\.stage1} [$inst getName]]} {
    lappend links [list $inst]
  }
}

# Clock arrival of each flop at the fast corner, where hold binds
set arrival [dict create]
foreach clock {clk pclk} {
  set arrival [dict merge $arrival [register_arrivals $clock fast]]
}

# Gather the links by leaf, the net on their first flop's clock pin
set leaves [dict create]
foreach link $links {
  set first [lindex $link 0]
  set leaf [[$first findITerm CLK] getNet]
  set clock [clock_port_of $leaf]
  if {$clock ni {clk pclk}} {
    error "scan flop [$first getName] is clocked from $clock"
  }
  dict lappend leaves $leaf $link
}

proc place_of {inst} {
  lassign [$inst getLocation] x y
  list [expr {$x / double($::units)}] [expr {$y / double($::units)}]
}

proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# Describe each leaf by its centre, clock and mean arrival
set leaf_data [dict create clk {} pclk {}]
dict for {leaf members} $leaves {
  set sum_x 0.0
  set sum_y 0.0
  set sum_t 0.0
  set count 0
  foreach link $members {
    foreach inst $link {
      lassign [place_of $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      set sum_t [expr {$sum_t + [dict get $arrival [string map {\\ {}} [$inst getName]]]}]
      incr count
    }
  }
  set clock [clock_port_of $leaf]
  dict lappend leaf_data $clock [list $leaf [expr {$sum_x / $count}] [expr {$sum_y / $count}] [expr {$sum_t / $count}]]
}

# Order the leaves of one clock: from each, to the nearest leaf within reach whose clock comes no
# later, else to the nearest leaf of all
proc order_leaves {entries} {
  set left $entries
  set start 0
  for {set i 1} {$i < [llength $left]} {incr i} {
    if {[lindex $left $i 3] > [lindex $left $start 3]} {
      set start $i
    }
  }
  set current [lindex $left $start]
  set left [lreplace $left $start $start]
  set order [list $current]
  set resets 0
  while {[llength $left] > 0} {
    set best -1
    set best_distance 1e9
    set nearest -1
    set nearest_distance 1e9
    for {set i 0} {$i < [llength $left]} {incr i} {
      set entry [lindex $left $i]
      set gap [distance [lrange $current 1 2] [lrange $entry 1 2]]
      if {$gap < $nearest_distance} {
        set nearest $i
        set nearest_distance $gap
      }
      if {$gap < $best_distance && $gap <= $::reach && [lindex $entry 3] <= [lindex $current 3] + $::later_allowed} {
        set best $i
        set best_distance $gap
      }
    }
    if {$best < 0} {
      set best $nearest
      incr resets
    }
    set current [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend order $current
  }
  return [list $order $resets]
}

# Within a leaf, take each next link nearest to the last flop
proc order_links {members from} {
  set order {}
  while {[llength $members] > 0} {
    set best 0
    set best_distance 1e9
    for {set i 0} {$i < [llength $members]} {incr i} {
      set gap [distance $from [place_of [lindex $members $i 0]]]
      if {$gap < $best_distance} {
        set best $i
        set best_distance $gap
      }
    }
    set link [lindex $members $best]
    set members [lreplace $members $best $best]
    lappend order $link
    set from [place_of [lindex $link end]]
  }
  return $order
}

set ordered [dict create]
foreach clock {clk pclk} {
  lassign [order_leaves [dict get $leaf_data $clock]] order resets
  set from [lrange [lindex $order 0] 1 2]
  set sequence {}
  foreach entry $order {
    set members [order_links [dict get $leaves [lindex $entry 0]] $from]
    lappend sequence {*}$members
    set from [place_of [lindex $members end end]]
  }
  dict set ordered $clock $sequence
  puts [format "Scan restitch: %s, %d leaves, %d steps to a leaf whose clock comes later or lies beyond %.0f um" \
    $clock [llength $order] $resets $reach]
}

# Cut the core clock's order into chains of equal length, keeping each link whole
set core_chains [expr {$chain_count - 1}]
set core_links [dict get $ordered clk]
set core_flops [llength [concat {*}$core_links]]
set chains {}
set chain {}
set done 0
foreach link $core_links {
  if {[llength $chains] < $core_chains - 1 && [llength $chain] > 0 &&
      $done + [llength $chain] + [llength $link] / 2.0 > $core_flops * ([llength $chains] + 1.0) / $core_chains} {
    lappend chains $chain
    incr done [llength $chain]
    set chain {}
  }
  lappend chain {*}$link
}
lappend chains $chain
lappend chains [concat {*}[dict get $ordered pclk]]

# Split each chain into its links, a synchronizer's first stage with its second
proc links_of {chain} {
  set links {}
  set link {}
  foreach inst $chain {
    lappend link $inst
    if {![regexp {\.u_\w*sync\w*\.stage1} [$inst getName]]} {
      lappend links $link
      set link {}
    }
  }
  return $links
}
set chain_links [lmap chain $chains { links_of $chain }]

# Centre of a port's pin
proc pin_place {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]
}

# End each chain on a flop beside its scan output pin, whose path in functional mode then keeps its
# budget without a string of buffers (design review of the 1.2 GHz grade plan, F1). The flop nearest
# the pin among the links of the chains of its clock changes places with the chain's last link; a
# synchronizer link, a spare flop, which a metal ECO may take, a port register, whose scan output would stand for the port's inverse in the
# timing model, and an end already chosen do not move. The chain lengths stay as they were.
set chosen [dict create]
for {set index 0} {$index < $chain_count} {incr index} {
  set pin [pin_place "scan_out\[$index\]"]
  set group [list $apb_chain]
  if {$index != $apb_chain} {
    set group {}
    for {set other 0} {$other < $apb_chain} {incr other} {
      lappend group $other
    }
  }
  set candidates {}
  foreach other $group {
    set position 0
    foreach link [lindex $chain_links $other] {
      if {[llength $link] == 1 && ![dict exists $chosen [lindex $link 0]]} {
        lappend candidates [list [distance $pin [place_of [lindex $link 0]]] $other $position]
      }
      incr position
    }
  }
  set last [expr {[llength [lindex $chain_links $index]] - 1}]
  set found 0
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate gap other position
    set flop [lindex $chain_links $other $position 0]
    if {[string match spare_* [$flop getName]] || [port_register $flop]} {
      continue
    }
    if {[llength [lindex $chain_links $index $last]] != 1 && $other != $index} {
      continue
    }
    set old_end [lindex $chain_links $index $last]
    lset chain_links $index $last [list $flop]
    lset chain_links $other $position $old_end
    dict set chosen $flop 1
    set found 1
    puts [format "Scan restitch: chain %2d ends on %s, %.1f um from scan_out\[%d\]" $index [$flop getName] $gap $index]
    break
  }
  if {!$found} {
    error "no flop can end chain $index beside its scan output"
  }
}
set chains [lmap links $chain_links { concat {*}$links }]

# Take every scan input and chain end off its net
foreach inst $flops {
  [$inst findITerm SI] disconnect
}
foreach tail $tails {
  $tail disconnect
}

# Join each chain from its head net to its scan output
set report [open $build_dir/scan_chains.txt w]
puts $report "# Scan chains of dsc, written by flow/scan_restitch.tcl"
puts $report "# A flop takes its SI from the previous flop's QN, so it holds the bit from scan_in"
puts $report "# inverted once for each flop before it; scan_out gives the last flop's bit inverted once more."
puts $report "# chain position instance inverted"
set total_length 0.0
for {set index 0} {$index < $chain_count} {incr index} {
  set net [lindex $heads $index]
  set previous ""
  set position 0
  set length 0.0
  foreach inst [lindex $chains $index] {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$previous ne ""} {
      set length [expr {$length + [distance [place_of $previous] [place_of $inst]]}]
    }
    puts $report [format "%d %d %s %s" $index $position [$inst getName] [expr {$position % 2 ? "yes" : "no"}]]
    set previous $inst
    incr position
  }
  [lindex $tails $index] connect $net
  set total_length [expr {$total_length + $length}]
  puts [format "Scan chain %2d: %4d flops, %6.0f um between flops, scan_out %s" \
    $index $position $length [expr {$position % 2 ? "inverted" : "not inverted"}]]
}
close $report

# Remove buffers that fed only scan inputs of the old order
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV)} $master] || [string match spare_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
      continue
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set again 1
  }
}
puts [format "Scan restitch: %d flops in %d chains, %.0f um between flops in all, %d buffers left without a load removed" \
  [llength [concat {*}$chains]] [llength $chains] $total_length $removed]

# Stop on a flop left out, an unbalanced chain or a chain that ends on a synchronizer's first stage
foreach inst $flops {
  if {[[$inst findITerm SI] getNet] eq "NULL"} {
    error "scan flop [$inst getName] has no scan input"
  }
}
set lengths [lmap chain [lrange $chains 0 end-1] { llength $chain }]
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 2} {
  error "core chains from [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
}
foreach chain $chains {
  if {[regexp {\.u_\w*sync\w*\.stage1} [[lindex $chain end] getName]]} {
    error "a chain ends on synchronizer stage [[lindex $chain end] getName]"
  }
  if {[port_register [lindex $chain end]]} {
    error "a chain ends on port register [[lindex $chain end] getName]"
  }
}
