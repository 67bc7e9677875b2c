# Die-shift compensator, functional mode

# Clocks, the core period from the grade table
source constraints/dsc_grade.sdc
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# Scan shift and test mode are held off in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source constraints/dsc_common.sdc

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# Source stream, west edge
set_input_delay {*}$core_outside -max 400 [get_ports {src_valid src_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {src_valid src_data[*]}]
set_output_delay {*}$core_outside -max 400 [get_ports src_ready]
set_output_delay {*}$core_outside -min 0 [get_ports src_ready]

# Run commands, north edge
set_input_delay {*}$core_outside -max 500 [get_ports {cmd_valid cmd_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {cmd_valid cmd_data[*]}]
set_output_delay {*}$core_outside -max 500 [get_ports cmd_ready]
set_output_delay {*}$core_outside -min 0 [get_ports cmd_ready]

# Pixel port, east edge
set_output_delay {*}$core_outside -max 450 [get_ports {pix_valid pix_data[*] pix_overflow}]
set_output_delay {*}$core_outside -min 0 [get_ports {pix_valid pix_data[*] pix_overflow}]

# APB and status, south edge
set apb_inputs [get_ports {apb_psel apb_pwrite apb_pwdata[*]}]
for {set bit 2} {$bit < 12} {incr bit} {
  lappend apb_inputs {*}[get_ports apb_paddr\[$bit\]]
}
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
# apb_penable and apb_paddr[1:0] reach no register, since the bridge takes word addresses and starts
# on psel. After the tree a delay from the mean's reference pin turns a port without loads into an
# unconstrained endpoint, so these keep their budget on the plain clock.
set apb_unread [get_ports {apb_penable apb_paddr[0] apb_paddr[1]}]
set_input_delay -clock pclk -max 5000 $apb_unread
set_input_delay -clock pclk -min 0 $apb_unread
set_output_delay {*}$apb_outside -max 5000 [get_ports {apb_prdata[*] apb_pready apb_pslverr sts_irq sts_active}]
set_output_delay {*}$apb_outside -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr sts_irq sts_active}]

# Scan ports, south edge, chains 0 to 14 on clk and chain 15 on pclk
set core_scan_inputs [get_ports {scan_en scan_mode}]
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_inputs {*}[get_ports scan_in\[$chain\]]
  lappend core_scan_outputs {*}[get_ports scan_out\[$chain\]]
}
set_input_delay {*}$core_outside -max 500 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 500 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$apb_outside -max 500 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_outside -max 500 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[15]}]

# Resets
# rst_n and presetn are asynchronous. They clear the reset synchronizers at once, and the ready
# outputs, which are gated by the synchronized reset, fall with them. The scan_mode bypass is cut by
# the case analysis above. Bound each reset to one period of its own clock: a reset that falls one
# period before an edge then reaches every synchronizer, and the ready outputs within their budget
# outside, by that edge.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
# The APB reset gets one APB period on the same terms
set_max_delay -ignore_clock_latency 10000 -from [get_ports presetn]
# An asynchronous assertion has no hold or removal requirement against either clock
set_false_path -hold -from [get_ports {rst_n presetn}]

# Crossings between clk and pclk
# Every crossing goes through a two-stage synchronizer or carries data that the source holds stable
# until the synchronized handshake samples it. Bound the data to one core period so that it settles
# before that sample and the first synchronizer stages keep their resolution time.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks pclk]
# The same bound applies from the APB side into the core
set_max_delay -ignore_clock_latency $core_period -from [get_clocks pclk] -to [get_clocks clk]
# The clocks have no phase relation, so a hold check between them is meaningless
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# The same holds from the APB side into the core
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
