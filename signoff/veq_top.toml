include = "signoff/veq_top.limits.toml"
design = "designs/veq_top.json"
patience = 4

[files]
synth = "build/flow/veq_top/synth.v"
odb = "build/flow/veq_top/placed.odb"

[[mode]]
name = "func"
sdc = ["constraints/veq_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/veq_top_shift.sdc"]

[[macro]]
name = "veq_bank"
lef = "build/flow/veq_bank/veq_bank.lef"
lib = { slow = "build/flow/veq_bank/veq_bank_slow.lib", fast = "build/flow/veq_bank/veq_bank_fast.lib" }

[[macro]]
name = "veq_ring"
lef = "build/flow/veq_ring/veq_ring.lef"
lib = { slow = "build/flow/veq_ring/veq_ring_slow.lib", fast = "build/flow/veq_ring/veq_ring_fast.lib" }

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

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and chains stitched after floorplan and global placement"
