# slc_top, scan shift mode (ps, fF)

# Both clocks at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 28 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Reset synchronizers bypassed in test mode
set_case_analysis 1 [get_ports test_mode]
# Scan enable high: every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# Both resets held inactive while the chains shift, as the shift procedure requires. With
# the synchronizers bypassed a reset pin reaches flop data inputs directly, which no flop
# takes in shift, and without this its hold was timed from the register clock's mean into core
# flops about 450 ps later.
set_case_analysis 1 [get_ports {rst_n reg_rst_n}]

# Loads and drivers
set_load 4 [all_outputs]
set_load 8 [get_ports {axi_arvalid axi_arid[*] axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_rready}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# On-chip variation; the SRAMs and their 10% derate are inside the partitions' views
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Every port gets 3 ns in shift
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# Ports of the core domain
set core_in [get_ports {line_toggle axi_arready axi_rvalid axi_rid[*] axi_rdata[*] axi_rresp[*] axi_rlast pose_valid pose_data[*] pix_ready}]
set core_out [get_ports {axi_arvalid axi_arid[*] axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_rready pose_ready pix_valid pix_data[*] pix_eol pix_eos}]
set_input_delay {*}$outside -max 3000 $core_in
set_input_delay {*}$outside -min 0 $core_in
set_output_delay {*}$outside -max 3000 $core_out
set_output_delay {*}$outside -min 0 $core_out

# Ports of the register domain
set reg_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register -max 3000 $reg_in
set_input_delay {*}$register -min 0 $reg_in
set_output_delay {*}$register -max 3000 $reg_out
set_output_delay {*}$register -min 0 $reg_out

# Chain ends, each on its own chain's clock: chains 0 to 34 shift on clk and chain 35 on
# reg_clk. Timed against both, chains 32 to 34 missed hold by 400 ps from the register
# clock's mean at their first flops, and scan_out[35] by 210 ps against the core clock's.
set core_chain_in {}
set core_chain_out {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend core_chain_in [get_ports "scan_in\[$chain\]"]
  lappend core_chain_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$outside -max 3000 $core_chain_in
set_input_delay {*}$outside -min 0 $core_chain_in
set_output_delay {*}$outside -max 3000 $core_chain_out
set_output_delay {*}$outside -min 0 $core_chain_out
set_input_delay {*}$register -max 3000 [get_ports {scan_in[35]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$register -max 3000 [get_ports {scan_out[35]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[35]}]

# Clock domain crossings, register to register
set port_registers [all_registers -clock reg_clk]
set core_registers [all_registers -clock clk]
# No chain mixes the two clocks, and the functional crossings pass synchronizers as in the
# functional mode, so they keep its bound of one core period
set_max_delay 943 -ignore_clock_latency -from $port_registers -to $core_registers
# The tester runs the clocks independently, so no hold check across them
set_false_path -hold -from $port_registers -to $core_registers
# The same bound from clk to reg_clk
set_max_delay 943 -ignore_clock_latency -from $core_registers -to $port_registers
# No hold check from clk to reg_clk either
set_false_path -hold -from $core_registers -to $port_registers