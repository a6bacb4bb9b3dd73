include = "signoff/veq_ring.limits.toml"
design = "designs/veq_ring.json"

[files]
synth = "build/flow/results/asap7/veq_ring/base/1_2_yosys.v"
odb = "build/flow/results/asap7/veq_ring/base/6_final.odb"
gds = "build/flow/results/asap7/veq_ring/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/veq_ring_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/veq_ring_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# PORT BUDGETS
# Derived in the partition budget note.
[[timing.port]]
name = "ret_*"
modes = ["func"]
input_ns = [0.03, 0.40]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "crd_*"
modes = ["func"]
output_ns = [0.0, 0.65]
load_ff = 4.0

[[timing.port]]
name = "rrsp_*"
modes = ["func"]
output_ns = [0.0, 0.65]
load_ff = 4.0

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.49]
output_ns = [0.0, 0.49]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "sync_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.03, 0.40]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "init_done"
modes = ["func"]
output_ns = [0.0, 0.65]
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.70]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.03, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# In shift mode the return bus and the reset have the floor of the top's registers that drive them, which shift
# too; the scan ports and the inputs that the tester holds have none.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "sync_ready"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "every partition has the top's test ports; test_mode acts only on the top's reset synchronizer"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and chains stitched after floorplan and global placement"
