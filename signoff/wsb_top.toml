# Bikaner-WSB top level
include = "signoff/wsb_top.limits.toml"
design = "design.json"

# The database judged (6_final of the timing ECO's variant, or of base, or
# a placed stage, by -D) and the folder of the bank's abstract
[vars]
stage = "6_final"
variant = "eco"
bank_views = "build/wsb_bank/views"

[files]
synth = "build/wsb_top/results/asap7/wsb_top/base/1_2_yosys.v"
odb = "build/wsb_top/results/asap7/wsb_top/$variant/$stage.odb"
gds = "build/wsb_top/results/asap7/wsb_top/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/wsb_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/wsb_top/shift.sdc"]

# Hardened bank, as its own flow writes it
[[macro]]
name = "wsb_bank"
lef = "$bank_views/wsb_bank.lef"
gds = "build/wsb_bank/results/asap7/wsb_bank/base/6_final.gds"
lib = { slow = "$bank_views/wsb_bank_slow.lib", typical = "$bank_views/wsb_bank_typical.lib", fast = "$bank_views/wsb_bank_fast.lib" }

# Thermal sensor black box
[[macro]]
name = "tsdm"
lef = "views/tsdm/tsdm.lef"
lib = { slow = "views/tsdm/tsdm_ss.lib", typical = "views/tsdm/tsdm_tt.lib", fast = "views/tsdm/tsdm_ff.lib" }
model = ["views/tsdm/tsdm_model.v"]

