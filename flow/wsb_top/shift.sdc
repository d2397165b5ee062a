# wsb_top scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Mode
# scan_en is left free. OpenSTA passes no clock edge through an ICG whose SE
# is held at 1 by case analysis, so holding scan_en would leave the banks and
# every register behind a spine clock gate unclocked. Free, it times the scan
# and functional paths of every register at the shift period.

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Link and memory controller ports on clk at half its period
set core_outside [at_mean_arrival clk]
set link_inputs [get_ports {lnk_wr_valid lnk_wr_data* lnk_wr_mask* lnk_wr_tag* lnk_wr_last lnk_done_ready lnk_ack_valid lnk_ack_entry*}]
set link_outputs [get_ports {lnk_wr_ready lnk_done_valid lnk_done_tag* lnk_done_entry* lnk_done_err lnk_crd_valid lnk_online}]
set mc_inputs [get_ports {mc_stg_ready mc_drn_valid mc_drn_last mc_drn_entry* mc_drn_old* mc_cmp_valid mc_cmp_entry*}]
set mc_outputs [get_ports {mc_stg_valid mc_stg_entry* mc_stg_tag* mc_stg_full mc_stg_err mc_drn_ready mc_rsp_* mc_cmp_ready mc_online}]
set_input_delay {*}$core_outside -max 5000 [concat $link_inputs $mc_inputs]
set_input_delay {*}$core_outside -min 0 [concat $link_inputs $mc_inputs]
set_output_delay {*}$core_outside -max 5000 [concat $link_outputs $mc_outputs]
set_output_delay {*}$core_outside -min 0 [concat $link_outputs $mc_outputs]

# Chains on clk
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay {*}$core_outside -max 5000 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 5000 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# Register port and its chain on reg_clk
set reg_outside [at_mean_arrival reg_clk]
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata* scan_in[19]}]
set reg_outputs [get_ports {reg_ack reg_rdata* reg_err scan_out[19]}]
set_input_delay {*}$reg_outside -max 5000 $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs

set_output_delay {*}$reg_outside -max 5000 $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs

# scan_en also enables chain 19 on reg_clk, so it is timed against that clock
# too. The tester holds scan_en through a whole shift, so each copy reaches the
# other clock's flops within one shift period, and takes no hold check there.
set_input_delay {*}$reg_outside -max 5000 -add_delay [get_ports scan_en]
set_input_delay {*}$reg_outside -min 0 -add_delay [get_ports scan_en]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks reg_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks reg_clk] -through [get_ports scan_en] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -through [get_ports scan_en] -to [get_clocks clk]

# Asynchronous resets
# rst_n reaches only the first stage of its reset synchronizer, and reg_rst_n
# only the asynchronous clears of its own, so each gets a one-cycle bound
# instead of an input delay, and no hold check.
set_max_delay 888.8 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Register port crossings
# The register port's request and its held address and data cross to clk, and
# the answer and its held data cross back, each sampled raw only by a
# synchronizer. A core functional period bounds them, as in functional mode.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
