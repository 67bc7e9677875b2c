# Flow settings by stage

# Platform and views
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} { string cat $platform/lef/asap7sc7p5t_28_ ${vt} _1x_220121a.lef }]
set macro_lefs [list $platform/lef/fakeram_256x128.lef $platform/lef/fakeram_256x64.lef]
set slow_libs {}
foreach vt {L R SL} {
  lappend slow_libs {*}[lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_SS_nldm_2*.lib*]]
}
lappend slow_libs $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram_256x64.lib

# Grade, build folder and constraints. The grade's period is set in constraints/dsc_grade.sdc.
if {![info exists ::env(DSC_GRADE)] || $::env(DSC_GRADE) ni {dsc dsc_fast}} {
  error "DSC_GRADE must name the grade, dsc or dsc_fast"
}
set grade $::env(DSC_GRADE)
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$grade"}]
set func_sdc constraints/dsc_func.sdc

# Outline, beside the grade: landscape for both grades of the base block, portrait for the derivative
# of the 1.0 GHz grade. Each outline's size and rules stand in flow/outlines.toml, which the
# floorplan and spare checks read too.
proc read_outline {path name} {
  set values [dict create]
  set table ""
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#" || [regexp {^\[(\w+)\]$} $line -> table]} {
      continue
    }
    if {$table ne $name} {
      continue
    }
    if {![regexp {^(\w+)\s*=\s*(.+)$} $line -> key value]} {
      error "outlines: cannot read the line '$line' of $path"
    }
    dict set values $key [string map {\" "" , " " [ "" ] ""} $value]
  }
  if {[dict size $values] == 0} {
    error "outlines: no outline $name in $path"
  }
  return $values
}
set outline [expr {[info exists ::env(DSC_OUTLINE)] ? $::env(DSC_OUTLINE) : "landscape"}]
if {$outline ni {landscape portrait}} {
  error "DSC_OUTLINE must name the outline, landscape or portrait"
}
set outline_rules [read_outline flow/outlines.toml $outline]

# Threads, fixed so that results repeat
set threads 4

# Cells kept out of layout: small cells that crowd routing, latches, negative-edge flops, flops
# without a scan twin and flops of the other thresholds
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DHL* DLL* DFFL* SDFL* DFFHQx4* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL}

# HB delay cells, freed for hold repair at the SRAM inputs, where one replaces several buffers
set hold_cells {HB1xp67* HB2xp67* HB3xp67* HB4xp67*}

# Floorplan size: the outline's core inside a margin of 2.16 um, planned at 46% starting
# utilization. The landscape core is release 1.1's, 246.672 x 162.000 um at about 3:2, at both
# grades; the portrait core keeps its area in 161.568 x 247.32 um at about 2:3.
set target_utilization 0.46
set core_width [dict get $outline_rules core_width]
set core_height [dict get $outline_rules core_height]
set core_margin 2.16

# SRAM row and channels, in um
set tile_sram fakeram_256x128
set table_sram fakeram_256x64
set pin_channel 5.4
set outer_channel 5.4
set row_halo 1.08

# Pin layers. North and south pins stay on M5 alone, since no mirrored placement puts both M5 and M7
# pins on their tracks (offsets of 12 and 16 nm on pitches of 48 and 64 nm).
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5}

# Spare cells: 37 clusters of 15, in LVT like the flops, about 1% of the placed cells. The kit has no
# two-input mux, so the AO22 serves with one of the inverters.
set spare_columns 10
set spare_cells {INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L NAND2x1_ASAP7_75t_L
  NOR2x1_ASAP7_75t_L AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L AOI22x1_ASAP7_75t_L AO22x1_ASAP7_75t_L
  XOR2x1_ASAP7_75t_L SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L}

# Taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set supply_top_layer M9

# Placement
set place_density 0.50

# Global route: shares of M2 and M3 kept for pin access (see flow/route.tcl). M2 keeps less where
# the route stage left a gcell edge over. In the portrait outline, M2 edges between the middle band
# and the center columns stood one track over at 20% and again at 15%, and in the 1.2 GHz grade one
# M2 edge of the window stood one track over at 20%.
set m2_adjustment 0.2
set m3_adjustment 0.1
if {$outline eq "portrait"} {
  set m2_adjustment 0.1
} elseif {$grade eq "dsc_fast"} {
  set m2_adjustment 0.15
}

# Fill, each gap with the threshold implant of its neighbours. Plain fillers only: the decap cells
# carry M1 shapes of their own, which the routed wires were not kept clear of.
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Power recovery at the clock tree stage: the setup bands at SS on placement wires, which read the
# worst path about 25 ps below the routed layout. The control units are where a metal ECO lands.
set control_units {u_regs u_cmd_in u_apb_bridge u_core_reset_sync u_apb_reset_sync}
set control_ports {src_ready cmd_ready apb_* sts_*}
set datapath_band_placed 20
set control_band_placed 110

# and at the ECO stage on the extraction, timed as sign-off times it, with the control band there.
# The ECO's hold padding then takes 1 to 4 ps of setup, which the band leaves above the target.
set datapath_band_routed 23
set control_band_routed 125

# Setup slack that the ECO's repairs keep: at 833 ps its hold repair put a 122 ps hold cell on the
# table SRAM's address and left the path at +10.3 ps, where the target is +10 ps
set eco_setup_margin 21

# Hold is repaired ahead of setup at the clock tree stage (see flow/cts.tcl)
set hold_before_setup 1

# The 1.2 GHz grade's datapath target is +10 ps, and its control paths keep no band of their own:
# a metal ECO on that grade is timed at it, so they take the datapath's band
if {$grade eq "dsc_fast"} {
  set datapath_band_placed 10
  set datapath_band_routed 18
  set control_band_placed $datapath_band_placed
  set control_band_routed $datapath_band_routed
  set eco_setup_margin 12
  # At 1.2 GHz the tree stage's setup repair put 297 hold buffers at 163 ends in sign-off run 9.
  # Repaired first, while the cells still stand at their fastest thresholds, hold took 907 delay
  # cells there, and the layout ended with about 300 more cells after the ECO stage
  # (trial-hold-first-fast in the run table), against a placed-cell target that it already misses.
  set hold_before_setup 0
}
set rvt_flops {SDF*_ASAP7_75t_R}

# Clock tree: SLVT buffers for a short insertion delay, clusters sized for the dense center column.
# The landscape 1.0 GHz grade, whose power target is the tightest, takes LVT buffers at the cost of
# about 70 ps more insertion delay, since an SLVT buffer takes about 35% more internal energy a
# transition at SS. With them the portrait outline missed its setup target and the 1.2 GHz grade
# placed more cells, so both keep SLVT (runs/clock-power.rst).
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set tree_root_buffer BUFx24_ASAP7_75t_SL
if {$grade eq "dsc" && $outline eq "landscape"} {
  set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
  set tree_root_buffer BUFx24_ASAP7_75t_L
}
set tree_cluster_size 32
set tree_cluster_diameter 40

# Timing scenes: the port driver of the constraints, looked up again in the fast library
set port_driver_cell BUFx4_ASAP7_75t_R
set port_driver_pin Y

# Options of the layout tool's own, set by its hook file, and empty without it
set tree_options {}
set hold_repair_options {}
set routed_timing_commands {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}
