include = "signoff/volcano_ppu.limits.toml"
design = "design.json"
# The tools run about twice as long on a 2.0 GHz machine of this kind (the lane's detailed route of
# the release 1.4 run), so every time-out is doubled against the first setting of 4.
patience = 8

# CI names views of the placed lane here with -D lane_views=..., since it does not route the lane.
[vars]
lane_views = "build/ppu_lane/abstract"

[files]
synth = "build/volcano_ppu/results/asap7/volcano_ppu/base/1_2_yosys.v"
odb = "build/volcano_ppu/results/asap7/volcano_ppu/base/6_final.odb"
gds = "build/volcano_ppu/results/asap7/volcano_ppu/base/6_final.gds"

[[macro]]
name = "ppu_lane"
lef = "$lane_views/ppu_lane.lef"
gds = "build/ppu_lane/results/asap7/ppu_lane/base/6_final.gds"
lib = { slow = "$lane_views/ppu_lane_slow.lib", typical = "$lane_views/ppu_lane_typical.lib", fast = "$lane_views/ppu_lane_fast.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/volcano_ppu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/volcano_ppu.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, "ppu_lane/scan_in[0]" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; each chain runs through a share of the top's flops into its lane's scan_in[0], which the lane reads only while scan_en is high"
