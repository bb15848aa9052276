# Sign-off configuration of the top level
include = "signoff/mta_top.limits.toml"
design = "designs/mta_top.json"

[vars]
tile_views = "build/tile/results/asap7/mta_tile/base"

[files]
synth = "build/top/results/asap7/mta_top/base/1_synth.v"
odb = "build/top/results/asap7/mta_top/base/6_final.odb"
gds = "build/top/results/asap7/mta_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["sdc/mta_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/mta_top_shift.sdc"]

# Scan ports take half of their clock's period on either side, in both modes.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.468]
output_ns = [0.0, 0.468]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Shift keeps the functional ports' budgets.
[[timing.port]]
name = ["issue_*"]
modes = ["shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["result_*"]
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["ring_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# The cluster grid feeds the top on M9: each rail's bumps are 50 um apart, VSS half a pitch
# off VDD, and each 16 um pad lands on the straps of its net beneath it. Written by
# flow/top/power_sources.tcl from the floorplan, and rewritten when the outline changes.
[power]
sources.VDD = [["M9", 31.740, 25.000], ["M9", 25.260, 25.000], ["M9", 18.780, 25.000], ["M9", 31.740, 75.000], ["M9", 25.260, 75.000], ["M9", 18.780, 75.000], ["M9", 31.740, 125.000], ["M9", 25.260, 125.000], ["M9", 18.780, 125.000], ["M9", 31.740, 175.000], ["M9", 25.260, 175.000], ["M9", 18.780, 175.000], ["M9", 31.740, 225.000], ["M9", 25.260, 225.000], ["M9", 18.780, 225.000], ["M9", 31.740, 275.000], ["M9", 25.260, 275.000], ["M9", 18.780, 275.000], ["M9", 77.100, 25.000], ["M9", 70.620, 25.000], ["M9", 77.100, 75.000], ["M9", 70.620, 75.000], ["M9", 77.100, 125.000], ["M9", 70.620, 125.000], ["M9", 77.100, 175.000], ["M9", 70.620, 175.000], ["M9", 77.100, 225.000], ["M9", 70.620, 225.000], ["M9", 77.100, 275.000], ["M9", 70.620, 275.000], ["M9", 128.940, 25.000], ["M9", 122.460, 25.000], ["M9", 128.940, 75.000], ["M9", 122.460, 75.000], ["M9", 128.940, 125.000], ["M9", 122.460, 125.000], ["M9", 128.940, 175.000], ["M9", 122.460, 175.000], ["M9", 128.940, 225.000], ["M9", 122.460, 225.000], ["M9", 128.940, 275.000], ["M9", 122.460, 275.000], ["M9", 180.780, 25.000], ["M9", 174.300, 25.000], ["M9", 167.820, 25.000], ["M9", 180.780, 75.000], ["M9", 174.300, 75.000], ["M9", 167.820, 75.000], ["M9", 180.780, 125.000], ["M9", 174.300, 125.000], ["M9", 167.820, 125.000], ["M9", 180.780, 175.000], ["M9", 174.300, 175.000], ["M9", 167.820, 175.000], ["M9", 180.780, 225.000], ["M9", 174.300, 225.000], ["M9", 167.820, 225.000], ["M9", 180.780, 275.000], ["M9", 174.300, 275.000], ["M9", 167.820, 275.000], ["M9", 232.620, 25.000], ["M9", 226.140, 25.000], ["M9", 219.660, 25.000], ["M9", 232.620, 75.000], ["M9", 226.140, 75.000], ["M9", 219.660, 75.000], ["M9", 232.620, 125.000], ["M9", 226.140, 125.000], ["M9", 219.660, 125.000], ["M9", 232.620, 175.000], ["M9", 226.140, 175.000], ["M9", 219.660, 175.000], ["M9", 232.620, 225.000], ["M9", 226.140, 225.000], ["M9", 219.660, 225.000]]
sources.VSS = [["M9", 54.420, 50.000], ["M9", 47.940, 50.000], ["M9", 54.420, 100.000], ["M9", 47.940, 100.000], ["M9", 54.420, 150.000], ["M9", 47.940, 150.000], ["M9", 54.420, 200.000], ["M9", 47.940, 200.000], ["M9", 54.420, 250.000], ["M9", 47.940, 250.000], ["M9", 54.420, 300.000], ["M9", 47.940, 300.000], ["M9", 106.260, 50.000], ["M9", 99.780, 50.000], ["M9", 93.300, 50.000], ["M9", 106.260, 100.000], ["M9", 99.780, 100.000], ["M9", 93.300, 100.000], ["M9", 106.260, 150.000], ["M9", 99.780, 150.000], ["M9", 93.300, 150.000], ["M9", 106.260, 200.000], ["M9", 99.780, 200.000], ["M9", 93.300, 200.000], ["M9", 106.260, 250.000], ["M9", 99.780, 250.000], ["M9", 93.300, 250.000], ["M9", 106.260, 300.000], ["M9", 99.780, 300.000], ["M9", 93.300, 300.000], ["M9", 151.620, 50.000], ["M9", 145.140, 50.000], ["M9", 151.620, 100.000], ["M9", 145.140, 100.000], ["M9", 151.620, 150.000], ["M9", 145.140, 150.000], ["M9", 151.620, 200.000], ["M9", 145.140, 200.000], ["M9", 151.620, 250.000], ["M9", 145.140, 250.000], ["M9", 151.620, 300.000], ["M9", 145.140, 300.000], ["M9", 203.460, 50.000], ["M9", 196.980, 50.000], ["M9", 203.460, 100.000], ["M9", 196.980, 100.000], ["M9", 203.460, 150.000], ["M9", 196.980, 150.000], ["M9", 203.460, 200.000], ["M9", 196.980, 200.000], ["M9", 203.460, 250.000], ["M9", 196.980, 250.000], ["M9", 203.460, 300.000], ["M9", 196.980, 300.000], ["M9", 255.300, 50.000], ["M9", 248.820, 50.000], ["M9", 242.340, 50.000], ["M9", 255.300, 100.000], ["M9", 248.820, 100.000], ["M9", 242.340, 100.000], ["M9", 255.300, 150.000], ["M9", 248.820, 150.000], ["M9", 242.340, 150.000], ["M9", 255.300, 200.000], ["M9", 248.820, 200.000], ["M9", 242.340, 200.000], ["M9", 255.300, 250.000], ["M9", 248.820, 250.000], ["M9", 242.340, 250.000]]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/sim/fakeram7_64x256.sv"]

[[macro]]
name = "mta_tile"
lef = "$tile_views/mta_tile.lef"
gds = "$tile_views/6_final.gds"
lib = { slow = "$tile_views/mta_tile_slow.lib", typical = "$tile_views/mta_tile_typ.lib", fast = "$tile_views/mta_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains 8 to 10 are stitched to their ports after global placement"

# The op word's upper half is ignored (the interface's op encoding gives bits 63 to 32 no use).
[[allow]]
what = "unread_input"
names = ["issue_op[32]", "issue_op[33]", "issue_op[34]", "issue_op[35]", "issue_op[36]", "issue_op[37]", "issue_op[38]", "issue_op[39]", "issue_op[40]", "issue_op[41]", "issue_op[42]", "issue_op[43]", "issue_op[44]", "issue_op[45]", "issue_op[46]", "issue_op[47]", "issue_op[48]", "issue_op[49]", "issue_op[50]", "issue_op[51]", "issue_op[52]", "issue_op[53]", "issue_op[54]", "issue_op[55]", "issue_op[56]", "issue_op[57]", "issue_op[58]", "issue_op[59]", "issue_op[60]", "issue_op[61]", "issue_op[62]", "issue_op[63]"]
reason = "bits 63 to 32 of the op word are ignored by the op encoding"

# Resets, each taken in by its own reset synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "core reset pin, asserted asynchronously and released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
reason = "ring reset pin, asserted asynchronously and released through the ring reset synchronizer"

# Request and acknowledge between the ring endpoint and the core registers
[[crossing]]
scheme = "synchroniser"
from = ["control_rst_n", "u_core_regs.access_ack", "u_core_regs.u_power_sync.q"]
reason = "core reset state and the core's acknowledges, each a level held until the ring side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_endpoint.access_req", "u_ring_endpoint.power_req"]
reason = "ring requests, each a level held until the core acknowledges"

[[crossing]]
scheme = "qualified"
from = ["u_ring_endpoint.access_write", "u_ring_endpoint.access_index", "u_ring_endpoint.access_wdata", "u_ring_endpoint.power_data"]
reason = "held still from the request until the acknowledge, and read only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.access_rdata", "u_core_regs.access_error"]
reason = "held still from the acknowledge until the next request, and read only once the synchronized acknowledge is seen"
