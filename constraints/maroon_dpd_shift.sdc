# CLOCKS
# The tester shifts every chain at 25 MHz on all three clock ports with one
# waveform. No chain changes clock.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name ctrl_clk -period 40.0 [get_ports ctrl_clk]
create_clock -name fb_clk -period 40.0 [get_ports fb_clk]

set_clock_uncertainty -setup 0.37 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The chip may deliver ctrl_clk up to 0.15 ns before or after core_clk at the
# ports, and the block's timing model cannot show these inner paths, so that
# skew is added to the uncertainty between the two clocks in both directions.
set_clock_uncertainty -setup 0.52 -from [get_clocks core_clk] -to [get_clocks ctrl_clk]
set_clock_uncertainty -setup 0.52 -from [get_clocks ctrl_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 0.20 -from [get_clocks core_clk] -to [get_clocks ctrl_clk]
set_clock_uncertainty -hold 0.20 -from [get_clocks ctrl_clk] -to [get_clocks core_clk]

# TEST INPUTS
# Shift holds scan_en high, and test_mode hands the resets to the tester.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
# The tester holds both resets released while it shifts, so no register is
# reset in this mode; the function mode times their assertion and release.
# Timed as inputs here, each reset reached registers of a second clock from
# the budget of the first: signoff-01 found removal at -0.795 ns on the
# ctrl_clk synchronizer and hold at -2.759 ns on a core_clk one.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports fb_rst_n] ;# as above

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so its delays get 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# SLEW LIMIT
# The SRAM Liberty limits its address and mask pins to 0.04 ns, which no cell
# meets at the slow corner. The flow reads a view without that limit, and a
# design-wide 1.0 ns limit, tighter than the cells' own, holds those pins too.
set_max_transition 1.0 [current_design]

source /opt/signoff/sdc.tcl

# CORE PORTS
set core_reference [at_mean_arrival core_clk]
set core_inputs [get_ports {ens*_valid ens*_i[*] ens*_q[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_outputs [get_ports {ens*_ready dac_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$core_reference -max 12.0 $core_inputs
set_input_delay {*}$core_reference -min 0.0 $core_inputs
set_output_delay {*}$core_reference -max 12.0 $core_outputs
set_output_delay {*}$core_reference -min 0.0 $core_outputs

# CONTROL PORTS
set control_reference [at_mean_arrival ctrl_clk]
set control_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready scan_in[6]}]
set control_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid irq scan_out[6]}]
set_input_delay {*}$control_reference -max 12.0 $control_inputs
set_input_delay {*}$control_reference -min 0.0 $control_inputs
set_output_delay {*}$control_reference -max 12.0 $control_outputs
set_output_delay {*}$control_reference -min 0.0 $control_outputs

# FEEDBACK PORTS
set feedback_reference [at_mean_arrival fb_clk]
set feedback_inputs [get_ports {fb_i[*] fb_q[*] scan_in[7]}]
set_input_delay {*}$feedback_reference -max 12.0 $feedback_inputs
set_input_delay {*}$feedback_reference -min 0.0 $feedback_inputs
set_output_delay {*}$feedback_reference -max 12.0 [get_ports scan_out[7]]
set_output_delay {*}$feedback_reference -min 0.0 [get_ports scan_out[7]]

# FEEDBACK CROSSING
# In shift every flop loads its scan input and no chain changes clock, so the
# paths from fb_clk into core_clk, which the tester drives in phase here,
# carry nothing that a flop takes. They keep the functional bound of one
# core_clk period, and hold is not checked across them. On the route-02
# database hold was -2.26 ns at ss on the Gray pointer synchronizer, whose
# data input the scan multiplexer does not select in shift. With the resets
# held, no path runs from core_clk into fb_clk in this mode.
set_max_delay 12.207 -ignore_clock_latency -from [get_clocks fb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fb_clk] -to [get_clocks core_clk] ;# as above
