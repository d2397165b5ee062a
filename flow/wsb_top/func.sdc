# wsb_top functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 888.8 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Scan enable
# Sign-off reads this file with SIGNOFF_MODE set, and holds scan shift off.
# The flow leaves scan_en free, so that its loads are buffered and the shift
# paths repaired for hold. Its setup is false there, because it switches only
# in shift mode, with 10 ns.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_false_path -setup -from [get_ports scan_en]
}

# Hop budget of the bank outputs, flow only
# The bank promises only that an output does not change before its mean
# clock edge, so the spine must meet hold at its capture registers with the
# bank's clock-to-output taken as 0 after that edge. The timing model has
# rsp_data change 73 ps after the mean edge at FF (183 ps after the clock
# pin, against 110.3 ps of insertion), and its split of outside hold read
# 12.7 ps worse than flat timing on the 1.0 top. The capture registers get
# 30 ps more hold uncertainty. That is short of the 48 ps that the split
# asks for, because the uncertainty holds at every check of the register,
# its scan input's too: with 48 ps the tree stage's repair put in 6,242 hold
# buffers and stopped at the resizer's limit (RSZ-0060, run top5-c). Sign-off
# times the real bank, and the hand-off views, which set ::top_views, take
# the clock's own 8 ps.
if {![info exists ::env(SIGNOFF_MODE)] && ![info exists ::top_views]
    && [llength [info commands ord::get_db_block]]
    && [ord::get_db_block] ne "NULL" && [get_cells -quiet u_bank0] ne ""} {
  source $::env(WSB_ROOT)/flow/lib/top_clock.tcl
  set_clock_uncertainty -hold 38 [top_clock_capture_pins]
  # The bank inputs keep 22 ps more hold at FF, since flat timing of the
  # first routed top found the bank's flops 19 ps later than its timing
  # model has them. Set here, the tree stage repairs it ahead of routing,
  # where the timing ECO alone repaired it before.
  set_clock_uncertainty -hold 30 [get_pins {u_bank0/clk u_bank1/clk u_bank2/clk u_bank3/clk}]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Link side on clk
set core_outside [at_mean_arrival clk]
set link_inputs [get_ports {lnk_wr_valid lnk_wr_data* lnk_wr_mask* lnk_wr_tag* lnk_wr_last lnk_done_ready lnk_ack_valid lnk_ack_entry*}]
set link_outputs [get_ports {lnk_wr_ready lnk_done_valid lnk_done_tag* lnk_done_entry* lnk_done_err lnk_crd_valid lnk_online}]
set_input_delay {*}$core_outside -max 400 $link_inputs
set_input_delay {*}$core_outside -min 0 $link_inputs
set_output_delay {*}$core_outside -max 400 $link_outputs
set_output_delay {*}$core_outside -min 0 $link_outputs

# Memory controller side on clk
set mc_inputs [get_ports {mc_stg_ready mc_drn_valid mc_drn_last mc_drn_entry* mc_drn_old* mc_cmp_valid mc_cmp_entry*}]
set mc_outputs [get_ports {mc_stg_valid mc_stg_entry* mc_stg_tag* mc_stg_full mc_stg_err mc_drn_ready mc_rsp_* mc_cmp_ready mc_online}]
set_input_delay {*}$core_outside -max 356 $mc_inputs
set_input_delay {*}$core_outside -min 0 $mc_inputs
set_output_delay {*}$core_outside -max 356 $mc_outputs
set_output_delay {*}$core_outside -min 0 $mc_outputs

# Test ports at half the period of the clock of their chain
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay {*}$core_outside -max 444.4 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 444.4 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# Register port on reg_clk
set reg_outside [at_mean_arrival reg_clk]
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata* scan_in[19]}]
set reg_outputs [get_ports {reg_ack reg_rdata* reg_err scan_out[19]}]
set_input_delay {*}$reg_outside -max 5000 $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max 5000 $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs

# Scan chains in functional mode
# scan_en is low, so every scan flop loads its D input and no register
# samples a chain input (scripts/check_scan_paths.py proves it on the routed
# netlists), and the tester reads the chain outputs only in shift mode. Their
# setup is therefore timed in shift mode alone. Hold stays.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]

# Asynchronous resets
# rst_n reaches only the first stage of its reset synchronizer, and reg_rst_n
# only the asynchronous clears of its own, so each gets a one-cycle bound
# instead of an input delay, and no hold check.
set_max_delay 888.8 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Register port crossings
# The request, address and write data are held from reg_clk until the core's
# acknowledge returns, and only the request bit is sampled raw, by a synchronizer.
# One core period bounds the skew between the held bits and that sample.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# The acknowledge is sampled by a synchronizer on reg_clk, and the read data and
# error are held until then, so one core period bounds them as well.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
