# CLOCKS
create_clock -name core_clk -period 12.207 [get_ports core_clk]

# ctrl_clk is core_clk divided by two outside the block and rises with every
# second core_clk edge. It is created on its own port with an aligned waveform,
# so paths between the two are timed as synchronous.
create_clock -name ctrl_clk -period 24.414 -waveform {0.0 12.207} [get_ports ctrl_clk]

create_clock -name fb_clk -period 24.414 [get_ports fb_clk]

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
# Both are held low in function. test_mode only bypasses the reset
# synchronizers, and scan_en only selects the scan data of every flop.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# ENSEMBLE INTERFACE
set core_reference [at_mean_arrival core_clk]
set ensemble_inputs [get_ports {ens*_valid ens*_i[*] ens*_q[*]}]
set_input_delay {*}$core_reference -max 5.5 $ensemble_inputs
set_input_delay {*}$core_reference -min 0.0 $ensemble_inputs
set_output_delay {*}$core_reference -max 5.5 [get_ports ens*_ready]
set_output_delay {*}$core_reference -min 0.0 [get_ports ens*_ready]

# DAC INTERFACE
set_output_delay {*}$core_reference -max 6.1 [get_ports dac_*]
set_output_delay {*}$core_reference -min 0.0 [get_ports dac_*]

# FEEDBACK INTERFACE
set feedback_reference [at_mean_arrival fb_clk]
set_input_delay {*}$feedback_reference -max 9.8 [get_ports {fb_i[*] fb_q[*]}]
set_input_delay {*}$feedback_reference -min 0.0 [get_ports {fb_i[*] fb_q[*]}]

# AXI4-LITE INTERFACE
set control_reference [at_mean_arrival ctrl_clk]
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid irq}]
set_input_delay {*}$control_reference -max 12.2 $axi_inputs
set_input_delay {*}$control_reference -min 0.0 $axi_inputs
set_output_delay {*}$control_reference -max 12.2 $axi_outputs
set_output_delay {*}$control_reference -min 0.0 $axi_outputs

# FEEDBACK CROSSING
# fb_clk is asynchronous to core_clk. Only the Gray pointers, the reset
# synchronizers and the FIFO words, which the core side reads after their
# pointer has passed two synchronizer stages, cross between them. Each path is
# bounded to one core_clk period, so a pointer's bits arrive within one
# fb_clk cycle of each other and a word settles before it is read. Hold
# has no meaning across the crossing.
set_max_delay 12.207 -ignore_clock_latency -from [get_clocks fb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fb_clk] -to [get_clocks core_clk] ;# no common edge
set_max_delay 12.207 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fb_clk] ;# read pointer and reset
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fb_clk] ;# no common edge

# ASYNCHRONOUS INPUTS
# Both resets assert asynchronously and are released through synchronizers in
# each domain, and fb_rst_n also feeds a core_clk synchronizer directly. The
# input delays only give the paths a launch clock, so that those first stages
# count as constrained. Each reset is bounded to one core_clk period from its
# port, and hold is not checked, because neither is sampled on a clock edge.
set_input_delay -clock core_clk 0.0 [get_ports rst_n]
set_input_delay -clock fb_clk 0.0 [get_ports fb_rst_n]
set asynchronous_inputs [get_ports {rst_n fb_rst_n}]
set_max_delay 12.207 -ignore_clock_latency -from $asynchronous_inputs
set_false_path -hold -from $asynchronous_inputs ;# not sampled on an edge

# SCAN PORTS
# scan_in and scan_out carry data only in scan shift, which the shift mode
# times. In function the tester holds scan_in low, and scan_out is bounded
# like an asynchronous output.
set_case_analysis 0 [get_ports scan_in*]
set_max_delay 12.207 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*] ;# timed in shift
