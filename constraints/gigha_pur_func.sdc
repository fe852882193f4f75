# Units: ps and fF

# CLOCKS
# The layout is built at the 1.1 GHz grade. Its limit is 909 ps, and 908 ps keeps the bench, which rounds its half
# period to a whole picosecond, on the same clock. Sign-off of the 1.0 GHz grade sets core_period to 1000.
if {![info exists core_period]} {
    set core_period 908
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# SCAN CONTROL
# Scan enable is held low in functional operation. The shift mode times it from the port.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
# The SRAM macros have typical views only, so they get twice the standard derate.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# CORE CLOCK PORTS
set core [at_mean_arrival clk]
set sample_ports [get_ports {s_valid s_data[*]}]
set_input_delay {*}$core -max 380 $sample_ports
set_input_delay {*}$core -min 0 $sample_ports
set event_ports [get_ports {ev_valid[*] ev_data[*]}]
set_output_delay {*}$core -max 500 $event_ports
set_output_delay {*}$core -min 0 $event_ports

# CORE RESET
# rst_n is asynchronous and enters through the reset synchronizer, so it is bounded rather than budgeted.
set_input_delay {*}$core 0 [get_ports rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# FABRIC CLOCK PORTS
set fabric [at_mean_arrival hclk]
set ahb_inputs [get_ports {hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fabric -max 1100 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_output_delay {*}$fabric -max 1100 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# CLOCK DOMAIN CROSSING
# The bridge hands a held payload over by a four-phase request and acknowledge through two-flop synchronizers.
# Held data is stable for at least two destination cycles before it is taken, so every clk-hclk path is bounded to
# one core period with clock latency ignored, and hold is not checked across the crossing.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# SCAN PORTS
# The chains shift only in the shift mode, so these ports carry no budget here. They are bounded to one
# period instead, with clock latency ignored, so every path stays timed.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
    scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core 0 $core_scan_in
set_output_delay {*}$core 0 $core_scan_out
set_input_delay {*}$fabric 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric 0 [get_ports {scan_out[15]}]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_max_delay $core_period -ignore_clock_latency -to [get_ports {scan_out[*]}]
