include = "signoff/ppu_lane.limits.toml"
design = "designs/ppu_lane.json"
# The tools run about twice as long on a 2.0 GHz machine of this kind (the lane's detailed route of
# the release 1.4 run), so every time-out is doubled against the first setting of 3.
patience = 6

[files]
synth = "build/ppu_lane/results/asap7/ppu_lane/base/1_2_yosys.v"
odb = "build/ppu_lane/results/asap7/ppu_lane/base/6_final.odb"
gds = "build/ppu_lane/results/asap7/ppu_lane/base/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/ppu_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ppu_lane.shift.sdc"]

# Lane port budgets: 60% of the period outside the lane
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.566]
output_ns = [0.0, 0.566]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis"

[[allow]]
what = "unread_input"
names = ["pt_data[36]", "pt_data[37]", "pt_data[38]", "pt_data[39]", "pt_data[40]", "pt_data[41]", "pt_data[42]", "pt_data[43]"]
reason = "the spine carries the whole point word, and its azimuth code (bits 43 to 36) is read only by the top's sector routing"