# SRAMs inside the banks
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# Power over the workload run's full-load window, the load that the drop
# analysis must carry.
# Bump feed points, from flow/lib/top_bumps.tcl on the routed database:
# VDD and VSS bumps alternate on a 40 um pitch and each 16 um pad feeds the
# M9 straps of its net under it at three points along each. The bump over
# the sensor is VDD_TS alone.
[power]
from_ns = "load_start_ns"
to_ns = "load_end_ns"
sources.VDD = [
  ["M9", 39.080, 69.440],
  ["M9", 33.080, 69.440],
  ["M9", 27.080, 69.440],
  ["M9", 39.080, 75.440],
  ["M9", 33.080, 75.440],
  ["M9", 27.080, 75.440],
  ["M9", 39.080, 81.440],
  ["M9", 33.080, 81.440],
  ["M9", 27.080, 81.440],
  ["M9", 39.080, 149.440],
  ["M9", 33.080, 149.440],
  ["M9", 27.080, 149.440],
  ["M9", 39.080, 155.440],
  ["M9", 33.080, 155.440],
  ["M9", 27.080, 155.440],
  ["M9", 39.080, 161.440],
  ["M9", 33.080, 161.440],
  ["M9", 27.080, 161.440],
  ["M9", 39.080, 229.440],
  ["M9", 33.080, 229.440],
  ["M9", 27.080, 229.440],
  ["M9", 39.080, 235.440],
  ["M9", 33.080, 235.440],
  ["M9", 27.080, 235.440],
  ["M9", 39.080, 241.440],
  ["M9", 33.080, 241.440],
  ["M9", 27.080, 241.440],
  ["M9", 39.080, 309.440],
  ["M9", 33.080, 309.440],
  ["M9", 27.080, 309.440],
  ["M9", 39.080, 315.440],
  ["M9", 33.080, 315.440],
  ["M9", 27.080, 315.440],
  ["M9", 39.080, 321.440],
  ["M9", 33.080, 321.440],
  ["M9", 27.080, 321.440],
  ["M9", 39.080, 389.440],
  ["M9", 33.080, 389.440],
  ["M9", 27.080, 389.440],
  ["M9", 39.080, 395.440],
  ["M9", 33.080, 395.440],
  ["M9", 27.080, 395.440],
  ["M9", 39.080, 401.440],
  ["M9", 33.080, 401.440],
  ["M9", 27.080, 401.440],
  ["M9", 75.080, 29.440],
  ["M9", 69.080, 29.440],
  ["M9", 75.080, 35.440],
  ["M9", 69.080, 35.440],
  ["M9", 75.080, 41.440],
  ["M9", 69.080, 41.440],
  ["M9", 75.080, 109.440],
  ["M9", 69.080, 109.440],
  ["M9", 75.080, 115.440],
  ["M9", 69.080, 115.440],
  ["M9", 75.080, 121.440],
  ["M9", 69.080, 121.440],
  ["M9", 75.080, 189.440],
  ["M9", 69.080, 189.440],
  ["M9", 75.080, 195.440],
  ["M9", 69.080, 195.440],
  ["M9", 75.080, 201.440],
  ["M9", 69.080, 201.440],
  ["M9", 75.080, 269.440],
  ["M9", 69.080, 269.440],
  ["M9", 75.080, 275.440],
  ["M9", 69.080, 275.440],
  ["M9", 75.080, 281.440],
  ["M9", 69.080, 281.440],
  ["M9", 75.080, 349.440],
  ["M9", 69.080, 349.440],
  ["M9", 75.080, 355.440],
  ["M9", 69.080, 355.440],
  ["M9", 75.080, 361.440],
  ["M9", 69.080, 361.440],
  ["M9", 75.080, 429.440],
  ["M9", 69.080, 429.440],
  ["M9", 75.080, 435.440],
  ["M9", 69.080, 435.440],
  ["M9", 75.080, 441.440],
  ["M9", 69.080, 441.440],
  ["M9", 117.080, 69.440],
  ["M9", 111.080, 69.440],
  ["M9", 105.080, 69.440],
  ["M9", 117.080, 75.440],
  ["M9", 111.080, 75.440],
  ["M9", 105.080, 75.440],
  ["M9", 117.080, 81.440],
  ["M9", 111.080, 81.440],
  ["M9", 105.080, 81.440],
  ["M9", 117.080, 149.440],
  ["M9", 111.080, 149.440],
  ["M9", 105.080, 149.440],
  ["M9", 117.080, 155.440],
  ["M9", 111.080, 155.440],
  ["M9", 105.080, 155.440],
  ["M9", 117.080, 161.440],
  ["M9", 111.080, 161.440],
  ["M9", 105.080, 161.440],
  ["M9", 117.080, 309.440],
  ["M9", 111.080, 309.440],
  ["M9", 105.080, 309.440],
  ["M9", 117.080, 315.440],
  ["M9", 111.080, 315.440],
  ["M9", 105.080, 315.440],
  ["M9", 117.080, 321.440],
  ["M9", 111.080, 321.440],
  ["M9", 105.080, 321.440],
  ["M9", 117.080, 389.440],
  ["M9", 111.080, 389.440],
  ["M9", 105.080, 389.440],
  ["M9", 117.080, 395.440],
  ["M9", 111.080, 395.440],
  ["M9", 105.080, 395.440],
  ["M9", 117.080, 401.440],
  ["M9", 111.080, 401.440],
  ["M9", 105.080, 401.440],
  ["M9", 159.080, 29.440],
  ["M9", 153.080, 29.440],
  ["M9", 147.080, 29.440],
  ["M9", 159.080, 35.440],
  ["M9", 153.080, 35.440],
  ["M9", 147.080, 35.440],
  ["M9", 159.080, 41.440],
  ["M9", 153.080, 41.440],
  ["M9", 147.080, 41.440],
  ["M9", 159.080, 109.440],
  ["M9", 153.080, 109.440],
  ["M9", 147.080, 109.440],
  ["M9", 159.080, 115.440],
  ["M9", 153.080, 115.440],
  ["M9", 147.080, 115.440],
  ["M9", 159.080, 121.440],
  ["M9", 153.080, 121.440],
  ["M9", 147.080, 121.440],
  ["M9", 159.080, 189.440],
  ["M9", 153.080, 189.440],
  ["M9", 147.080, 189.440],
  ["M9", 159.080, 195.440],
  ["M9", 153.080, 195.440],
  ["M9", 147.080, 195.440],
  ["M9", 159.080, 201.440],
  ["M9", 153.080, 201.440],
  ["M9", 147.080, 201.440],
  ["M9", 159.080, 269.440],
  ["M9", 153.080, 269.440],
  ["M9", 147.080, 269.440],
  ["M9", 159.080, 275.440],
  ["M9", 153.080, 275.440],
  ["M9", 147.080, 275.440],
  ["M9", 159.080, 281.440],
  ["M9", 153.080, 281.440],
  ["M9", 147.080, 281.440],
  ["M9", 159.080, 349.440],
  ["M9", 153.080, 349.440],
  ["M9", 147.080, 349.440],
  ["M9", 159.080, 355.440],
  ["M9", 153.080, 355.440],
  ["M9", 147.080, 355.440],
  ["M9", 159.080, 361.440],
  ["M9", 153.080, 361.440],
  ["M9", 159.080, 429.440],
  ["M9", 153.080, 429.440],
  ["M9", 147.080, 429.440],
  ["M9", 159.080, 435.440],
  ["M9", 153.080, 435.440],
  ["M9", 147.080, 435.440],
  ["M9", 159.080, 441.440],
  ["M9", 153.080, 441.440],
  ["M9", 147.080, 441.440],
  ["M9", 195.080, 69.440],
  ["M9", 189.080, 69.440],
  ["M9", 195.080, 75.440],
  ["M9", 189.080, 75.440],
  ["M9", 195.080, 81.440],
  ["M9", 189.080, 81.440],
  ["M9", 195.080, 149.440],
  ["M9", 189.080, 149.440],
  ["M9", 195.080, 155.440],
  ["M9", 189.080, 155.440],
  ["M9", 195.080, 161.440],
  ["M9", 189.080, 161.440],
  ["M9", 195.080, 229.440],
  ["M9", 189.080, 229.440],
  ["M9", 195.080, 235.440],
  ["M9", 189.080, 235.440],
  ["M9", 195.080, 241.440],
  ["M9", 189.080, 241.440],
  ["M9", 195.080, 309.440],
  ["M9", 189.080, 309.440],
  ["M9", 195.080, 315.440],
  ["M9", 189.080, 315.440],
  ["M9", 195.080, 321.440],
  ["M9", 189.080, 321.440],
  ["M9", 195.080, 389.440],
  ["M9", 189.080, 389.440],
  ["M9", 195.080, 395.440],
  ["M9", 189.080, 395.440],
  ["M9", 195.080, 401.440],
  ["M9", 189.080, 401.440]
]
sources.VSS = [
  ["M9", 36.080, 29.440],
  ["M9", 30.080, 29.440],
  ["M9", 24.080, 29.440],
  ["M9", 36.080, 35.440],
  ["M9", 30.080, 35.440],
  ["M9", 24.080, 35.440],
  ["M9", 36.080, 41.440],
  ["M9", 30.080, 41.440],
  ["M9", 24.080, 41.440],
  ["M9", 36.080, 109.440],
  ["M9", 30.080, 109.440],
  ["M9", 24.080, 109.440],
  ["M9", 36.080, 115.440],
  ["M9", 30.080, 115.440],
  ["M9", 24.080, 115.440],
  ["M9", 36.080, 121.440],
  ["M9", 30.080, 121.440],
  ["M9", 24.080, 121.440],
  ["M9", 36.080, 189.440],
  ["M9", 30.080, 189.440],
  ["M9", 24.080, 189.440],
  ["M9", 36.080, 195.440],
  ["M9", 30.080, 195.440],
  ["M9", 24.080, 195.440],
  ["M9", 36.080, 201.440],
  ["M9", 30.080, 201.440],
  ["M9", 24.080, 201.440],
  ["M9", 36.080, 269.440],
  ["M9", 30.080, 269.440],
  ["M9", 24.080, 269.440],
  ["M9", 36.080, 275.440],
  ["M9", 30.080, 275.440],
  ["M9", 24.080, 275.440],
  ["M9", 36.080, 281.440],
  ["M9", 30.080, 281.440],
  ["M9", 24.080, 281.440],
  ["M9", 36.080, 349.440],
  ["M9", 30.080, 349.440],
  ["M9", 24.080, 349.440],
  ["M9", 36.080, 355.440],
  ["M9", 30.080, 355.440],
  ["M9", 24.080, 355.440],
  ["M9", 36.080, 361.440],
  ["M9", 30.080, 361.440],
  ["M9", 24.080, 361.440],
  ["M9", 36.080, 429.440],
  ["M9", 30.080, 429.440],
  ["M9", 24.080, 429.440],
  ["M9", 36.080, 435.440],
  ["M9", 30.080, 435.440],
  ["M9", 24.080, 435.440],
  ["M9", 36.080, 441.440],
  ["M9", 30.080, 441.440],
  ["M9", 24.080, 441.440],
  ["M9", 78.080, 69.440],
  ["M9", 72.080, 69.440],
  ["M9", 66.080, 69.440],
  ["M9", 78.080, 75.440],
  ["M9", 72.080, 75.440],
  ["M9", 66.080, 75.440],
  ["M9", 78.080, 81.440],
  ["M9", 72.080, 81.440],
  ["M9", 66.080, 81.440],
  ["M9", 78.080, 149.440],
  ["M9", 72.080, 149.440],
  ["M9", 66.080, 149.440],
  ["M9", 78.080, 155.440],
  ["M9", 72.080, 155.440],
  ["M9", 66.080, 155.440],
  ["M9", 78.080, 161.440],
  ["M9", 72.080, 161.440],
  ["M9", 66.080, 161.440],
  ["M9", 78.080, 229.440],
  ["M9", 72.080, 229.440],
  ["M9", 66.080, 229.440],
  ["M9", 78.080, 235.440],
  ["M9", 72.080, 235.440],
  ["M9", 66.080, 235.440],
  ["M9", 78.080, 241.440],
  ["M9", 72.080, 241.440],
  ["M9", 66.080, 241.440],
  ["M9", 78.080, 309.440],
  ["M9", 72.080, 309.440],
  ["M9", 66.080, 309.440],
  ["M9", 78.080, 315.440],
  ["M9", 72.080, 315.440],
  ["M9", 66.080, 315.440],
  ["M9", 78.080, 321.440],
  ["M9", 72.080, 321.440],
  ["M9", 66.080, 321.440],
  ["M9", 78.080, 389.440],
  ["M9", 72.080, 389.440],
  ["M9", 66.080, 389.440],
  ["M9", 78.080, 395.440],
  ["M9", 72.080, 395.440],
  ["M9", 66.080, 395.440],
  ["M9", 78.080, 401.440],
  ["M9", 72.080, 401.440],
  ["M9", 66.080, 401.440],
  ["M9", 114.080, 29.440],
  ["M9", 108.080, 29.440],
  ["M9", 114.080, 35.440],
  ["M9", 108.080, 35.440],
  ["M9", 114.080, 41.440],
  ["M9", 108.080, 41.440],
  ["M9", 114.080, 109.440],
  ["M9", 108.080, 109.440],
  ["M9", 114.080, 115.440],
  ["M9", 108.080, 115.440],
  ["M9", 114.080, 121.440],
  ["M9", 108.080, 121.440],
  ["M9", 114.080, 189.440],
  ["M9", 108.080, 189.440],
  ["M9", 114.080, 195.440],
  ["M9", 108.080, 195.440],
  ["M9", 114.080, 201.440],
  ["M9", 108.080, 201.440],
  ["M9", 114.080, 269.440],
  ["M9", 108.080, 269.440],
  ["M9", 114.080, 275.440],
  ["M9", 108.080, 275.440],
  ["M9", 114.080, 281.440],
  ["M9", 108.080, 281.440],
  ["M9", 114.080, 349.440],
  ["M9", 108.080, 349.440],
  ["M9", 114.080, 355.440],
  ["M9", 108.080, 355.440],
  ["M9", 114.080, 361.440],
  ["M9", 108.080, 361.440],
  ["M9", 114.080, 429.440],
  ["M9", 108.080, 429.440],
  ["M9", 114.080, 435.440],
  ["M9", 108.080, 435.440],
  ["M9", 114.080, 441.440],
  ["M9", 108.080, 441.440],
  ["M9", 156.080, 69.440],
  ["M9", 150.080, 69.440],
  ["M9", 144.080, 69.440],
  ["M9", 156.080, 75.440],
  ["M9", 150.080, 75.440],
  ["M9", 144.080, 75.440],
  ["M9", 156.080, 81.440],
  ["M9", 150.080, 81.440],
  ["M9", 144.080, 81.440],
  ["M9", 156.080, 149.440],
  ["M9", 150.080, 149.440],
  ["M9", 144.080, 149.440],
  ["M9", 156.080, 155.440],
  ["M9", 150.080, 155.440],
  ["M9", 144.080, 155.440],
  ["M9", 156.080, 161.440],
  ["M9", 150.080, 161.440],
  ["M9", 144.080, 161.440],
  ["M9", 156.080, 229.440],
  ["M9", 150.080, 229.440],
  ["M9", 144.080, 229.440],
  ["M9", 156.080, 235.440],
  ["M9", 150.080, 235.440],
  ["M9", 144.080, 235.440],
  ["M9", 156.080, 241.440],
  ["M9", 150.080, 241.440],
  ["M9", 144.080, 241.440],
  ["M9", 150.080, 309.440],
  ["M9", 144.080, 309.440],
  ["M9", 156.080, 315.440],
  ["M9", 150.080, 315.440],
  ["M9", 144.080, 315.440],
  ["M9", 156.080, 321.440],
  ["M9", 150.080, 321.440],
  ["M9", 144.080, 321.440],
  ["M9", 156.080, 389.440],
  ["M9", 150.080, 389.440],
  ["M9", 144.080, 389.440],
  ["M9", 156.080, 395.440],
  ["M9", 150.080, 395.440],
  ["M9", 144.080, 395.440],
  ["M9", 156.080, 401.440],
  ["M9", 150.080, 401.440],
  ["M9", 144.080, 401.440],
  ["M9", 198.080, 29.440],
  ["M9", 192.080, 29.440],
  ["M9", 186.080, 29.440],
  ["M9", 198.080, 35.440],
  ["M9", 192.080, 35.440],
  ["M9", 186.080, 35.440],
  ["M9", 198.080, 41.440],
  ["M9", 192.080, 41.440],
  ["M9", 186.080, 41.440],
  ["M9", 198.080, 109.440],
  ["M9", 192.080, 109.440],
  ["M9", 186.080, 109.440],
  ["M9", 198.080, 115.440],
  ["M9", 192.080, 115.440],
  ["M9", 186.080, 115.440],
  ["M9", 198.080, 121.440],
  ["M9", 192.080, 121.440],
  ["M9", 186.080, 121.440],
  ["M9", 198.080, 189.440],
  ["M9", 192.080, 189.440],
  ["M9", 186.080, 189.440],
  ["M9", 198.080, 195.440],
  ["M9", 192.080, 195.440],
  ["M9", 186.080, 195.440],
  ["M9", 198.080, 201.440],
  ["M9", 192.080, 201.440],
  ["M9", 186.080, 201.440],
  ["M9", 198.080, 269.440],
  ["M9", 192.080, 269.440],
  ["M9", 186.080, 269.440],
  ["M9", 198.080, 275.440],
  ["M9", 192.080, 275.440],
  ["M9", 186.080, 275.440],
  ["M9", 198.080, 281.440],
  ["M9", 192.080, 281.440],
  ["M9", 186.080, 281.440],
  ["M9", 198.080, 349.440],
  ["M9", 192.080, 349.440],
  ["M9", 186.080, 349.440],
  ["M9", 198.080, 355.440],
  ["M9", 192.080, 355.440],
  ["M9", 186.080, 355.440],
  ["M9", 198.080, 361.440],
  ["M9", 192.080, 361.440],
  ["M9", 186.080, 361.440],
  ["M9", 198.080, 429.440],
  ["M9", 192.080, 429.440],
  ["M9", 186.080, 429.440],
  ["M9", 198.080, 435.440],
  ["M9", 192.080, 435.440],
  ["M9", 186.080, 435.440],
  ["M9", 198.080, 441.440],
  ["M9", 192.080, 441.440],
  ["M9", 186.080, 441.440]
]
sources.VDD_TS = [
  ["M9", 117.264, 235.440],
  ["M9", 105.264, 235.440]
]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the spine's flops become scan flops after the floorplan and its four chains are stitched after global placement; the RTL ties scan_out[19:16] low"

