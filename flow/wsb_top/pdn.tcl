# wsb_top power grid: VDD and VSS from M1 to M9, VDD_TS for the sensor alone

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tsdm"} {
    set sensor $inst
  }
}
set sensor_box [$sensor getBBox]
set sensor_x [expr {([$sensor_box xMin] + [$sensor_box xMax]) / 2.0 / $dbu}]
set sensor_y [expr {([$sensor_box yMin] + [$sensor_box yMax]) / 2.0 / $dbu}]

# Supplies
# The sensor's own supply never joins VDD. Its ground is the core's VSS.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_TS -inst_pattern .* -pin_pattern {^VDD_TS$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_TS

# Core grid
# M5 and M6 straps are thin, to leave the spine its tracks, and a pair stands
# every 5.4 um. At twice that pitch a first drop estimate on the placed top
# read 2.4% on VSS, nearly all of it in the cell rails, and at 5.4 um it read
# 1.5%. M7 joins the banks' M6 pins, and M8 and M9 take the current to the
# bumps. M8 and M9 straps are 2 um wide, the kit's widest, with the 1 um
# space that wide metal needs, since the drop from each bump through them set
# most of the first routed top's 2.14% on VDD.
set m7_offset 1.6
set m7_width 0.544
set m7_half_pitch 5.4
set m89_offset 2.0
set m89_width 2.0
set m89_half_pitch 3.0

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 2.7 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 2.7 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_half_pitch - $m7_width}] \
  -pitch [expr {2 * $m7_half_pitch}] -offset $m7_offset -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width $m89_width -spacing [expr {$m89_half_pitch - $m89_width}] \
  -pitch [expr {2 * $m89_half_pitch}] -offset $m89_offset -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width $m89_width -spacing [expr {$m89_half_pitch - $m89_width}] \
  -pitch [expr {2 * $m89_half_pitch}] -offset $m89_offset -nets {VDD VSS}

# Sensor supply straps on M7
# Two VDD_TS straps run in gaps of the core's M7 pattern over the sensor, and
# pdngen trims them to its pins. The core's VSS straps cross the sensor on M7
# as well, which joins its ground to the core's in metal. Stripe offsets are
# strap centres, so a gap centre is half a step on.
proc gap_centre {near offset half_pitch} {
  set first [expr {$offset + $half_pitch / 2.0}]
  return [expr {$first + round(($near - $first) / $half_pitch) * $half_pitch}]
}
set ts_m7_first [expr {[gap_centre $sensor_x $m7_offset $m7_half_pitch] - $m7_half_pitch}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -offset $ts_m7_first \
  -pitch [expr {2 * $m7_half_pitch}] -number_of_straps 2 -nets {VDD_TS}

# Vias
# The M6 to M7 and M8 to M9 cuts need a wider pitch than pdngen's default to
# meet the via spacing rules of the kit.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Banks
# A bank's supply pins are M6 straps across its whole width, and the drop
# analysis draws each strap's current at its middle. On the core's pattern
# the nearest VDD strap on M7 was 3.7 um from that point, which cost 5 mV
# along the thin M6. So each bank gets its own M7 pattern, the core's pitch
# with a VDD and VSS pair closing on its centre line.
set bank_master [[ord::get_db] findMaster wsb_bank]
set bank_centre [expr {[$bank_master getWidth] / 2.0 / $dbu}]
set pair_space 0.5
set bank_m7_first [expr {$bank_centre - $pair_space / 2.0 - $m7_width / 2.0}]
set bank_m7_first [expr {$bank_m7_first - floor($bank_m7_first / (2 * $m7_half_pitch)) * 2 * $m7_half_pitch}]
define_pdn_grid -macro -name banks -cells wsb_bank -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid banks -layer M7 -width $m7_width -spacing $pair_space \
  -pitch [expr {2 * $m7_half_pitch}] -offset $bank_m7_first -nets {VDD VSS}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid banks -layers {M7 M8}

# Sensor
# Its own grid adds two VDD_TS straps on M8 and on M9 over its body, where
# pdngen cuts the core's M8 and M9 away. The M9 pair takes the two VDD_TS
# feed points.
# The core grid stops 3.5 um from the sensor, half a micron inside the
# 4 um placement keep-out. With 4 um the core's M5 straps ended 22 nm short
# of the outermost rail of the rows south of the sensor, which then had no
# via to them across the sensor's width. The spine's clock gates and root
# buffers sit on that rail, and sign-off read 2.12% of VSS drop there
# (clkbuf_0_clk_regs, clean-1.1b), against 0.89% on VDD.
define_pdn_grid -macro -name sensor -cells tsdm -voltage_domains CORE -halo {3.5 3.5 3.5 3.5} -grid_over_boundary
add_pdn_stripe -grid sensor -layer M8 -width 1.6 -pitch 9.0 -offset 4.5 -nets {VDD_TS}
add_pdn_stripe -grid sensor -layer M9 -width 1.6 -pitch 12.0 -offset 6.0 -nets {VDD_TS}
add_pdn_connect -grid sensor -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sensor -layers {M7 M8}
add_pdn_connect -grid sensor -layers {M8 M9} -cut_pitch 0.114
