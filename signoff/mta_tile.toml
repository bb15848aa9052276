# Sign-off configuration of the hardened tile
include = "signoff/mta_tile.limits.toml"
design = "designs/mta_tile.json"

[files]
synth = "build/tile/results/asap7/mta_tile/base/1_2_yosys.v"
odb = "build/tile/results/asap7/mta_tile/base/6_final.odb"
gds = "build/tile/results/asap7/mta_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["sdc/mta_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/mta_tile_shift.sdc"]

# Every port faces a neighbour's register or the top's. A sender may take 300 ps from its
# clock to its pin and the channel with the tile-to-tile skew 30 ps more, so an input arrives
# by 330 ps, and the 300 ps that our own outputs may take leave 937 - 28 - 300 = 609 ps
# outside. An input can arrive 17 ps early against our mean clock: 30 ps of clock-to-QN at FF
# less 20 ps of tile-to-tile skew and 27 ps of OCV on the unshared tree.
[[timing.port]]
name = ["*"]
input_ns = [-0.017, 0.330]
output_ns = [0.0, 0.609]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for SDFHx1 after synthesis and stitches four chains by location after global placement; the RTL ties scan_out low"
