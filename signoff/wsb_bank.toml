# Bikaner-WSB bank partition
include = "signoff/wsb_bank.limits.toml"
design = "designs/wsb_bank.json"

[files]
synth = "build/wsb_bank/results/asap7/wsb_bank/base/1_2_yosys.v"
odb = "build/wsb_bank/results/asap7/wsb_bank/base/6_final.odb"
gds = "build/wsb_bank/results/asap7/wsb_bank/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/wsb_bank/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/wsb_bank/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# Sensor model, for the top's bench that tests the bank where it stands
[[macro]]
name = "tsdm"
model = ["views/tsdm/tsdm_model.v"]

# Scan chains: half the period at the top's test ports, plus the spine's
# wire (specification, Scan and reset). The first entry that matches a
# port binds, so these stand ahead of "*".
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 5.50]
output_ns = [0.0, 5.50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.70]
output_ns = [0.0, 0.70]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.60]
output_ns = [0.0, 0.60]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Every port, both modes: the spine-to-bank hop
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched after global placement; the RTL ties scan_out low"

