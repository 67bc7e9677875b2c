# Synthesis of dsc

lassign $argv build_dir
set rtl_files [lrange $argv 1 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
file mkdir $build_dir

set_thread_count 4

# Read the slow corner, standard cells first since they set the units
foreach vt {L R SL} {
  read_liberty $nldm/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
  read_liberty $nldm/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
}
read_liberty $nldm/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $nldm/fakeram_256x128.lib
read_liberty $nldm/fakeram_256x64.lib

# Read the wires of the process
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
flow_source $platform/setRC.tcl

# Bar the small cells that crowd routing, latches and negative-edge flops
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DHL* DLL* DFFL* SDFL*}

# Bar scan flops, which replace plain ones after the floorplan, and DFFHQx4, which has no scan twin
set_dont_use {SDF* DFFHQx4*}

# Take flops from the first threshold only; the RVT sequential library serves the instantiated clock gate
set_dont_use {DFF*_ASAP7_75t_R}

# Keep every register of the source, with the polarity that it stores
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the units' names on their cells
set_keep_hierarchy -all -across

# Take the grade's core period from the grade table, which stops on a missing or unknown grade
source constraints/dsc_grade.sdc

read_rtl -top dsc {*}$rtl_files
read_sdc -read_dir /opt/signoff constraints/dsc_func.sdc

# Stop unless the constraints gave the grade's core clock, since an SDC command that fails here is
# only a warning (SDC-002)
set core_clock [get_clocks -quiet clk]
if {[llength $core_clock] != 1 || abs([get_property [lindex $core_clock 0] period] - $core_period) > 0.001} {
  error "the constraints did not give clk the $::env(DSC_GRADE) grade's period of $core_period ps"
}
puts "Core clock: $core_period ps, grade $::env(DSC_GRADE)"

# Hold the grade's netlist: build the sums, products and other operators as the held netlist built
# them. The clock is out of reach at synthesis (FLOW-042), so without the hold an edit of one unit
# draws every unit's operators and threshold mix anew. The held record is what report_choices wrote for
# that netlist; make synth-hold refreshes it from the build, and make check-hold tells whether it is
# current.
set hold_choices tools/hold/$::env(DSC_GRADE).choices
if {![file readable $hold_choices]} {
  error "no held record for the $::env(DSC_GRADE) grade: $hold_choices"
}
synthesize -stages $build_dir/synth_stages -like $hold_choices
report_results
report_results > $build_dir/synth_results.txt
report_cell_usage -flat > $build_dir/synth_cells.txt
report_estimate > $build_dir/synth_estimate.txt
report_checks -path_count 20 > $build_dir/synth_paths.txt
write_register_record -flat $build_dir/synth_registers.tsv
write_netlist -flat -paths $build_dir/synth.v
report_choices > $build_dir/synth_choices.txt
write_reference -findings $build_dir/synth_reference.findings $build_dir/synth_reference.v
