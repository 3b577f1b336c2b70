# CLOCKS
create_clock -name core_clk -period 1111 [get_ports core_clk]

# cfg_clk enters on its own port from the chip clock unit, which divides core_clk by two with
# rising edges aligned at the ports. The pair is timed as one synchronous group.
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 2 [get_ports cfg_clk]

# fab_clk is asynchronous to core_clk and cfg_clk. It clocks only the pass-through, and no path
# crosses between it and the other two, so no clock group is declared and a crossing added by
# mistake would show up as a timed path.
create_clock -name fab_clk -period 1000 [get_ports fab_clk]

set_clock_uncertainty -setup 33 [get_clocks {core_clk cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk cfg_clk}]
set_clock_uncertainty -setup 30 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM Liberty has a typical view only, so its arcs carry twice the derate.
set sram_cells [get_lib_cells {*/fakeram7_256x32 */fakeram7_64x256 */fakeram7_128x64 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# MODE
# Functional mode: scan shift off.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: reset synchronizers in the reset paths.
set_case_analysis 0 [get_ports scan_mode]

# PORT LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

# Step input and probe output, core_clk
set core_side [at_mean_arrival core_clk]
set core_inputs [get_ports {step_in_data[*] step_in_valid step_in_last probe_ready}]
set core_outputs [get_ports {step_in_ready probe_data[*] probe_valid probe_last}]
set_input_delay {*}$core_side -max 445 $core_inputs
set_input_delay {*}$core_side -min 0 $core_inputs
set_output_delay {*}$core_side -max 555 $core_outputs
set_output_delay {*}$core_side -min 0 $core_outputs

# Pass-through, fab_clk
set fab_side [at_mean_arrival fab_clk]
set fab_inputs [get_ports {pt_in_data[*] pt_in_ctrl[*]}]
set fab_outputs [get_ports {pt_out_data[*] pt_out_ctrl[*]}]
set_input_delay {*}$fab_side -max 500 $fab_inputs
set_input_delay {*}$fab_side -min 0 $fab_inputs
set_output_delay {*}$fab_side -max 500 $fab_outputs
set_output_delay {*}$fab_side -min 0 $fab_outputs

# Host interface and interrupt, cfg_clk
set cfg_side [at_mean_arrival cfg_clk]
set cfg_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
                           s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set cfg_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
                            s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq}]
set_input_delay {*}$cfg_side -max 1000 $cfg_inputs
set_input_delay {*}$cfg_side -min 0 $cfg_inputs
set_output_delay {*}$cfg_side -max 1000 $cfg_outputs
set_output_delay {*}$cfg_side -min 0 $cfg_outputs

# Scan ports, one chain each, carry nothing in this mode. They take the budgets of the other
# ports on their chain's clock, so that the flops at the chain ends stay timed.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$core_side -max 445 $core_scan_inputs
set_input_delay {*}$core_side -min 0 $core_scan_inputs
set_output_delay {*}$core_side -max 555 $core_scan_outputs
set_output_delay {*}$core_side -min 0 $core_scan_outputs
set_input_delay {*}$cfg_side -max 1000 [get_ports {scan_in[6]}]
set_input_delay {*}$cfg_side -min 0 [get_ports {scan_in[6]}]
set_output_delay {*}$cfg_side -max 1000 [get_ports {scan_out[6]}]
set_output_delay {*}$cfg_side -min 0 [get_ports {scan_out[6]}]
set_input_delay {*}$fab_side -max 500 [get_ports {scan_in[7]}]
set_input_delay {*}$fab_side -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fab_side -max 500 [get_ports {scan_out[7]}]
set_output_delay {*}$fab_side -min 0 [get_ports {scan_out[7]}]

# RESETS
set resets [get_ports {core_rst_n fab_rst_n}]
# Both resets are asynchronous at the ports, so their paths are bounded instead of timed against
# a clock. This bound ends at the reset synchronizers' set and reset pins. The paths on through
# a synchronizer's set arc to the handshake outputs are not timed here, because OpenSTA times
# no preset or clear arc by default. flow/check_reset_outputs.tcl times them on the final layout.
set_max_delay 1000 -ignore_clock_latency -from $resets
# An asynchronous input has no hold relation to any clock.
set_false_path -hold -from $resets
