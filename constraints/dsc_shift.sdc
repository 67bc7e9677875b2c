# Die-shift compensator, scan shift mode

# Clocks, both shifting at 200 MHz from the tester
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]

# Shift mode: every scan flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# Test mode: the tester drives both resets past the synchronizers
set_case_analysis 1 [get_ports scan_mode]

source constraints/dsc_common.sdc

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# Core ports, the core reset and chains 0 to 14
set core_inputs [get_ports {rst_n src_valid src_data[*] cmd_valid cmd_data[*] scan_en scan_mode}]
set core_outputs [get_ports {src_ready cmd_ready pix_valid pix_data[*] pix_overflow}]
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_inputs {*}[get_ports scan_in\[$chain\]]
  lappend core_outputs {*}[get_ports scan_out\[$chain\]]
}
set_input_delay {*}$core_outside -max 2000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# APB ports, the APB reset and chain 15
set apb_inputs [get_ports {presetn apb_psel apb_pwrite apb_pwdata[*] scan_in[15]}]
for {set bit 2} {$bit < 12} {incr bit} {
  lappend apb_inputs {*}[get_ports apb_paddr\[$bit\]]
}
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr sts_irq sts_active scan_out[15]}]
set_input_delay {*}$apb_outside -max 2000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
# apb_penable and apb_paddr[1:0] reach no register. After the tree a delay from the mean's reference
# pin turns a port without loads into an unconstrained endpoint, so these keep the plain clock.
set apb_unread [get_ports {apb_penable apb_paddr[0] apb_paddr[1]}]
set_input_delay -clock pclk -max 2000 $apb_unread
set_input_delay -clock pclk -min 0 $apb_unread
set_output_delay {*}$apb_outside -max 2000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Crossings between clk and pclk
# No chain mixes the clocks, and the tester runs them apart. Bound the crossings to one shift period,
# which also covers rst_n where it reaches the APB side's core-reset flag through both reset bypasses
# with its 2000 ps outside.
set_max_delay -ignore_clock_latency 5000 -from [get_clocks clk] -to [get_clocks pclk]
# The same bound applies from the APB side into the core
set_max_delay -ignore_clock_latency 5000 -from [get_clocks pclk] -to [get_clocks clk]
# The clocks have no phase relation, so a hold check between them is meaningless
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# The same holds from the APB side into the core
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
