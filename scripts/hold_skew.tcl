# Clock skew at the data inputs that hold repair padded

source flow/settings.tcl
source flow/lib.tcl

foreach name {SKEW_DB SKEW_SPEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "hold-skew: FAIL, cannot run: $name is not set or names no file"
    exit 2
  }
}

# Read the layout at FF, where hold binds, with its extraction
read_db $::env(SKEW_DB)
foreach library [corner_libraries FF] {
  read_liberty $library
}
set ::clock_tree_built 1
setup_timing
read_spef $::env(SKEW_SPEF)

# Clock arrival at a register's clock pin, midway between early and late
proc arrival_at {cell} {
  set pin [get_pins -quiet [get_full_name $cell]/CLK]
  if {[llength $pin] == 0} {
    return ""
  }
  with_output_to_variable text {
    report_arrival -digits 3 $pin
  }
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

# For each data input behind a hold buffer: how much later its clock comes than the earliest
# launching register's
set skews {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set data [$inst findITerm D]
  set net [$data getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
    }
  }
  if {![string match hold* $driver]} {
    continue
  }
  set capture [get_cells [$inst getName]]
  set capture_time [arrival_at $capture]
  set earliest ""
  foreach start [get_fanin -to [get_pins [$inst getName]/D] -startpoints_only -only_cells -flat] {
    set time [arrival_at $start]
    if {$time ne "" && ($earliest eq "" || $time < $earliest)} {
      set earliest $time
    }
  }
  if {$capture_time ne "" && $earliest ne ""} {
    lappend skews [expr {$capture_time - $earliest}]
  }
}
set bins [dict create]
foreach skew $skews {
  set bin [expr {$skew < 0 ? "below 0" : ($skew < 5 ? "0 to 5" : ($skew < 10 ? "5 to 10" : ($skew < 15 ? "10 to 15" : "15 and more")))}]
  dict incr bins $bin
}
puts "hold-skew: $::env(SKEW_DB): [llength $skews] padded data inputs, capture clock later than the earliest launch by (ps):"
foreach bin {"below 0" "0 to 5" "5 to 10" "10 to 15" "15 and more"} {
  puts [format "hold-skew:   %-12s %5d" $bin [expr {[dict exists $bins $bin] ? [dict get $bins $bin] : 0}]]
}
