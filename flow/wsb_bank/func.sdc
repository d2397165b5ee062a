# wsb_bank, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# Core clock, gated at the spine's root
create_clock -name clk -period 888.8 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable
# Sign-off reads this file with SIGNOFF_MODE set. The flow leaves scan_en
# free so that hold repair also sees the shift paths.
if {[info exists ::env(SIGNOFF_MODE)]} {
  # Functional mode: scan shift off
  set_case_analysis 0 [get_ports scan_en]
} else {
  # scan_en switches only in shift mode, where it has 10 ns, so the flow
  # repairs only its hold here.
  set_false_path -setup -from [get_ports scan_en]
}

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

# Port budgets: the spine-to-bank hop
# About 250 um of repeated wire at SS takes about 150 ps, and the spine
# register's clock to output with its port buffer about 130 ps. We give that
# 500 ps, which keeps 360 ps inside the bank after the setup uncertainty for
# the path between a pin and its edge register, each way.
set hop_max 500
set hop_min 0
set outside [at_mean_arrival clk]

# Clock, reset and test inputs
set_input_delay {*}$outside -max $hop_max [get_ports {rst_n scan_en}]
set_input_delay {*}$outside -min $hop_min [get_ports {rst_n scan_en}]

# Scan chains
# In functional mode scan_en is low, so every scan flop loads its D input
# and no register samples a chain input (scripts/check_scan_paths.py proves
# it on the routed netlist), and the tester reads the chain outputs only in
# shift mode. Their setup is therefore timed in shift mode alone. Hold stays,
# as at every clocked port.
set_input_delay {*}$outside -max $hop_max [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min $hop_min [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $hop_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $hop_min [get_ports {scan_out[*]}]
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]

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
