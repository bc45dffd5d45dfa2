# Sign-off of the block, with its eight hardened slices
include = "signoff/kendal_mcr.limits.toml"
design = "design.json"
patience = 3.0

[files]
synth = "build/kendal_mcr/1_synth.v"
odb = "build/kendal_mcr/final.odb"
gds = "build/kendal_mcr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kendal_mcr.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kendal_mcr.shift.sdc"]

# Macros
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "mcr_slice"
lef = "build/mcr_slice/views/mcr_slice.lef"
gds = "build/mcr_slice/final.gds"
lib = { SS = "build/mcr_slice/views/mcr_slice.SS.lib", TT = "build/mcr_slice/views/mcr_slice.TT.lib", FF = "build/mcr_slice/views/mcr_slice.FF.lib" }
model = [
  "rtl/mcr_sram_256x64.sv",
  "rtl/mcr_clock_gate.sv",
  "rtl/mcr_sync.sv",
  "rtl/mcr_hash.sv",
  "rtl/mcr_range_table.sv",
  "rtl/mcr_sg_table.sv",
  "rtl/mcr_star_table.sv",
  "rtl/mcr_resolve.sv",
  "rtl/mcr_hit_bits.sv",
  "rtl/mcr_table_port.sv",
  "rtl/mcr_job_queue.sv",
  "rtl/mcr_oif_walker.sv",
  "rtl/mcr_desc_link.sv",
  "rtl/mcr_punt_queue.sv",
  "rtl/mcr_slice.sv",
]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the top's flops for SDFH after floorplan and stitches its clk and apb_pclk chains after global placement"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32 bits wide, so the two low bits of the byte address are ignored"