# Register write data above bit 15
[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]",
         "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]",
         "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no writable register field is wider than 16 bits (interface specification, Register map), so bits 31 to 16 of a write are ignored"

# Register read data bits that no register sets
[[allow]]
what = "constant_output"
names = ["reg_rdata[21]", "reg_rdata[23]", "reg_rdata[27]", "reg_rdata[29]"]
reason = "bits 21, 23, 27 and 29 are 0 in every register of the register map (interface specification, Register map): ID's upper half is 0x5753, and no other field reaches them"

# Crossings of the resets and the register port
# They are the same in both modes, since shift mode leaves scan_en free.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asynchronous core reset, synchronized into clk by the reset controller and applied synchronously"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
reason = "asynchronous register port reset, which clears both stages of the port's reset synchronizer at once and is released through it on reg_clk; the synchronizer's output resets the port's registers"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_core.answer", "u_regs.u_port.core_end_hold"]
reason = "the answer level of the four-phase handshake back into reg_clk, and the port's hold on the core end into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_port.request"]
gated_by = ["u_regs.u_core.u_reset_sync.second_stage"]
reason = "the request level into clk; its synchronizer is cleared by the core end's own reset, which comes from the port through a synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_port.request_write", "u_regs.u_port.request_addr", "u_regs.u_port.request_wdata"]
reason = "held on reg_clk from before the request rises until the answer returns, and used only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.answer_rdata", "u_regs.u_core.answer_error"]
reason = "held on clk from before the answer rises until the request falls, and loaded on reg_clk only after the synchronized answer"

# The chain inputs into the banks in functional mode
[[crossing]]
scheme = "static"
modes = ["func"]
from = ["scan_in"]
to = ["u_bank*.scan_in"]
reason = "in functional mode scan_en is 0, so no register samples a chain input (scripts/check_scan_paths.py proves it on the routed netlists) and the constraints time only its hold; it changes only in shift mode, where it is timed on clk"

# The project's own checks, each seen to fail on a planted fault
[[fault]]
name = "sensor_pin_off_track"
patch = "tests/faults/tsdm_pin_off_track.patch"
command = "python3 tests/check_tsdm_views.py"
says = "checks failed"

[[fault]]
name = "wake_counter_without_reset"
patch = "tests/faults/xcheck_unreset_online.patch"
command = "bash tests/xcheck/run.sh"
says = "xcheck: FAIL"

[[fault]]
name = "bank_data_leak"
patch = "tests/faults/return_mux_bank_data_leak.patch"
fails = "bench:run/test=workload"
