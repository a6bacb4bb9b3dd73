include = "signoff/veq_top.limits.toml"
design = "designs/veq_top.json"
patience = 4

[vars]
top_build = "build/flow/veq_top"
bank_views = "build/flow/veq_top/abstracts/veq_bank"
ring_views = "build/flow/veq_top/abstracts/veq_ring"
slow = "ss"
typical = "tt"
fast = "ff"

[files]
synth = "$top_build/synth.v"
odb = "$top_build/final.odb"
gds = "$top_build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/veq_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/veq_top_shift.sdc"]

# The partitions' views, one Liberty file for each corner, as the top's flow wrote them from each partition's
# database, and each partition's GDS.
[[macro]]
name = "veq_bank"
lef = "$bank_views.lef"
gds = "build/flow/results/asap7/veq_bank/base/6_final.gds"
lib = { slow = "${bank_views}_$slow.lib", typical = "${bank_views}_$typical.lib", fast = "${bank_views}_$fast.lib" }

[[macro]]
name = "veq_ring"
lef = "$ring_views.lef"
gds = "build/flow/results/asap7/veq_ring/base/6_final.gds"
lib = { slow = "${ring_views}_$slow.lib", typical = "${ring_views}_$typical.lib", fast = "${ring_views}_$fast.lib" }

