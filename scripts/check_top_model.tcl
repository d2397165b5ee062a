# Flat timing at the ports of wsb_top, in the terms of its Liberty model
# scripts/check_top_model.py sets CHECK_CORNER (slow or fast), CHECK_TOP_NETLIST,
# CHECK_TOP_SPEF, CHECK_BANK_NETLIST, CHECK_BANK_SPEF and CHECK_OUT.

set corner $::env(CHECK_CORNER)
set out [open $::env(CHECK_OUT) w]
set root [file dirname [file dirname [file normalize [info script]]]]
set kit $::env(FLOW_HOME)/platforms/asap7
lassign [dict get {slow {SS ss} fast {FF ff}} $corner] pvt view
set start [clock seconds]
proc stage {name} { puts "check_top_model: $name at [expr {[clock seconds] - $::start}] s" }

# Libraries, netlists and parasitics as flat timing reads them
suppress_msg 1212
foreach vt {RVT LVT SLVT} {
  foreach name [list AO_${vt}_${pvt}_nldm_211120.lib.gz INVBUF_${vt}_${pvt}_nldm_220122.lib.gz \
                  OA_${vt}_${pvt}_nldm_211120.lib.gz SEQ_${vt}_${pvt}_nldm_220123.lib \
                  SIMPLE_${vt}_${pvt}_nldm_211120.lib.gz] {
    read_liberty $kit/lib/NLDM/asap7sc7p5t_$name
  }
}
read_liberty $kit/lib/NLDM/fakeram_256x64.lib
read_liberty $kit/lib/NLDM/fakeram7_256x32.lib
read_liberty $root/views/tsdm/tsdm_$view.lib
read_verilog $::env(CHECK_BANK_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design wsb_top
read_spef $::env(CHECK_TOP_SPEF)
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  read_spef -path $bank $::env(CHECK_BANK_SPEF)
}
stage "design read"

# Constraints
# The model is written without port delays, loads, driving cells and
# derates, and with no source latency, so the flat design gets none either.
# The port exceptions are those of flow/wsb_top/func.sdc in the flow's mode.
# Every path is timed from an edge of its own capturing clock, so the two
# clocks are kept apart.
create_clock -name clk -period 888.8 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous -group clk -group reg_clk
set_false_path -setup -from [get_ports scan_en]
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]
set_max_delay 888.8 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Clock to output: the latest arrival at each output for each launching
# clock edge, measured before any input has an arrival.
sta::worst_slack_cmd max
set outputs [lsort [lmap port [get_ports -filter "direction == output"] { get_full_name $port }]]
foreach name $outputs {
  set found {}
  foreach vertex [[sta::find_pin $name] vertices] {
    foreach rf {rise fall} {
      set paths [$vertex path_iterator $rf max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [v^]max (\S+) ([v^]) } [$path tag] -> clock mark]} {
          error "no launching clock in the tag '[$path tag]' at $name"
        }
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set time [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
        set key [list $clock $edge $rf]
        if {![dict exists $found $key] || $time > [dict get $found $key]} { dict set found $key $time }
      }
      $paths finish
    }
  }
  dict for {key time} $found {
    lassign $key clock edge rf
    puts $out [format "clock_to_output %s %s %s %s %.3f" $name $clock $edge $rf [sta::time_sta_ui $time]]
  }
}
stage "outputs measured"

# Setup and hold at each data input: the largest margin over the paths from
# it to each capturing clock, with the input arriving at time zero. This is
# the margin of the model's check arcs. The input is launched by both
# clocks, each timed to its own registers only.
set inputs [get_ports -filter "direction == input"]
set inputs [lsort [lmap port $inputs {
  set name [get_full_name $port]
  if {$name in {clk reg_clk}} continue
  set name
}]]
set_input_delay 0 -clock clk [get_ports $inputs]
set_input_delay 0 -clock reg_clk -add_delay [get_ports $inputs]
foreach name $inputs {
  foreach rf {rise fall} {
    set found {}
    foreach end [find_timing_paths -${rf}_from [get_ports $name] -path_delay min_max \
                   -group_path_count 10 -endpoint_path_count 1] {
      if {[$end target_clk] eq "NULL"} continue
      set edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
      if {[$end min_max] eq "max"} {
        set check setup
        set margin [expr {[$end data_arrival_time] - [$end target_clk_delay] + [$end margin]}]
      } else {
        set check hold
        set margin [expr {[$end target_clk_delay] - [$end data_arrival_time] + [$end margin]}]
      }
      set key [list $check [get_name [$end target_clk]] $edge]
      if {![dict exists $found $key] || $margin > [dict get $found $key]} { dict set found $key $margin }
    }
    dict for {key margin} $found {
      lassign $key check clock edge
      puts $out [format "%s %s %s %s %s %.3f" $check $name $clock $edge $rf [sta::time_sta_ui $margin]]
    }
  }
}
stage "inputs measured"
puts $out done
close $out
