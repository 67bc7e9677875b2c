# Scan chain stitching

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_chains 15
set apb_chain 15

# Index of a point on a Hilbert curve of 2^order by 2^order cells
proc hilbert_index {x y order} {
  set size [expr {1 << $order}]
  set index 0
  for {set step [expr {$size >> 1}]} {$step > 0} {set step [expr {$step >> 1}]} {
    set right [expr {($x & $step) > 0}]
    set up [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $right) ^ $up)}]
    if {!$up} {
      if {$right} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Sort the scan flops by clock and by place along the curve. A synchronizer's first stage and its
# second stage form one link, so that no chain ends on the first. Bus bits in the names may be escaped.
set flops {}
set first_stages {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {[regexp {^(.*\.u_\w*sync\w*)\.stage1((?:\\?\[\d+\\?\])?)(\$.*)$} [$inst getName] -> prefix bit suffix]} {
      lappend first_stages $inst
    } else {
      lappend flops $inst
    }
  }
}
set links {}
set paired {}
foreach inst $first_stages {
  regexp {^(.*\.u_\w*sync\w*)\.stage1((?:\\?\[\d+\\?\])?)(\$.*)$} [$inst getName] -> prefix bit suffix
  set second [$block findInst "$prefix.q$bit$suffix"]
  if {$second eq "NULL"} {
    error "no second stage for synchronizer flop [$inst getName]"
  }
  lappend links [list $inst $second]
  dict set paired $second 1
}
foreach inst $flops {
  if {![dict exists $paired $inst]} {
    lappend links [list $inst]
  }
}
set width [expr {double([$core dx])}]
set height [expr {double([$core dy])}]
set sorted [dict create clk {} pclk {}]
foreach link $links {
  set clock [clock_port_of [[[lindex $link 0] findITerm CLK] getNet]]
  foreach inst $link {
    if {[clock_port_of [[$inst findITerm CLK] getNet]] ne $clock} {
      error "synchronizer stages [[lindex $link 0] getName] and [$inst getName] are on different clocks"
    }
  }
  if {![dict exists $sorted $clock]} {
    error "scan flop [[lindex $link 0] getName] is clocked from $clock"
  }
  lassign [[lindex $link 0] getLocation] x y
  set column [expr {min(255, int(256 * ($x - [$core xMin]) / $width))}]
  set row [expr {min(255, int(256 * ($y - [$core yMin]) / $height))}]
  dict lappend sorted $clock [list [hilbert_index $column $row 8] $link]
}

# Cut the core clock's order into chains of equal length, keeping each link whole
set chains {}
set core_links [lmap entry [lsort -integer -index 0 [dict get $sorted clk]] { lindex $entry 1 }]
set core_flops [llength [concat {*}$core_links]]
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
set apb_links [lmap entry [lsort -integer -index 0 [dict get $sorted pclk]] { lindex $entry 1 }]
lappend chains [concat {*}$apb_links]

# Take the scan outputs off the tie and buffers that held them low
set removed 0
for {set index 0} {$index < [llength $chains]} {incr index} {
  set port [$block findBTerm "scan_out\[$index\]"]
  set net [$port getNet]
  $port disconnect
  while {$net ne "NULL"} {
    set loads [llength [$net getBTerms]]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "NULL"} {
      break
    }
    odb::dbNet_destroy $net
    set net NULL
    if {[regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
      set input [$driver findITerm A]
      if {$input ne "NULL"} {
        set net [$input getNet]
      }
      odb::dbInst_destroy $driver
      incr removed
    }
  }
}

# Join each chain from its scan input to its scan output, scan_en already on every SE
set report [open $build_dir/scan_chains.txt w]
puts $report "# Scan chains of dsc, written by flow/scan_stitch.tcl"
puts $report "# A flop takes its SI from the previous flop's QN, so it holds the bit from scan_in"
puts $report "# inverted once for each flop before it; scan_out gives the last flop's bit inverted once more."
puts $report "# chain position instance inverted"
set index 0
foreach chain $chains {
  set port [$block findBTerm "scan_in\[$index\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $port connect $net
  }
  set position 0
  set length 0.0
  set previous ""
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$previous ne ""} {
      lassign [$previous getLocation] x0 y0
      lassign [$inst getLocation] x1 y1
      set length [expr {$length + (abs($x1 - $x0) + abs($y1 - $y0)) / double([$block getDbUnitsPerMicron])}]
    }
    puts $report [format "%d %d %s %s" $index $position [$inst getName] [expr {$position % 2 ? "yes" : "no"}]]
    set previous $inst
    incr position
  }
  [$block findBTerm "scan_out\[$index\]"] connect $net
  puts [format "Scan chain %2d: %4d flops on %s, %6.0f um between flops, scan_out %s" \
    $index $position [expr {$index == $apb_chain ? "pclk" : "clk"}] $length [expr {$position % 2 ? "inverted" : "not inverted"}]]
  incr index
}
close $report
puts "Scan stitch: [llength [concat {*}$chains]] flops in [llength $chains] chains, [llength $first_stages] synchronizer first stages each followed by its second, $removed tie cells and buffers removed"

# Stop on a flop left out, a chain that ends on a synchronizer's first stage or an unbalanced chain
set stitched 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
      error "scan flop [$inst getName] has no scan input"
    }
    incr stitched
  }
}
if {$stitched != [llength [concat {*}$chains]]} {
  error "$stitched scan flops, [llength [concat {*}$chains]] in chains"
}
set lengths [lmap chain [lrange $chains 0 end-1] { llength $chain }]
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 2} {
  error "core chains from [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
}
foreach chain $chains {
  if {[lsearch -exact $first_stages [lindex $chain end]] >= 0} {
    error "a chain ends on synchronizer stage [[lindex $chain end] getName]"
  }
}