# Resets
# Scan shift has no entry of its own: with every SDFH scan enable held at 1 the
# stitched netlist's shift mode is not searched, so such an entry matches nothing.
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
to = ["u_core_reset.capture_*", "u_apb_reset.capture_*"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through two capture flops of its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_presetn"]
to = ["u_core_reset.hold_count*", "u_core_reset.held_n*", "u_apb_reset.hold_count*", "u_apb_reset.held_n*"]
modes = ["func"]
reason = "the hold counter and the output flop clear with the port, so that the reset asserts at once, and count or release only after the second capture flop"

# APB to core handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request*", "u_apb_bridge.acknowledge*", "core_ready*", "u_apb_bridge.not_ready_report*"]
to = ["*_sync.stage1*"]
gated_by = ["u_core_reset.held_n*"]
reason = "the request, acknowledge, core-ready and not-ready report flags are levels of a four-phase handshake, each into an mcr_sync, and the two on clk also clear with the core reset"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.held_*", "u_apb_bridge.response_*"]
reason = "address, write data and direction, and the response, are held until the synchronized handshake flag that enables their capture"

# Bumps: 16 um pads in columns 25 um apart across the die, alternately VDD and
# VSS, with rows 50 um apart. Each pad feeds its rail's M9 strap, which runs
# under the column's centre, at three points 8 um apart.
[power]
sources.VDD = [
  ["M9", 17.5, 19], ["M9", 17.5, 27], ["M9", 17.5, 35], ["M9", 17.5, 69], ["M9", 17.5, 77], ["M9", 17.5, 85], ["M9", 17.5, 119], ["M9", 17.5, 127], ["M9", 17.5, 135], ["M9", 17.5, 169], ["M9", 17.5, 177], ["M9", 17.5, 185], ["M9", 17.5, 219], ["M9", 17.5, 227], ["M9", 17.5, 235],
  ["M9", 67.5, 19], ["M9", 67.5, 27], ["M9", 67.5, 35], ["M9", 67.5, 69], ["M9", 67.5, 77], ["M9", 67.5, 85], ["M9", 67.5, 119], ["M9", 67.5, 127], ["M9", 67.5, 135], ["M9", 67.5, 169], ["M9", 67.5, 177], ["M9", 67.5, 185], ["M9", 67.5, 219], ["M9", 67.5, 227], ["M9", 67.5, 235],
  ["M9", 117.5, 19], ["M9", 117.5, 27], ["M9", 117.5, 35], ["M9", 117.5, 69], ["M9", 117.5, 77], ["M9", 117.5, 85], ["M9", 117.5, 119], ["M9", 117.5, 127], ["M9", 117.5, 135], ["M9", 117.5, 169], ["M9", 117.5, 177], ["M9", 117.5, 185], ["M9", 117.5, 219], ["M9", 117.5, 227], ["M9", 117.5, 235],
  ["M9", 167.5, 19], ["M9", 167.5, 27], ["M9", 167.5, 35], ["M9", 167.5, 69], ["M9", 167.5, 77], ["M9", 167.5, 85], ["M9", 167.5, 119], ["M9", 167.5, 127], ["M9", 167.5, 135], ["M9", 167.5, 169], ["M9", 167.5, 177], ["M9", 167.5, 185], ["M9", 167.5, 219], ["M9", 167.5, 227], ["M9", 167.5, 235],
  ["M9", 217.5, 19], ["M9", 217.5, 27], ["M9", 217.5, 35], ["M9", 217.5, 69], ["M9", 217.5, 77], ["M9", 217.5, 85], ["M9", 217.5, 119], ["M9", 217.5, 127], ["M9", 217.5, 135], ["M9", 217.5, 169], ["M9", 217.5, 177], ["M9", 217.5, 185], ["M9", 217.5, 219], ["M9", 217.5, 227], ["M9", 217.5, 235],
  ["M9", 267.5, 19], ["M9", 267.5, 27], ["M9", 267.5, 35], ["M9", 267.5, 69], ["M9", 267.5, 77], ["M9", 267.5, 85], ["M9", 267.5, 119], ["M9", 267.5, 127], ["M9", 267.5, 135], ["M9", 267.5, 169], ["M9", 267.5, 177], ["M9", 267.5, 185], ["M9", 267.5, 219], ["M9", 267.5, 227], ["M9", 267.5, 235],
  ["M9", 317.5, 19], ["M9", 317.5, 27], ["M9", 317.5, 35], ["M9", 317.5, 69], ["M9", 317.5, 77], ["M9", 317.5, 85], ["M9", 317.5, 119], ["M9", 317.5, 127], ["M9", 317.5, 135], ["M9", 317.5, 169], ["M9", 317.5, 177], ["M9", 317.5, 185], ["M9", 317.5, 219], ["M9", 317.5, 227], ["M9", 317.5, 235],
  ["M9", 367.5, 19], ["M9", 367.5, 27], ["M9", 367.5, 35], ["M9", 367.5, 69], ["M9", 367.5, 77], ["M9", 367.5, 85], ["M9", 367.5, 119], ["M9", 367.5, 127], ["M9", 367.5, 135], ["M9", 367.5, 169], ["M9", 367.5, 177], ["M9", 367.5, 185], ["M9", 367.5, 219], ["M9", 367.5, 227], ["M9", 367.5, 235],
  ["M9", 417.5, 19], ["M9", 417.5, 27], ["M9", 417.5, 35], ["M9", 417.5, 69], ["M9", 417.5, 77], ["M9", 417.5, 85], ["M9", 417.5, 119], ["M9", 417.5, 127], ["M9", 417.5, 135], ["M9", 417.5, 169], ["M9", 417.5, 177], ["M9", 417.5, 185], ["M9", 417.5, 219], ["M9", 417.5, 227], ["M9", 417.5, 235],
  ["M9", 467.5, 19], ["M9", 467.5, 27], ["M9", 467.5, 35], ["M9", 467.5, 69], ["M9", 467.5, 77], ["M9", 467.5, 85], ["M9", 467.5, 119], ["M9", 467.5, 127], ["M9", 467.5, 135], ["M9", 467.5, 169], ["M9", 467.5, 177], ["M9", 467.5, 185], ["M9", 467.5, 219], ["M9", 467.5, 227], ["M9", 467.5, 235],
  ["M9", 517.5, 19], ["M9", 517.5, 27], ["M9", 517.5, 35], ["M9", 517.5, 69], ["M9", 517.5, 77], ["M9", 517.5, 85], ["M9", 517.5, 119], ["M9", 517.5, 127], ["M9", 517.5, 135], ["M9", 517.5, 169], ["M9", 517.5, 177], ["M9", 517.5, 185], ["M9", 517.5, 219], ["M9", 517.5, 227], ["M9", 517.5, 235],
  ["M9", 567.5, 19], ["M9", 567.5, 27], ["M9", 567.5, 35], ["M9", 567.5, 69], ["M9", 567.5, 77], ["M9", 567.5, 85], ["M9", 567.5, 119], ["M9", 567.5, 127], ["M9", 567.5, 135], ["M9", 567.5, 169], ["M9", 567.5, 177], ["M9", 567.5, 185], ["M9", 567.5, 219], ["M9", 567.5, 227], ["M9", 567.5, 235],
]
sources.VSS = [
  ["M9", 42.5, 19], ["M9", 42.5, 27], ["M9", 42.5, 35], ["M9", 42.5, 69], ["M9", 42.5, 77], ["M9", 42.5, 85], ["M9", 42.5, 119], ["M9", 42.5, 127], ["M9", 42.5, 135], ["M9", 42.5, 169], ["M9", 42.5, 177], ["M9", 42.5, 185], ["M9", 42.5, 219], ["M9", 42.5, 227], ["M9", 42.5, 235],
  ["M9", 92.5, 19], ["M9", 92.5, 27], ["M9", 92.5, 35], ["M9", 92.5, 69], ["M9", 92.5, 77], ["M9", 92.5, 85], ["M9", 92.5, 119], ["M9", 92.5, 127], ["M9", 92.5, 135], ["M9", 92.5, 169], ["M9", 92.5, 177], ["M9", 92.5, 185], ["M9", 92.5, 219], ["M9", 92.5, 227], ["M9", 92.5, 235],
  ["M9", 142.5, 19], ["M9", 142.5, 27], ["M9", 142.5, 35], ["M9", 142.5, 69], ["M9", 142.5, 77], ["M9", 142.5, 85], ["M9", 142.5, 119], ["M9", 142.5, 127], ["M9", 142.5, 135], ["M9", 142.5, 169], ["M9", 142.5, 177], ["M9", 142.5, 185], ["M9", 142.5, 219], ["M9", 142.5, 227], ["M9", 142.5, 235],
  ["M9", 192.5, 19], ["M9", 192.5, 27], ["M9", 192.5, 35], ["M9", 192.5, 69], ["M9", 192.5, 77], ["M9", 192.5, 85], ["M9", 192.5, 119], ["M9", 192.5, 127], ["M9", 192.5, 135], ["M9", 192.5, 169], ["M9", 192.5, 177], ["M9", 192.5, 185], ["M9", 192.5, 219], ["M9", 192.5, 227], ["M9", 192.5, 235],
  ["M9", 242.5, 19], ["M9", 242.5, 27], ["M9", 242.5, 35], ["M9", 242.5, 69], ["M9", 242.5, 77], ["M9", 242.5, 85], ["M9", 242.5, 119], ["M9", 242.5, 127], ["M9", 242.5, 135], ["M9", 242.5, 169], ["M9", 242.5, 177], ["M9", 242.5, 185], ["M9", 242.5, 219], ["M9", 242.5, 227], ["M9", 242.5, 235],
  ["M9", 292.5, 19], ["M9", 292.5, 27], ["M9", 292.5, 35], ["M9", 292.5, 69], ["M9", 292.5, 77], ["M9", 292.5, 85], ["M9", 292.5, 119], ["M9", 292.5, 127], ["M9", 292.5, 135], ["M9", 292.5, 169], ["M9", 292.5, 177], ["M9", 292.5, 185], ["M9", 292.5, 219], ["M9", 292.5, 227], ["M9", 292.5, 235],
  ["M9", 342.5, 19], ["M9", 342.5, 27], ["M9", 342.5, 35], ["M9", 342.5, 69], ["M9", 342.5, 77], ["M9", 342.5, 85], ["M9", 342.5, 119], ["M9", 342.5, 127], ["M9", 342.5, 135], ["M9", 342.5, 169], ["M9", 342.5, 177], ["M9", 342.5, 185], ["M9", 342.5, 219], ["M9", 342.5, 227], ["M9", 342.5, 235],
  ["M9", 392.5, 19], ["M9", 392.5, 27], ["M9", 392.5, 35], ["M9", 392.5, 69], ["M9", 392.5, 77], ["M9", 392.5, 85], ["M9", 392.5, 119], ["M9", 392.5, 127], ["M9", 392.5, 135], ["M9", 392.5, 169], ["M9", 392.5, 177], ["M9", 392.5, 185], ["M9", 392.5, 219], ["M9", 392.5, 227], ["M9", 392.5, 235],
  ["M9", 442.5, 19], ["M9", 442.5, 27], ["M9", 442.5, 35], ["M9", 442.5, 69], ["M9", 442.5, 77], ["M9", 442.5, 85], ["M9", 442.5, 119], ["M9", 442.5, 127], ["M9", 442.5, 135], ["M9", 442.5, 169], ["M9", 442.5, 177], ["M9", 442.5, 185], ["M9", 442.5, 219], ["M9", 442.5, 227], ["M9", 442.5, 235],
  ["M9", 492.5, 19], ["M9", 492.5, 27], ["M9", 492.5, 35], ["M9", 492.5, 69], ["M9", 492.5, 77], ["M9", 492.5, 85], ["M9", 492.5, 119], ["M9", 492.5, 127], ["M9", 492.5, 135], ["M9", 492.5, 169], ["M9", 492.5, 177], ["M9", 492.5, 185], ["M9", 492.5, 219], ["M9", 492.5, 227], ["M9", 492.5, 235],
  ["M9", 542.5, 19], ["M9", 542.5, 27], ["M9", 542.5, 35], ["M9", 542.5, 69], ["M9", 542.5, 77], ["M9", 542.5, 85], ["M9", 542.5, 119], ["M9", 542.5, 127], ["M9", 542.5, 135], ["M9", 542.5, 169], ["M9", 542.5, 177], ["M9", 542.5, 185], ["M9", 542.5, 219], ["M9", 542.5, 227], ["M9", 542.5, 235],
  ["M9", 592.5, 19], ["M9", 592.5, 27], ["M9", 592.5, 35], ["M9", 592.5, 69], ["M9", 592.5, 77], ["M9", 592.5, 85], ["M9", 592.5, 119], ["M9", 592.5, 127], ["M9", 592.5, 135], ["M9", 592.5, 169], ["M9", 592.5, 177], ["M9", 592.5, 185], ["M9", 592.5, 219], ["M9", 592.5, 227], ["M9", 592.5, 235],
]
