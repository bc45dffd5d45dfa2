# Sign-off of the hardened slice
include = "signoff/mcr_slice.limits.toml"
design = "designs/mcr_slice.json"

[files]
synth = "build/mcr_slice/1_synth.v"
odb = "build/mcr_slice/final.odb"
gds = "build/mcr_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mcr_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcr_slice.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every functional flop for SDFH after floorplan and stitches the four chains after global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice has no reset or clock that test mode replaces, and keeps the port so that its scan controls match the top's"

# Port budgets, derived in constraints/mcr_slice.func.sdc from the block's budgets
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.580]
output_ns = [0.0, 0.580]

[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 0.769]
output_ns = [0.0, 0.769]

[[timing.port]]
name = ["rst_n", "tbl_*", "punt_*", "evt_*"]
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Bench figures, as at the top: the top's bench runs every slice
[[goal]]
figure = "bench_lookups_per_cycle"
min = 1.0

[[goal]]
figure = "bench_blocks_per_cycle"
min = 1.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 8

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0