[[macro]]
name = "droop_sensor"
lef = "views/droop_sensor.lef"
lib = { slow = "views/droop_sensor_ss.lib", typical = "views/droop_sensor_tt.lib", fast = "views/droop_sensor_ff.lib" }
model = ["tb/droop_sensor_model.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# POWER
# Written by scripts/bump_plan.py. Pads of 16 um every 40 um along a row and every 26 um across rows, the nets
# alternating along a row and from row to row, each pad on an M9 strap of its own net, which it feeds at three
# points 6 um apart. VDD_SNS comes only from its own pad centred on the sensor, at the two crossings of its
# M9 and M8 straps under that pad.
[power]
sources.VDD = [
  ["M9", 24.000, 7.500], ["M9", 24.000, 13.500], ["M9", 24.000, 19.500], ["M9", 104.000, 7.500], ["M9", 104.000, 13.500], ["M9", 104.000, 19.500],
  ["M9", 184.000, 7.500], ["M9", 184.000, 13.500], ["M9", 184.000, 19.500], ["M9", 264.000, 7.500], ["M9", 264.000, 13.500], ["M9", 264.000, 19.500],
  ["M9", 344.000, 7.500], ["M9", 344.000, 13.500], ["M9", 344.000, 19.500], ["M9", 424.000, 7.500], ["M9", 424.000, 13.500], ["M9", 424.000, 19.500],
  ["M9", 64.000, 33.500], ["M9", 64.000, 39.500], ["M9", 64.000, 45.500], ["M9", 144.000, 33.500], ["M9", 144.000, 39.500], ["M9", 144.000, 45.500],
  ["M9", 224.000, 33.500], ["M9", 224.000, 39.500], ["M9", 224.000, 45.500], ["M9", 304.000, 33.500], ["M9", 304.000, 39.500], ["M9", 304.000, 45.500],
  ["M9", 384.000, 33.500], ["M9", 384.000, 39.500], ["M9", 384.000, 45.500], ["M9", 24.000, 59.500], ["M9", 24.000, 65.500], ["M9", 24.000, 71.500],
  ["M9", 104.000, 59.500], ["M9", 104.000, 65.500], ["M9", 104.000, 71.500], ["M9", 184.000, 59.500], ["M9", 184.000, 65.500], ["M9", 184.000, 71.500],
  ["M9", 344.000, 59.500], ["M9", 344.000, 65.500], ["M9", 344.000, 71.500], ["M9", 424.000, 59.500], ["M9", 424.000, 65.500], ["M9", 424.000, 71.500],
  ["M9", 64.000, 85.500], ["M9", 64.000, 91.500], ["M9", 64.000, 97.500], ["M9", 144.000, 85.500], ["M9", 144.000, 91.500], ["M9", 144.000, 97.500],
  ["M9", 224.000, 85.500], ["M9", 224.000, 91.500], ["M9", 224.000, 97.500], ["M9", 304.000, 85.500], ["M9", 304.000, 91.500], ["M9", 304.000, 97.500],
  ["M9", 384.000, 85.500], ["M9", 384.000, 91.500], ["M9", 384.000, 97.500], ["M9", 24.000, 111.500], ["M9", 24.000, 117.500], ["M9", 24.000, 123.500],
  ["M9", 104.000, 111.500], ["M9", 104.000, 117.500], ["M9", 104.000, 123.500], ["M9", 184.000, 111.500], ["M9", 184.000, 117.500], ["M9", 184.000, 123.500],
  ["M9", 264.000, 111.500], ["M9", 264.000, 117.500], ["M9", 264.000, 123.500], ["M9", 344.000, 111.500], ["M9", 344.000, 117.500], ["M9", 344.000, 123.500],
  ["M9", 424.000, 111.500], ["M9", 424.000, 117.500], ["M9", 424.000, 123.500], ["M9", 64.000, 137.500], ["M9", 64.000, 143.500], ["M9", 64.000, 149.500],
  ["M9", 144.000, 137.500], ["M9", 144.000, 143.500], ["M9", 144.000, 149.500], ["M9", 224.000, 137.500], ["M9", 224.000, 143.500], ["M9", 224.000, 149.500],
  ["M9", 304.000, 137.500], ["M9", 304.000, 143.500], ["M9", 304.000, 149.500], ["M9", 384.000, 137.500], ["M9", 384.000, 143.500], ["M9", 384.000, 149.500],
  ["M9", 24.000, 163.500], ["M9", 24.000, 169.500], ["M9", 24.000, 175.500], ["M9", 104.000, 163.500], ["M9", 104.000, 169.500], ["M9", 104.000, 175.500],
  ["M9", 184.000, 163.500], ["M9", 184.000, 169.500], ["M9", 184.000, 175.500], ["M9", 264.000, 163.500], ["M9", 264.000, 169.500], ["M9", 264.000, 175.500],
  ["M9", 344.000, 163.500], ["M9", 344.000, 169.500], ["M9", 344.000, 175.500], ["M9", 424.000, 163.500], ["M9", 424.000, 169.500], ["M9", 424.000, 175.500],
  ["M9", 64.000, 189.500], ["M9", 64.000, 195.500], ["M9", 64.000, 201.500], ["M9", 144.000, 189.500], ["M9", 144.000, 195.500], ["M9", 144.000, 201.500],
  ["M9", 224.000, 189.500], ["M9", 224.000, 195.500], ["M9", 224.000, 201.500], ["M9", 304.000, 189.500], ["M9", 304.000, 195.500], ["M9", 304.000, 201.500],
  ["M9", 384.000, 189.500], ["M9", 384.000, 195.500], ["M9", 384.000, 201.500],
]
sources.VSS = [
  ["M9", 68.000, 7.500], ["M9", 68.000, 13.500], ["M9", 68.000, 19.500], ["M9", 148.000, 7.500], ["M9", 148.000, 13.500], ["M9", 148.000, 19.500],
  ["M9", 228.000, 7.500], ["M9", 228.000, 13.500], ["M9", 228.000, 19.500], ["M9", 308.000, 7.500], ["M9", 308.000, 13.500], ["M9", 308.000, 19.500],
  ["M9", 388.000, 7.500], ["M9", 388.000, 13.500], ["M9", 388.000, 19.500], ["M9", 28.000, 33.500], ["M9", 28.000, 39.500], ["M9", 28.000, 45.500],
  ["M9", 108.000, 33.500], ["M9", 108.000, 39.500], ["M9", 108.000, 45.500], ["M9", 188.000, 33.500], ["M9", 188.000, 39.500], ["M9", 188.000, 45.500],
  ["M9", 348.000, 33.500], ["M9", 348.000, 39.500], ["M9", 348.000, 45.500], ["M9", 428.000, 33.500], ["M9", 428.000, 39.500], ["M9", 428.000, 45.500],
  ["M9", 68.000, 59.500], ["M9", 68.000, 65.500], ["M9", 68.000, 71.500], ["M9", 148.000, 59.500], ["M9", 148.000, 65.500], ["M9", 148.000, 71.500],
  ["M9", 228.000, 59.500], ["M9", 228.000, 65.500], ["M9", 228.000, 71.500], ["M9", 308.000, 59.500], ["M9", 308.000, 65.500], ["M9", 308.000, 71.500],
  ["M9", 388.000, 59.500], ["M9", 388.000, 65.500], ["M9", 388.000, 71.500], ["M9", 28.000, 85.500], ["M9", 28.000, 91.500], ["M9", 28.000, 97.500],
  ["M9", 108.000, 85.500], ["M9", 108.000, 91.500], ["M9", 108.000, 97.500], ["M9", 188.000, 85.500], ["M9", 188.000, 91.500], ["M9", 188.000, 97.500],
  ["M9", 268.000, 85.500], ["M9", 268.000, 91.500], ["M9", 268.000, 97.500], ["M9", 348.000, 85.500], ["M9", 348.000, 91.500], ["M9", 348.000, 97.500],
  ["M9", 428.000, 85.500], ["M9", 428.000, 91.500], ["M9", 428.000, 97.500], ["M9", 68.000, 111.500], ["M9", 68.000, 117.500], ["M9", 68.000, 123.500],
  ["M9", 148.000, 111.500], ["M9", 148.000, 117.500], ["M9", 148.000, 123.500], ["M9", 228.000, 111.500], ["M9", 228.000, 117.500], ["M9", 228.000, 123.500],
  ["M9", 308.000, 111.500], ["M9", 308.000, 117.500], ["M9", 308.000, 123.500], ["M9", 388.000, 111.500], ["M9", 388.000, 117.500], ["M9", 388.000, 123.500],
  ["M9", 28.000, 137.500], ["M9", 28.000, 143.500], ["M9", 28.000, 149.500], ["M9", 108.000, 137.500], ["M9", 108.000, 143.500], ["M9", 108.000, 149.500],
  ["M9", 188.000, 137.500], ["M9", 188.000, 143.500], ["M9", 188.000, 149.500], ["M9", 268.000, 137.500], ["M9", 268.000, 143.500], ["M9", 268.000, 149.500],
  ["M9", 348.000, 137.500], ["M9", 348.000, 143.500], ["M9", 348.000, 149.500], ["M9", 428.000, 137.500], ["M9", 428.000, 143.500], ["M9", 428.000, 149.500],
  ["M9", 68.000, 163.500], ["M9", 68.000, 169.500], ["M9", 68.000, 175.500], ["M9", 148.000, 163.500], ["M9", 148.000, 169.500], ["M9", 148.000, 175.500],
  ["M9", 228.000, 163.500], ["M9", 228.000, 169.500], ["M9", 228.000, 175.500], ["M9", 308.000, 163.500], ["M9", 308.000, 169.500], ["M9", 308.000, 175.500],
  ["M9", 388.000, 163.500], ["M9", 388.000, 169.500], ["M9", 388.000, 175.500], ["M9", 28.000, 189.500], ["M9", 28.000, 195.500], ["M9", 28.000, 201.500],
  ["M9", 108.000, 189.500], ["M9", 108.000, 195.500], ["M9", 108.000, 201.500], ["M9", 188.000, 189.500], ["M9", 188.000, 195.500], ["M9", 188.000, 201.500],
  ["M9", 268.000, 189.500], ["M9", 268.000, 195.500], ["M9", 268.000, 201.500], ["M9", 348.000, 189.500], ["M9", 348.000, 195.500], ["M9", 348.000, 201.500],
  ["M9", 428.000, 189.500], ["M9", 428.000, 195.500], ["M9", 428.000, 201.500],
]
sources.VDD_SNS = [
  ["M9", 273.844, 54.000], ["M9", 273.844, 58.000],
]

# PORT BUDGETS
# The locked budgets cover the functional ports in mode func. The scan ports in func get 300 ps on each side
# (their chains carry no data there), every port gets 2 ns in shift, and the clocks and rst_n have only the
# port driver.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "sns_ref_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_sensor/code_toggle"]
reason = "the sensor toggles code_toggle on sns_ref_clk when a new code is ready"

[[crossing]]
scheme = "qualified"
from = ["u_sensor/code*"]
reason = "the code is held for a full sns_ref_clk period after each toggle and is captured only on a change of the synchronized toggle"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release through the two-flop reset synchronizer"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awburst[1]", "axi_awcache[0]", "axi_awcache[2]", "axi_awcache[3]", "axi_awlen", "axi_awprot[0]", "axi_awprot[2]"]
reason = "bits that the interface fixes for every write (awlen 0, awburst 1, awcache 2, awprot 2, addresses of 4-byte multiples)"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and chains stitched after floorplan and global placement"
