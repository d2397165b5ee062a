# wsb_bank, scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# Core clock at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Variation: 5% on cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have only a typical view, so they take 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# Port environment
# Every input is driven by a BUFx2 beside the pin, as sign-off reads it. The
# top repeats each wire into a bank pin so that its slew stays within 150 ps
# at SS, the limit that the bank's timing views give every input, so the
# flow (and the views, whose session drops driving cells) time setup at that
# slew instead: OpenSTA takes a driving cell over an input transition, so
# the flow sets the BUFx2 for hold only. Hold stays at the BUFx2's sharp edge.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
} else {
  set_driving_cell -min -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
  set_input_transition -max 150 [all_inputs -no_clocks]
}
set_load 10 [all_outputs]

# Port budgets
# The spine-to-bank hop is the same wire as in functional mode, so the
# functional ports keep 500 ps. The chains run straight to top ports, which
# the top drives at half the shift period; 5.0 ns there and up to 0.5 ns of
# wire from the north edge make 5.5 ns at the bank each way. scan_en is left
# free, as at the top, so that its own paths are timed at the shift period.
# The top gives its port 5.0 ns too, and its buffer tree to every spine
# register and bank takes up to 0.72 ns at SS (run top-1.1d-B), so it gets
# 6.0 ns at the bank.
set hop_max 500
set hop_min 0
set chain_max 5500
set scan_enable_max 6000
set outside [at_mean_arrival clk]

# Reset and test inputs
set_input_delay {*}$outside -max $hop_max [get_ports rst_n]
set_input_delay {*}$outside -min $hop_min [get_ports rst_n]
set_input_delay {*}$outside -max $scan_enable_max [get_ports scan_en]
set_input_delay {*}$outside -min $hop_min [get_ports scan_en]

# Scan chains
set_input_delay {*}$outside -max $chain_max [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min $hop_min [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $chain_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $hop_min [get_ports {scan_out[*]}]

# Ingest beats
set_input_delay {*}$outside -max $hop_max [get_ports {ing_*}]
set_input_delay {*}$outside -min $hop_min [get_ports {ing_*}]

# Drain requests and coded beats
set_input_delay {*}$outside -max $hop_max [get_ports {drn_valid drn_last drn_index[*] drn_old[*]}]
set_input_delay {*}$outside -min $hop_min [get_ports {drn_valid drn_last drn_index[*] drn_old[*]}]
set_output_delay {*}$outside -max $hop_max [get_ports {rsp_* drn_bad}]
set_output_delay {*}$outside -min $hop_min [get_ports {rsp_* drn_bad}]

# Completions and tag results
set_input_delay {*}$outside -max $hop_max [get_ports {cmp_valid cmp_index[*]}]
set_input_delay {*}$outside -min $hop_min [get_ports {cmp_valid cmp_index[*]}]
set_output_delay {*}$outside -max $hop_max [get_ports {tag_* cmp_drop}]
set_output_delay {*}$outside -min $hop_min [get_ports {tag_* cmp_drop}]

# Staged notices
set_output_delay {*}$outside -max $hop_max [get_ports {stg_*}]
set_output_delay {*}$outside -min $hop_min [get_ports {stg_*}]

# Done taken and acknowledges
set_input_delay {*}$outside -max $hop_max [get_ports {dne_* ack_valid ack_index[*]}]
set_input_delay {*}$outside -min $hop_min [get_ports {dne_* ack_valid ack_index[*]}]
set_output_delay {*}$outside -max $hop_max [get_ports {ack_ok ack_err}]
set_output_delay {*}$outside -min $hop_min [get_ports {ack_ok ack_err}]
