# slc_top, functional mode (ps, fF)

# Core clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register port clock
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 28 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Reset synchronizers in use, not bypassed
set_case_analysis 0 [get_ports test_mode]
# Scan enable low: flops and clock gates take their functional inputs. The flow leaves it
# free, so that the shift paths get hold repair too.
if {![info exists ::env(SLC_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Loads and drivers
set_load 4 [all_outputs]
set axi_out [get_ports {axi_arvalid axi_arid[*] axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_rready}]
set_load 8 $axi_out
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# On-chip variation; the SRAMs and their 10% derate are inside the partitions' views
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The flow leaves scan_en free and times it from the clock like a register; sign-off's shift
# mode gives it its real budget
if {[info exists ::env(SLC_SCAN_FREE)]} {
  set_input_delay {*}$outside -max 0 [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
  # It is free only so that both the functional and the shift data paths are timed: every
  # sign-off mode holds it constant (0 in func, 1 in shift), so its own paths are not timed.
  # Without this the flow's hold repair delays it by the partitions' clock latency.
  set_false_path -from [get_ports scan_en]
}

# AXI4 read master, south edge
set axi_in [get_ports {axi_arready axi_rvalid axi_rid[*] axi_rdata[*] axi_rresp[*] axi_rlast}]
set_input_delay {*}$outside -max 470 $axi_in
set_input_delay {*}$outside -min 0 $axi_in
set_output_delay {*}$outside -max 470 $axi_out
set_output_delay {*}$outside -min 0 $axi_out

# Pose, west edge
set pose_in [get_ports {pose_valid pose_data[*]}]
set_input_delay {*}$outside -max 380 $pose_in
set_input_delay {*}$outside -min 0 $pose_in
set_output_delay {*}$outside -max 380 [get_ports pose_ready]
set_output_delay {*}$outside -min 0 [get_ports pose_ready]

# Pixel stream, east edge
set pix_out [get_ports {pix_valid pix_data[*] pix_eol pix_eos}]
set_input_delay {*}$outside -max 380 [get_ports pix_ready]
set_input_delay {*}$outside -min 0 [get_ports pix_ready]
set_output_delay {*}$outside -max 380 $pix_out
set_output_delay {*}$outside -min 0 $pix_out

# Register port, west edge
set register [at_mean_arrival reg_clk]
set reg_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register -max 2250 $reg_in
set_input_delay {*}$register -min 0 $reg_in
set_output_delay {*}$register -max 2250 $reg_out
set_output_delay {*}$register -min 0 $reg_out

# Asynchronous inputs
set async_in [get_ports {line_toggle rst_n reg_rst_n}]
# The scanline toggle and both resets enter through two-flop synchronizers, so only their
# wire to the first stage is bounded, to one core period
set_max_delay 943 -ignore_clock_latency -from $async_in
# Their arrival is unrelated to any clock edge, so a hold check means nothing
set_false_path -hold -from $async_in

# Clock domain crossings, keyed by clock: the flow re-creates every flop when it swaps in
# scan flops, and a written copy of these constraints would lose lists of registers. Every
# path between the two clocks runs register to register; the register port's inputs are
# taken into reg_clk registers and its outputs leave reg_clk registers, and the chain inputs
# and outputs are false paths below.
# The register handshake crosses from reg_clk to clk through a synchronizer, and the held
# address and data are stable until the synchronized request arrives: one core period
set_max_delay 943 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# The clocks are asynchronous, so a hold check across them means nothing
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# Read data and the done level cross back the same way, held until reg_ack rises
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Asynchronous clocks, no hold check
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Scan chain ends, with the shift budget, each on its chain's clock: the last chain is the
# reg_clk one, and an input delay on clk would make its first flop a crossing without a bound
set core_chain_in {}
set core_chain_out {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend core_chain_in [get_ports "scan_in\[$chain\]"]
  lappend core_chain_out [get_ports "scan_out\[$chain\]"]
}
set register_chain_in [get_ports {scan_in[35]}]
set_input_delay {*}$outside -max 3000 $core_chain_in
set_input_delay {*}$outside -min 0 $core_chain_in
set_input_delay {*}$register -max 3000 $register_chain_in
set_input_delay {*}$register -min 0 $register_chain_in
set_output_delay {*}$outside -max 3000 $core_chain_out
set_output_delay {*}$outside -min 0 $core_chain_out
set_output_delay {*}$register -max 3000 [get_ports {scan_out[35]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[35]}]
# Nothing drives the chain inputs in this mode and nobody observes the chain outputs; shift
# mode times them. The flow, which repairs from this file alone, keeps their hold checks: with
# both ends false, nothing delayed scan_in[32] to scan_in[34], and the shift mode missed hold
# by up to 78 ps at SS at their first flops (run 78).
if {[info exists ::env(SLC_SCAN_FREE)]} {
  set_false_path -setup -from [get_ports scan_in*]
  set_false_path -setup -to [get_ports scan_out*]
} else {
  set_false_path -from [get_ports scan_in*]
  set_false_path -to [get_ports scan_out*]
}
