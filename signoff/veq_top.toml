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
# Bump sites every 50 um in x from 25 um and every 56 um in y from 27.5 um, each with a VDD and a VSS pad of
# 16 um. Each pad feeds its net at three points 6 um apart on the M9 strap under it (VDD straps at x = 4 + 20k,
# VSS at x = 7.2 + 20k). VDD_SNS comes only from its own 16 um pad centred on the sensor, at three points on
# each of its two M9 straps under that pad (x = 271.744 and 274.944), where the M8 straps of its stack cross.
[power]
sources.VDD = [
  ["M9", 24.0, 21.5], ["M9", 24.0, 27.5], ["M9", 24.0, 33.5], ["M9", 24.0, 77.5], ["M9", 24.0, 83.5], ["M9", 24.0, 89.5],
  ["M9", 24.0, 133.5], ["M9", 24.0, 139.5], ["M9", 24.0, 145.5], ["M9", 24.0, 189.5], ["M9", 24.0, 195.5], ["M9", 24.0, 201.5],
  ["M9", 84.0, 21.5], ["M9", 84.0, 27.5], ["M9", 84.0, 33.5], ["M9", 84.0, 77.5], ["M9", 84.0, 83.5], ["M9", 84.0, 89.5],
  ["M9", 84.0, 133.5], ["M9", 84.0, 139.5], ["M9", 84.0, 145.5], ["M9", 84.0, 189.5], ["M9", 84.0, 195.5], ["M9", 84.0, 201.5],
  ["M9", 124.0, 21.5], ["M9", 124.0, 27.5], ["M9", 124.0, 33.5], ["M9", 124.0, 77.5], ["M9", 124.0, 83.5], ["M9", 124.0, 89.5],
  ["M9", 124.0, 133.5], ["M9", 124.0, 139.5], ["M9", 124.0, 145.5], ["M9", 124.0, 189.5], ["M9", 124.0, 195.5], ["M9", 124.0, 201.5],
  ["M9", 184.0, 21.5], ["M9", 184.0, 27.5], ["M9", 184.0, 33.5], ["M9", 184.0, 77.5], ["M9", 184.0, 83.5], ["M9", 184.0, 89.5],
  ["M9", 184.0, 133.5], ["M9", 184.0, 139.5], ["M9", 184.0, 145.5], ["M9", 184.0, 189.5], ["M9", 184.0, 195.5], ["M9", 184.0, 201.5],
  ["M9", 224.0, 21.5], ["M9", 224.0, 27.5], ["M9", 224.0, 33.5], ["M9", 224.0, 77.5], ["M9", 224.0, 83.5], ["M9", 224.0, 89.5],
  ["M9", 224.0, 133.5], ["M9", 224.0, 139.5], ["M9", 224.0, 145.5], ["M9", 224.0, 189.5], ["M9", 224.0, 195.5], ["M9", 224.0, 201.5],
  ["M9", 284.0, 21.5], ["M9", 284.0, 27.5], ["M9", 284.0, 33.5], ["M9", 284.0, 77.5], ["M9", 284.0, 83.5], ["M9", 284.0, 89.5],
  ["M9", 284.0, 133.5], ["M9", 284.0, 139.5], ["M9", 284.0, 145.5], ["M9", 284.0, 189.5], ["M9", 284.0, 195.5], ["M9", 284.0, 201.5],
  ["M9", 324.0, 21.5], ["M9", 324.0, 27.5], ["M9", 324.0, 33.5], ["M9", 324.0, 77.5], ["M9", 324.0, 83.5], ["M9", 324.0, 89.5],
  ["M9", 324.0, 133.5], ["M9", 324.0, 139.5], ["M9", 324.0, 145.5], ["M9", 324.0, 189.5], ["M9", 324.0, 195.5], ["M9", 324.0, 201.5],
  ["M9", 384.0, 21.5], ["M9", 384.0, 27.5], ["M9", 384.0, 33.5], ["M9", 384.0, 77.5], ["M9", 384.0, 83.5], ["M9", 384.0, 89.5],
  ["M9", 384.0, 133.5], ["M9", 384.0, 139.5], ["M9", 384.0, 145.5], ["M9", 384.0, 189.5], ["M9", 384.0, 195.5], ["M9", 384.0, 201.5],
  ["M9", 424.0, 21.5], ["M9", 424.0, 27.5], ["M9", 424.0, 33.5], ["M9", 424.0, 77.5], ["M9", 424.0, 83.5], ["M9", 424.0, 89.5],
  ["M9", 424.0, 133.5], ["M9", 424.0, 139.5], ["M9", 424.0, 145.5], ["M9", 424.0, 189.5], ["M9", 424.0, 195.5], ["M9", 424.0, 201.5],
]
sources.VSS = [
  ["M9", 27.2, 21.5], ["M9", 27.2, 27.5], ["M9", 27.2, 33.5], ["M9", 27.2, 77.5], ["M9", 27.2, 83.5], ["M9", 27.2, 89.5],
  ["M9", 27.2, 133.5], ["M9", 27.2, 139.5], ["M9", 27.2, 145.5], ["M9", 27.2, 189.5], ["M9", 27.2, 195.5], ["M9", 27.2, 201.5],
  ["M9", 67.2, 21.5], ["M9", 67.2, 27.5], ["M9", 67.2, 33.5], ["M9", 67.2, 77.5], ["M9", 67.2, 83.5], ["M9", 67.2, 89.5],
  ["M9", 67.2, 133.5], ["M9", 67.2, 139.5], ["M9", 67.2, 145.5], ["M9", 67.2, 189.5], ["M9", 67.2, 195.5], ["M9", 67.2, 201.5],
  ["M9", 127.2, 21.5], ["M9", 127.2, 27.5], ["M9", 127.2, 33.5], ["M9", 127.2, 77.5], ["M9", 127.2, 83.5], ["M9", 127.2, 89.5],
  ["M9", 127.2, 133.5], ["M9", 127.2, 139.5], ["M9", 127.2, 145.5], ["M9", 127.2, 189.5], ["M9", 127.2, 195.5], ["M9", 127.2, 201.5],
  ["M9", 167.2, 21.5], ["M9", 167.2, 27.5], ["M9", 167.2, 33.5], ["M9", 167.2, 77.5], ["M9", 167.2, 83.5], ["M9", 167.2, 89.5],
  ["M9", 167.2, 133.5], ["M9", 167.2, 139.5], ["M9", 167.2, 145.5], ["M9", 167.2, 189.5], ["M9", 167.2, 195.5], ["M9", 167.2, 201.5],
  ["M9", 227.2, 21.5], ["M9", 227.2, 27.5], ["M9", 227.2, 33.5], ["M9", 227.2, 77.5], ["M9", 227.2, 83.5], ["M9", 227.2, 89.5],
  ["M9", 227.2, 133.5], ["M9", 227.2, 139.5], ["M9", 227.2, 145.5], ["M9", 227.2, 189.5], ["M9", 227.2, 195.5], ["M9", 227.2, 201.5],
  ["M9", 267.2, 21.5], ["M9", 267.2, 27.5], ["M9", 267.2, 33.5], ["M9", 267.2, 77.5], ["M9", 267.2, 83.5], ["M9", 267.2, 89.5],
  ["M9", 267.2, 133.5], ["M9", 267.2, 139.5], ["M9", 267.2, 145.5], ["M9", 267.2, 189.5], ["M9", 267.2, 195.5], ["M9", 267.2, 201.5],
  ["M9", 327.2, 21.5], ["M9", 327.2, 27.5], ["M9", 327.2, 33.5], ["M9", 327.2, 77.5], ["M9", 327.2, 83.5], ["M9", 327.2, 89.5],
  ["M9", 327.2, 133.5], ["M9", 327.2, 139.5], ["M9", 327.2, 145.5], ["M9", 327.2, 189.5], ["M9", 327.2, 195.5], ["M9", 327.2, 201.5],
  ["M9", 367.2, 21.5], ["M9", 367.2, 27.5], ["M9", 367.2, 33.5], ["M9", 367.2, 77.5], ["M9", 367.2, 83.5], ["M9", 367.2, 89.5],
  ["M9", 367.2, 133.5], ["M9", 367.2, 139.5], ["M9", 367.2, 145.5], ["M9", 367.2, 189.5], ["M9", 367.2, 195.5], ["M9", 367.2, 201.5],
  ["M9", 427.2, 21.5], ["M9", 427.2, 27.5], ["M9", 427.2, 33.5], ["M9", 427.2, 77.5], ["M9", 427.2, 83.5], ["M9", 427.2, 89.5],
  ["M9", 427.2, 133.5], ["M9", 427.2, 139.5], ["M9", 427.2, 145.5], ["M9", 427.2, 189.5], ["M9", 427.2, 195.5], ["M9", 427.2, 201.5],
]
sources.VDD_SNS = [
  ["M9", 271.744, 52.4], ["M9", 271.744, 55.6], ["M9", 271.744, 58.8],
  ["M9", 274.944, 52.4], ["M9", 274.944, 55.6], ["M9", 274.944, 58.8],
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
