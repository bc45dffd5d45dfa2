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
gated_by = ["u_core_reset.held_n*", "u_core_reset.assert_second*"]
reason = "the request, acknowledge, core-ready and not-ready report flags are levels of a four-phase handshake, each into an mcr_sync, and the two on clk also clear with the core reset, which leaves the reset synchronizer's assertion stage on clk"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.held_*", "u_apb_bridge.response_*"]
reason = "address, write data and direction, and the response, are held until the synchronized handshake flag that enables their capture"

[power]
# Bump feed points, written by flow/kendal_mcr/bumps.py from the power grid settings and the die:
# on each of the four M9 straps under a 16 um pad, three points 6 um apart.
sources.VDD = [
  ["M9", 11.5, 26.03], ["M9", 11.5, 32.03], ["M9", 11.5, 38.03], ["M9", 15.5, 26.03], ["M9", 15.5, 32.03], ["M9", 15.5, 38.03],
  ["M9", 19.5, 26.03], ["M9", 19.5, 32.03], ["M9", 19.5, 38.03], ["M9", 23.5, 26.03], ["M9", 23.5, 32.03], ["M9", 23.5, 38.03],
  ["M9", 11.5, 76.03], ["M9", 11.5, 82.03], ["M9", 11.5, 88.03], ["M9", 15.5, 76.03], ["M9", 15.5, 82.03], ["M9", 15.5, 88.03],
  ["M9", 19.5, 76.03], ["M9", 19.5, 82.03], ["M9", 19.5, 88.03], ["M9", 23.5, 76.03], ["M9", 23.5, 82.03], ["M9", 23.5, 88.03],
  ["M9", 11.5, 126.03], ["M9", 11.5, 132.03], ["M9", 11.5, 138.03], ["M9", 15.5, 126.03], ["M9", 15.5, 132.03], ["M9", 15.5, 138.03],
  ["M9", 19.5, 126.03], ["M9", 19.5, 132.03], ["M9", 19.5, 138.03], ["M9", 23.5, 126.03], ["M9", 23.5, 132.03], ["M9", 23.5, 138.03],
  ["M9", 11.5, 176.03], ["M9", 11.5, 182.03], ["M9", 11.5, 188.03], ["M9", 15.5, 176.03], ["M9", 15.5, 182.03], ["M9", 15.5, 188.03],
  ["M9", 19.5, 176.03], ["M9", 19.5, 182.03], ["M9", 19.5, 188.03], ["M9", 23.5, 176.03], ["M9", 23.5, 182.03], ["M9", 23.5, 188.03],
  ["M9", 11.5, 226.03], ["M9", 11.5, 232.03], ["M9", 11.5, 238.03], ["M9", 15.5, 226.03], ["M9", 15.5, 232.03], ["M9", 15.5, 238.03],
  ["M9", 19.5, 226.03], ["M9", 19.5, 232.03], ["M9", 19.5, 238.03], ["M9", 23.5, 226.03], ["M9", 23.5, 232.03], ["M9", 23.5, 238.03],
  ["M9", 61.5, 26.03], ["M9", 61.5, 32.03], ["M9", 61.5, 38.03], ["M9", 65.5, 26.03], ["M9", 65.5, 32.03], ["M9", 65.5, 38.03],
  ["M9", 69.5, 26.03], ["M9", 69.5, 32.03], ["M9", 69.5, 38.03], ["M9", 73.5, 26.03], ["M9", 73.5, 32.03], ["M9", 73.5, 38.03],
  ["M9", 61.5, 76.03], ["M9", 61.5, 82.03], ["M9", 61.5, 88.03], ["M9", 65.5, 76.03], ["M9", 65.5, 82.03], ["M9", 65.5, 88.03],
  ["M9", 69.5, 76.03], ["M9", 69.5, 82.03], ["M9", 69.5, 88.03], ["M9", 73.5, 76.03], ["M9", 73.5, 82.03], ["M9", 73.5, 88.03],
  ["M9", 61.5, 126.03], ["M9", 61.5, 132.03], ["M9", 61.5, 138.03], ["M9", 65.5, 126.03], ["M9", 65.5, 132.03], ["M9", 65.5, 138.03],
  ["M9", 69.5, 126.03], ["M9", 69.5, 132.03], ["M9", 69.5, 138.03], ["M9", 73.5, 126.03], ["M9", 73.5, 132.03], ["M9", 73.5, 138.03],
  ["M9", 61.5, 176.03], ["M9", 61.5, 182.03], ["M9", 61.5, 188.03], ["M9", 65.5, 176.03], ["M9", 65.5, 182.03], ["M9", 65.5, 188.03],
  ["M9", 69.5, 176.03], ["M9", 69.5, 182.03], ["M9", 69.5, 188.03], ["M9", 73.5, 176.03], ["M9", 73.5, 182.03], ["M9", 73.5, 188.03],
  ["M9", 61.5, 226.03], ["M9", 61.5, 232.03], ["M9", 61.5, 238.03], ["M9", 65.5, 226.03], ["M9", 65.5, 232.03], ["M9", 65.5, 238.03],
  ["M9", 69.5, 226.03], ["M9", 69.5, 232.03], ["M9", 69.5, 238.03], ["M9", 73.5, 226.03], ["M9", 73.5, 232.03], ["M9", 73.5, 238.03],
  ["M9", 111.5, 26.03], ["M9", 111.5, 32.03], ["M9", 111.5, 38.03], ["M9", 115.5, 26.03], ["M9", 115.5, 32.03], ["M9", 115.5, 38.03],
  ["M9", 119.5, 26.03], ["M9", 119.5, 32.03], ["M9", 119.5, 38.03], ["M9", 123.5, 26.03], ["M9", 123.5, 32.03], ["M9", 123.5, 38.03],
  ["M9", 111.5, 76.03], ["M9", 111.5, 82.03], ["M9", 111.5, 88.03], ["M9", 115.5, 76.03], ["M9", 115.5, 82.03], ["M9", 115.5, 88.03],
  ["M9", 119.5, 76.03], ["M9", 119.5, 82.03], ["M9", 119.5, 88.03], ["M9", 123.5, 76.03], ["M9", 123.5, 82.03], ["M9", 123.5, 88.03],
  ["M9", 111.5, 126.03], ["M9", 111.5, 132.03], ["M9", 111.5, 138.03], ["M9", 115.5, 126.03], ["M9", 115.5, 132.03], ["M9", 115.5, 138.03],
  ["M9", 119.5, 126.03], ["M9", 119.5, 132.03], ["M9", 119.5, 138.03], ["M9", 123.5, 126.03], ["M9", 123.5, 132.03], ["M9", 123.5, 138.03],
  ["M9", 111.5, 176.03], ["M9", 111.5, 182.03], ["M9", 111.5, 188.03], ["M9", 115.5, 176.03], ["M9", 115.5, 182.03], ["M9", 115.5, 188.03],
  ["M9", 119.5, 176.03], ["M9", 119.5, 182.03], ["M9", 119.5, 188.03], ["M9", 123.5, 176.03], ["M9", 123.5, 182.03], ["M9", 123.5, 188.03],
  ["M9", 111.5, 226.03], ["M9", 111.5, 232.03], ["M9", 111.5, 238.03], ["M9", 115.5, 226.03], ["M9", 115.5, 232.03], ["M9", 115.5, 238.03],
  ["M9", 119.5, 226.03], ["M9", 119.5, 232.03], ["M9", 119.5, 238.03], ["M9", 123.5, 226.03], ["M9", 123.5, 232.03], ["M9", 123.5, 238.03],
  ["M9", 161.5, 26.03], ["M9", 161.5, 32.03], ["M9", 161.5, 38.03], ["M9", 165.5, 26.03], ["M9", 165.5, 32.03], ["M9", 165.5, 38.03],
  ["M9", 169.5, 26.03], ["M9", 169.5, 32.03], ["M9", 169.5, 38.03], ["M9", 173.5, 26.03], ["M9", 173.5, 32.03], ["M9", 173.5, 38.03],
  ["M9", 161.5, 76.03], ["M9", 161.5, 82.03], ["M9", 161.5, 88.03], ["M9", 165.5, 76.03], ["M9", 165.5, 82.03], ["M9", 165.5, 88.03],
  ["M9", 169.5, 76.03], ["M9", 169.5, 82.03], ["M9", 169.5, 88.03], ["M9", 173.5, 76.03], ["M9", 173.5, 82.03], ["M9", 173.5, 88.03],
  ["M9", 161.5, 126.03], ["M9", 161.5, 132.03], ["M9", 161.5, 138.03], ["M9", 165.5, 126.03], ["M9", 165.5, 132.03], ["M9", 165.5, 138.03],
  ["M9", 169.5, 126.03], ["M9", 169.5, 132.03], ["M9", 169.5, 138.03], ["M9", 173.5, 126.03], ["M9", 173.5, 132.03], ["M9", 173.5, 138.03],
  ["M9", 161.5, 176.03], ["M9", 161.5, 182.03], ["M9", 161.5, 188.03], ["M9", 165.5, 176.03], ["M9", 165.5, 182.03], ["M9", 165.5, 188.03],
  ["M9", 169.5, 176.03], ["M9", 169.5, 182.03], ["M9", 169.5, 188.03], ["M9", 173.5, 176.03], ["M9", 173.5, 182.03], ["M9", 173.5, 188.03],
  ["M9", 161.5, 226.03], ["M9", 161.5, 232.03], ["M9", 161.5, 238.03], ["M9", 165.5, 226.03], ["M9", 165.5, 232.03], ["M9", 165.5, 238.03],
  ["M9", 169.5, 226.03], ["M9", 169.5, 232.03], ["M9", 169.5, 238.03], ["M9", 173.5, 226.03], ["M9", 173.5, 232.03], ["M9", 173.5, 238.03],
  ["M9", 211.5, 26.03], ["M9", 211.5, 32.03], ["M9", 211.5, 38.03], ["M9", 215.5, 26.03], ["M9", 215.5, 32.03], ["M9", 215.5, 38.03],
  ["M9", 219.5, 26.03], ["M9", 219.5, 32.03], ["M9", 219.5, 38.03], ["M9", 223.5, 26.03], ["M9", 223.5, 32.03], ["M9", 223.5, 38.03],
  ["M9", 211.5, 76.03], ["M9", 211.5, 82.03], ["M9", 211.5, 88.03], ["M9", 215.5, 76.03], ["M9", 215.5, 82.03], ["M9", 215.5, 88.03],
  ["M9", 219.5, 76.03], ["M9", 219.5, 82.03], ["M9", 219.5, 88.03], ["M9", 223.5, 76.03], ["M9", 223.5, 82.03], ["M9", 223.5, 88.03],
  ["M9", 211.5, 126.03], ["M9", 211.5, 132.03], ["M9", 211.5, 138.03], ["M9", 215.5, 126.03], ["M9", 215.5, 132.03], ["M9", 215.5, 138.03],
  ["M9", 219.5, 126.03], ["M9", 219.5, 132.03], ["M9", 219.5, 138.03], ["M9", 223.5, 126.03], ["M9", 223.5, 132.03], ["M9", 223.5, 138.03],
  ["M9", 211.5, 176.03], ["M9", 211.5, 182.03], ["M9", 211.5, 188.03], ["M9", 215.5, 176.03], ["M9", 215.5, 182.03], ["M9", 215.5, 188.03],
  ["M9", 219.5, 176.03], ["M9", 219.5, 182.03], ["M9", 219.5, 188.03], ["M9", 223.5, 176.03], ["M9", 223.5, 182.03], ["M9", 223.5, 188.03],
  ["M9", 211.5, 226.03], ["M9", 211.5, 232.03], ["M9", 211.5, 238.03], ["M9", 215.5, 226.03], ["M9", 215.5, 232.03], ["M9", 215.5, 238.03],
  ["M9", 219.5, 226.03], ["M9", 219.5, 232.03], ["M9", 219.5, 238.03], ["M9", 223.5, 226.03], ["M9", 223.5, 232.03], ["M9", 223.5, 238.03],
  ["M9", 261.5, 26.03], ["M9", 261.5, 32.03], ["M9", 261.5, 38.03], ["M9", 265.5, 26.03], ["M9", 265.5, 32.03], ["M9", 265.5, 38.03],
  ["M9", 269.5, 26.03], ["M9", 269.5, 32.03], ["M9", 269.5, 38.03], ["M9", 273.5, 26.03], ["M9", 273.5, 32.03], ["M9", 273.5, 38.03],
  ["M9", 261.5, 76.03], ["M9", 261.5, 82.03], ["M9", 261.5, 88.03], ["M9", 265.5, 76.03], ["M9", 265.5, 82.03], ["M9", 265.5, 88.03],
  ["M9", 269.5, 76.03], ["M9", 269.5, 82.03], ["M9", 269.5, 88.03], ["M9", 273.5, 76.03], ["M9", 273.5, 82.03], ["M9", 273.5, 88.03],
  ["M9", 261.5, 126.03], ["M9", 261.5, 132.03], ["M9", 261.5, 138.03], ["M9", 265.5, 126.03], ["M9", 265.5, 132.03], ["M9", 265.5, 138.03],
  ["M9", 269.5, 126.03], ["M9", 269.5, 132.03], ["M9", 269.5, 138.03], ["M9", 273.5, 126.03], ["M9", 273.5, 132.03], ["M9", 273.5, 138.03],
  ["M9", 261.5, 176.03], ["M9", 261.5, 182.03], ["M9", 261.5, 188.03], ["M9", 265.5, 176.03], ["M9", 265.5, 182.03], ["M9", 265.5, 188.03],
  ["M9", 269.5, 176.03], ["M9", 269.5, 182.03], ["M9", 269.5, 188.03], ["M9", 273.5, 176.03], ["M9", 273.5, 182.03], ["M9", 273.5, 188.03],
  ["M9", 261.5, 226.03], ["M9", 261.5, 232.03], ["M9", 261.5, 238.03], ["M9", 265.5, 226.03], ["M9", 265.5, 232.03], ["M9", 265.5, 238.03],
  ["M9", 269.5, 226.03], ["M9", 269.5, 232.03], ["M9", 269.5, 238.03], ["M9", 273.5, 226.03], ["M9", 273.5, 232.03], ["M9", 273.5, 238.03],
  ["M9", 311.5, 26.03], ["M9", 311.5, 32.03], ["M9", 311.5, 38.03], ["M9", 315.5, 26.03], ["M9", 315.5, 32.03], ["M9", 315.5, 38.03],
  ["M9", 319.5, 26.03], ["M9", 319.5, 32.03], ["M9", 319.5, 38.03], ["M9", 323.5, 26.03], ["M9", 323.5, 32.03], ["M9", 323.5, 38.03],
  ["M9", 311.5, 76.03], ["M9", 311.5, 82.03], ["M9", 311.5, 88.03], ["M9", 315.5, 76.03], ["M9", 315.5, 82.03], ["M9", 315.5, 88.03],
  ["M9", 319.5, 76.03], ["M9", 319.5, 82.03], ["M9", 319.5, 88.03], ["M9", 323.5, 76.03], ["M9", 323.5, 82.03], ["M9", 323.5, 88.03],
  ["M9", 311.5, 126.03], ["M9", 311.5, 132.03], ["M9", 311.5, 138.03], ["M9", 315.5, 126.03], ["M9", 315.5, 132.03], ["M9", 315.5, 138.03],
  ["M9", 319.5, 126.03], ["M9", 319.5, 132.03], ["M9", 319.5, 138.03], ["M9", 323.5, 126.03], ["M9", 323.5, 132.03], ["M9", 323.5, 138.03],
  ["M9", 311.5, 176.03], ["M9", 311.5, 182.03], ["M9", 311.5, 188.03], ["M9", 315.5, 176.03], ["M9", 315.5, 182.03], ["M9", 315.5, 188.03],
  ["M9", 319.5, 176.03], ["M9", 319.5, 182.03], ["M9", 319.5, 188.03], ["M9", 323.5, 176.03], ["M9", 323.5, 182.03], ["M9", 323.5, 188.03],
  ["M9", 311.5, 226.03], ["M9", 311.5, 232.03], ["M9", 311.5, 238.03], ["M9", 315.5, 226.03], ["M9", 315.5, 232.03], ["M9", 315.5, 238.03],
  ["M9", 319.5, 226.03], ["M9", 319.5, 232.03], ["M9", 319.5, 238.03], ["M9", 323.5, 226.03], ["M9", 323.5, 232.03], ["M9", 323.5, 238.03],
  ["M9", 361.5, 26.03], ["M9", 361.5, 32.03], ["M9", 361.5, 38.03], ["M9", 365.5, 26.03], ["M9", 365.5, 32.03], ["M9", 365.5, 38.03],
  ["M9", 369.5, 26.03], ["M9", 369.5, 32.03], ["M9", 369.5, 38.03], ["M9", 373.5, 26.03], ["M9", 373.5, 32.03], ["M9", 373.5, 38.03],
  ["M9", 361.5, 76.03], ["M9", 361.5, 82.03], ["M9", 361.5, 88.03], ["M9", 365.5, 76.03], ["M9", 365.5, 82.03], ["M9", 365.5, 88.03],
  ["M9", 369.5, 76.03], ["M9", 369.5, 82.03], ["M9", 369.5, 88.03], ["M9", 373.5, 76.03], ["M9", 373.5, 82.03], ["M9", 373.5, 88.03],
  ["M9", 361.5, 126.03], ["M9", 361.5, 132.03], ["M9", 361.5, 138.03], ["M9", 365.5, 126.03], ["M9", 365.5, 132.03], ["M9", 365.5, 138.03],
  ["M9", 369.5, 126.03], ["M9", 369.5, 132.03], ["M9", 369.5, 138.03], ["M9", 373.5, 126.03], ["M9", 373.5, 132.03], ["M9", 373.5, 138.03],
  ["M9", 361.5, 176.03], ["M9", 361.5, 182.03], ["M9", 361.5, 188.03], ["M9", 365.5, 176.03], ["M9", 365.5, 182.03], ["M9", 365.5, 188.03],
  ["M9", 369.5, 176.03], ["M9", 369.5, 182.03], ["M9", 369.5, 188.03], ["M9", 373.5, 176.03], ["M9", 373.5, 182.03], ["M9", 373.5, 188.03],
  ["M9", 361.5, 226.03], ["M9", 361.5, 232.03], ["M9", 361.5, 238.03], ["M9", 365.5, 226.03], ["M9", 365.5, 232.03], ["M9", 365.5, 238.03],
  ["M9", 369.5, 226.03], ["M9", 369.5, 232.03], ["M9", 369.5, 238.03], ["M9", 373.5, 226.03], ["M9", 373.5, 232.03], ["M9", 373.5, 238.03],
  ["M9", 411.5, 26.03], ["M9", 411.5, 32.03], ["M9", 411.5, 38.03], ["M9", 415.5, 26.03], ["M9", 415.5, 32.03], ["M9", 415.5, 38.03],
  ["M9", 419.5, 26.03], ["M9", 419.5, 32.03], ["M9", 419.5, 38.03], ["M9", 423.5, 26.03], ["M9", 423.5, 32.03], ["M9", 423.5, 38.03],
  ["M9", 411.5, 76.03], ["M9", 411.5, 82.03], ["M9", 411.5, 88.03], ["M9", 415.5, 76.03], ["M9", 415.5, 82.03], ["M9", 415.5, 88.03],
  ["M9", 419.5, 76.03], ["M9", 419.5, 82.03], ["M9", 419.5, 88.03], ["M9", 423.5, 76.03], ["M9", 423.5, 82.03], ["M9", 423.5, 88.03],
  ["M9", 411.5, 126.03], ["M9", 411.5, 132.03], ["M9", 411.5, 138.03], ["M9", 415.5, 126.03], ["M9", 415.5, 132.03], ["M9", 415.5, 138.03],
  ["M9", 419.5, 126.03], ["M9", 419.5, 132.03], ["M9", 419.5, 138.03], ["M9", 423.5, 126.03], ["M9", 423.5, 132.03], ["M9", 423.5, 138.03],
  ["M9", 411.5, 176.03], ["M9", 411.5, 182.03], ["M9", 411.5, 188.03], ["M9", 415.5, 176.03], ["M9", 415.5, 182.03], ["M9", 415.5, 188.03],
  ["M9", 419.5, 176.03], ["M9", 419.5, 182.03], ["M9", 419.5, 188.03], ["M9", 423.5, 176.03], ["M9", 423.5, 182.03], ["M9", 423.5, 188.03],
  ["M9", 411.5, 226.03], ["M9", 411.5, 232.03], ["M9", 411.5, 238.03], ["M9", 415.5, 226.03], ["M9", 415.5, 232.03], ["M9", 415.5, 238.03],
  ["M9", 419.5, 226.03], ["M9", 419.5, 232.03], ["M9", 419.5, 238.03], ["M9", 423.5, 226.03], ["M9", 423.5, 232.03], ["M9", 423.5, 238.03],
  ["M9", 461.5, 26.03], ["M9", 461.5, 32.03], ["M9", 461.5, 38.03], ["M9", 465.5, 26.03], ["M9", 465.5, 32.03], ["M9", 465.5, 38.03],
  ["M9", 469.5, 26.03], ["M9", 469.5, 32.03], ["M9", 469.5, 38.03], ["M9", 473.5, 26.03], ["M9", 473.5, 32.03], ["M9", 473.5, 38.03],
  ["M9", 461.5, 76.03], ["M9", 461.5, 82.03], ["M9", 461.5, 88.03], ["M9", 465.5, 76.03], ["M9", 465.5, 82.03], ["M9", 465.5, 88.03],
  ["M9", 469.5, 76.03], ["M9", 469.5, 82.03], ["M9", 469.5, 88.03], ["M9", 473.5, 76.03], ["M9", 473.5, 82.03], ["M9", 473.5, 88.03],
  ["M9", 461.5, 126.03], ["M9", 461.5, 132.03], ["M9", 461.5, 138.03], ["M9", 465.5, 126.03], ["M9", 465.5, 132.03], ["M9", 465.5, 138.03],
  ["M9", 469.5, 126.03], ["M9", 469.5, 132.03], ["M9", 469.5, 138.03], ["M9", 473.5, 126.03], ["M9", 473.5, 132.03], ["M9", 473.5, 138.03],
  ["M9", 461.5, 176.03], ["M9", 461.5, 182.03], ["M9", 461.5, 188.03], ["M9", 465.5, 176.03], ["M9", 465.5, 182.03], ["M9", 465.5, 188.03],
  ["M9", 469.5, 176.03], ["M9", 469.5, 182.03], ["M9", 469.5, 188.03], ["M9", 473.5, 176.03], ["M9", 473.5, 182.03], ["M9", 473.5, 188.03],
  ["M9", 461.5, 226.03], ["M9", 461.5, 232.03], ["M9", 461.5, 238.03], ["M9", 465.5, 226.03], ["M9", 465.5, 232.03], ["M9", 465.5, 238.03],
  ["M9", 469.5, 226.03], ["M9", 469.5, 232.03], ["M9", 469.5, 238.03], ["M9", 473.5, 226.03], ["M9", 473.5, 232.03], ["M9", 473.5, 238.03],
  ["M9", 511.5, 26.03], ["M9", 511.5, 32.03], ["M9", 511.5, 38.03], ["M9", 515.5, 26.03], ["M9", 515.5, 32.03], ["M9", 515.5, 38.03],
  ["M9", 519.5, 26.03], ["M9", 519.5, 32.03], ["M9", 519.5, 38.03], ["M9", 523.5, 26.03], ["M9", 523.5, 32.03], ["M9", 523.5, 38.03],
  ["M9", 511.5, 76.03], ["M9", 511.5, 82.03], ["M9", 511.5, 88.03], ["M9", 515.5, 76.03], ["M9", 515.5, 82.03], ["M9", 515.5, 88.03],
  ["M9", 519.5, 76.03], ["M9", 519.5, 82.03], ["M9", 519.5, 88.03], ["M9", 523.5, 76.03], ["M9", 523.5, 82.03], ["M9", 523.5, 88.03],
  ["M9", 511.5, 126.03], ["M9", 511.5, 132.03], ["M9", 511.5, 138.03], ["M9", 515.5, 126.03], ["M9", 515.5, 132.03], ["M9", 515.5, 138.03],
  ["M9", 519.5, 126.03], ["M9", 519.5, 132.03], ["M9", 519.5, 138.03], ["M9", 523.5, 126.03], ["M9", 523.5, 132.03], ["M9", 523.5, 138.03],
  ["M9", 511.5, 176.03], ["M9", 511.5, 182.03], ["M9", 511.5, 188.03], ["M9", 515.5, 176.03], ["M9", 515.5, 182.03], ["M9", 515.5, 188.03],
  ["M9", 519.5, 176.03], ["M9", 519.5, 182.03], ["M9", 519.5, 188.03], ["M9", 523.5, 176.03], ["M9", 523.5, 182.03], ["M9", 523.5, 188.03],
  ["M9", 511.5, 226.03], ["M9", 511.5, 232.03], ["M9", 511.5, 238.03], ["M9", 515.5, 226.03], ["M9", 515.5, 232.03], ["M9", 515.5, 238.03],
  ["M9", 519.5, 226.03], ["M9", 519.5, 232.03], ["M9", 519.5, 238.03], ["M9", 523.5, 226.03], ["M9", 523.5, 232.03], ["M9", 523.5, 238.03],
  ["M9", 561.5, 26.03], ["M9", 561.5, 32.03], ["M9", 561.5, 38.03], ["M9", 565.5, 26.03], ["M9", 565.5, 32.03], ["M9", 565.5, 38.03],
  ["M9", 569.5, 26.03], ["M9", 569.5, 32.03], ["M9", 569.5, 38.03], ["M9", 573.5, 26.03], ["M9", 573.5, 32.03], ["M9", 573.5, 38.03],
  ["M9", 561.5, 76.03], ["M9", 561.5, 82.03], ["M9", 561.5, 88.03], ["M9", 565.5, 76.03], ["M9", 565.5, 82.03], ["M9", 565.5, 88.03],
  ["M9", 569.5, 76.03], ["M9", 569.5, 82.03], ["M9", 569.5, 88.03], ["M9", 573.5, 76.03], ["M9", 573.5, 82.03], ["M9", 573.5, 88.03],
  ["M9", 561.5, 126.03], ["M9", 561.5, 132.03], ["M9", 561.5, 138.03], ["M9", 565.5, 126.03], ["M9", 565.5, 132.03], ["M9", 565.5, 138.03],
  ["M9", 569.5, 126.03], ["M9", 569.5, 132.03], ["M9", 569.5, 138.03], ["M9", 573.5, 126.03], ["M9", 573.5, 132.03], ["M9", 573.5, 138.03],
  ["M9", 561.5, 176.03], ["M9", 561.5, 182.03], ["M9", 561.5, 188.03], ["M9", 565.5, 176.03], ["M9", 565.5, 182.03], ["M9", 565.5, 188.03],
  ["M9", 569.5, 176.03], ["M9", 569.5, 182.03], ["M9", 569.5, 188.03], ["M9", 573.5, 176.03], ["M9", 573.5, 182.03], ["M9", 573.5, 188.03],
  ["M9", 561.5, 226.03], ["M9", 561.5, 232.03], ["M9", 561.5, 238.03], ["M9", 565.5, 226.03], ["M9", 565.5, 232.03], ["M9", 565.5, 238.03],
  ["M9", 569.5, 226.03], ["M9", 569.5, 232.03], ["M9", 569.5, 238.03], ["M9", 573.5, 226.03], ["M9", 573.5, 232.03], ["M9", 573.5, 238.03],
  ["M9", 611.5, 26.03], ["M9", 611.5, 32.03], ["M9", 611.5, 38.03], ["M9", 615.5, 26.03], ["M9", 615.5, 32.03], ["M9", 615.5, 38.03],
  ["M9", 619.5, 26.03], ["M9", 619.5, 32.03], ["M9", 619.5, 38.03], ["M9", 623.5, 26.03], ["M9", 623.5, 32.03], ["M9", 623.5, 38.03],
  ["M9", 611.5, 76.03], ["M9", 611.5, 82.03], ["M9", 611.5, 88.03], ["M9", 615.5, 76.03], ["M9", 615.5, 82.03], ["M9", 615.5, 88.03],
  ["M9", 619.5, 76.03], ["M9", 619.5, 82.03], ["M9", 619.5, 88.03], ["M9", 623.5, 76.03], ["M9", 623.5, 82.03], ["M9", 623.5, 88.03],
  ["M9", 611.5, 126.03], ["M9", 611.5, 132.03], ["M9", 611.5, 138.03], ["M9", 615.5, 126.03], ["M9", 615.5, 132.03], ["M9", 615.5, 138.03],
  ["M9", 619.5, 126.03], ["M9", 619.5, 132.03], ["M9", 619.5, 138.03], ["M9", 623.5, 126.03], ["M9", 623.5, 132.03], ["M9", 623.5, 138.03],
  ["M9", 611.5, 176.03], ["M9", 611.5, 182.03], ["M9", 611.5, 188.03], ["M9", 615.5, 176.03], ["M9", 615.5, 182.03], ["M9", 615.5, 188.03],
  ["M9", 619.5, 176.03], ["M9", 619.5, 182.03], ["M9", 619.5, 188.03], ["M9", 623.5, 176.03], ["M9", 623.5, 182.03], ["M9", 623.5, 188.03],
  ["M9", 611.5, 226.03], ["M9", 611.5, 232.03], ["M9", 611.5, 238.03], ["M9", 615.5, 226.03], ["M9", 615.5, 232.03], ["M9", 615.5, 238.03],
  ["M9", 619.5, 226.03], ["M9", 619.5, 232.03], ["M9", 619.5, 238.03], ["M9", 623.5, 226.03], ["M9", 623.5, 232.03], ["M9", 623.5, 238.03],
]
sources.VSS = [
  ["M9", 36.5, 26.03], ["M9", 36.5, 32.03], ["M9", 36.5, 38.03], ["M9", 40.5, 26.03], ["M9", 40.5, 32.03], ["M9", 40.5, 38.03],
  ["M9", 44.5, 26.03], ["M9", 44.5, 32.03], ["M9", 44.5, 38.03], ["M9", 48.5, 26.03], ["M9", 48.5, 32.03], ["M9", 48.5, 38.03],
  ["M9", 36.5, 76.03], ["M9", 36.5, 82.03], ["M9", 36.5, 88.03], ["M9", 40.5, 76.03], ["M9", 40.5, 82.03], ["M9", 40.5, 88.03],
  ["M9", 44.5, 76.03], ["M9", 44.5, 82.03], ["M9", 44.5, 88.03], ["M9", 48.5, 76.03], ["M9", 48.5, 82.03], ["M9", 48.5, 88.03],
  ["M9", 36.5, 126.03], ["M9", 36.5, 132.03], ["M9", 36.5, 138.03], ["M9", 40.5, 126.03], ["M9", 40.5, 132.03], ["M9", 40.5, 138.03],
  ["M9", 44.5, 126.03], ["M9", 44.5, 132.03], ["M9", 44.5, 138.03], ["M9", 48.5, 126.03], ["M9", 48.5, 132.03], ["M9", 48.5, 138.03],
  ["M9", 36.5, 176.03], ["M9", 36.5, 182.03], ["M9", 36.5, 188.03], ["M9", 40.5, 176.03], ["M9", 40.5, 182.03], ["M9", 40.5, 188.03],
  ["M9", 44.5, 176.03], ["M9", 44.5, 182.03], ["M9", 44.5, 188.03], ["M9", 48.5, 176.03], ["M9", 48.5, 182.03], ["M9", 48.5, 188.03],
  ["M9", 36.5, 226.03], ["M9", 36.5, 232.03], ["M9", 36.5, 238.03], ["M9", 40.5, 226.03], ["M9", 40.5, 232.03], ["M9", 40.5, 238.03],
  ["M9", 44.5, 226.03], ["M9", 44.5, 232.03], ["M9", 44.5, 238.03], ["M9", 48.5, 226.03], ["M9", 48.5, 232.03], ["M9", 48.5, 238.03],
  ["M9", 86.5, 26.03], ["M9", 86.5, 32.03], ["M9", 86.5, 38.03], ["M9", 90.5, 26.03], ["M9", 90.5, 32.03], ["M9", 90.5, 38.03],
  ["M9", 94.5, 26.03], ["M9", 94.5, 32.03], ["M9", 94.5, 38.03], ["M9", 98.5, 26.03], ["M9", 98.5, 32.03], ["M9", 98.5, 38.03],
  ["M9", 86.5, 76.03], ["M9", 86.5, 82.03], ["M9", 86.5, 88.03], ["M9", 90.5, 76.03], ["M9", 90.5, 82.03], ["M9", 90.5, 88.03],
  ["M9", 94.5, 76.03], ["M9", 94.5, 82.03], ["M9", 94.5, 88.03], ["M9", 98.5, 76.03], ["M9", 98.5, 82.03], ["M9", 98.5, 88.03],
  ["M9", 86.5, 126.03], ["M9", 86.5, 132.03], ["M9", 86.5, 138.03], ["M9", 90.5, 126.03], ["M9", 90.5, 132.03], ["M9", 90.5, 138.03],
  ["M9", 94.5, 126.03], ["M9", 94.5, 132.03], ["M9", 94.5, 138.03], ["M9", 98.5, 126.03], ["M9", 98.5, 132.03], ["M9", 98.5, 138.03],
  ["M9", 86.5, 176.03], ["M9", 86.5, 182.03], ["M9", 86.5, 188.03], ["M9", 90.5, 176.03], ["M9", 90.5, 182.03], ["M9", 90.5, 188.03],
  ["M9", 94.5, 176.03], ["M9", 94.5, 182.03], ["M9", 94.5, 188.03], ["M9", 98.5, 176.03], ["M9", 98.5, 182.03], ["M9", 98.5, 188.03],
  ["M9", 86.5, 226.03], ["M9", 86.5, 232.03], ["M9", 86.5, 238.03], ["M9", 90.5, 226.03], ["M9", 90.5, 232.03], ["M9", 90.5, 238.03],
  ["M9", 94.5, 226.03], ["M9", 94.5, 232.03], ["M9", 94.5, 238.03], ["M9", 98.5, 226.03], ["M9", 98.5, 232.03], ["M9", 98.5, 238.03],
  ["M9", 136.5, 26.03], ["M9", 136.5, 32.03], ["M9", 136.5, 38.03], ["M9", 140.5, 26.03], ["M9", 140.5, 32.03], ["M9", 140.5, 38.03],
  ["M9", 144.5, 26.03], ["M9", 144.5, 32.03], ["M9", 144.5, 38.03], ["M9", 148.5, 26.03], ["M9", 148.5, 32.03], ["M9", 148.5, 38.03],
  ["M9", 136.5, 76.03], ["M9", 136.5, 82.03], ["M9", 136.5, 88.03], ["M9", 140.5, 76.03], ["M9", 140.5, 82.03], ["M9", 140.5, 88.03],
  ["M9", 144.5, 76.03], ["M9", 144.5, 82.03], ["M9", 144.5, 88.03], ["M9", 148.5, 76.03], ["M9", 148.5, 82.03], ["M9", 148.5, 88.03],
  ["M9", 136.5, 126.03], ["M9", 136.5, 132.03], ["M9", 136.5, 138.03], ["M9", 140.5, 126.03], ["M9", 140.5, 132.03], ["M9", 140.5, 138.03],
  ["M9", 144.5, 126.03], ["M9", 144.5, 132.03], ["M9", 144.5, 138.03], ["M9", 148.5, 126.03], ["M9", 148.5, 132.03], ["M9", 148.5, 138.03],
  ["M9", 136.5, 176.03], ["M9", 136.5, 182.03], ["M9", 136.5, 188.03], ["M9", 140.5, 176.03], ["M9", 140.5, 182.03], ["M9", 140.5, 188.03],
  ["M9", 144.5, 176.03], ["M9", 144.5, 182.03], ["M9", 144.5, 188.03], ["M9", 148.5, 176.03], ["M9", 148.5, 182.03], ["M9", 148.5, 188.03],
  ["M9", 136.5, 226.03], ["M9", 136.5, 232.03], ["M9", 136.5, 238.03], ["M9", 140.5, 226.03], ["M9", 140.5, 232.03], ["M9", 140.5, 238.03],
  ["M9", 144.5, 226.03], ["M9", 144.5, 232.03], ["M9", 144.5, 238.03], ["M9", 148.5, 226.03], ["M9", 148.5, 232.03], ["M9", 148.5, 238.03],
  ["M9", 186.5, 26.03], ["M9", 186.5, 32.03], ["M9", 186.5, 38.03], ["M9", 190.5, 26.03], ["M9", 190.5, 32.03], ["M9", 190.5, 38.03],
  ["M9", 194.5, 26.03], ["M9", 194.5, 32.03], ["M9", 194.5, 38.03], ["M9", 198.5, 26.03], ["M9", 198.5, 32.03], ["M9", 198.5, 38.03],
  ["M9", 186.5, 76.03], ["M9", 186.5, 82.03], ["M9", 186.5, 88.03], ["M9", 190.5, 76.03], ["M9", 190.5, 82.03], ["M9", 190.5, 88.03],
  ["M9", 194.5, 76.03], ["M9", 194.5, 82.03], ["M9", 194.5, 88.03], ["M9", 198.5, 76.03], ["M9", 198.5, 82.03], ["M9", 198.5, 88.03],
  ["M9", 186.5, 126.03], ["M9", 186.5, 132.03], ["M9", 186.5, 138.03], ["M9", 190.5, 126.03], ["M9", 190.5, 132.03], ["M9", 190.5, 138.03],
  ["M9", 194.5, 126.03], ["M9", 194.5, 132.03], ["M9", 194.5, 138.03], ["M9", 198.5, 126.03], ["M9", 198.5, 132.03], ["M9", 198.5, 138.03],
  ["M9", 186.5, 176.03], ["M9", 186.5, 182.03], ["M9", 186.5, 188.03], ["M9", 190.5, 176.03], ["M9", 190.5, 182.03], ["M9", 190.5, 188.03],
  ["M9", 194.5, 176.03], ["M9", 194.5, 182.03], ["M9", 194.5, 188.03], ["M9", 198.5, 176.03], ["M9", 198.5, 182.03], ["M9", 198.5, 188.03],
  ["M9", 186.5, 226.03], ["M9", 186.5, 232.03], ["M9", 186.5, 238.03], ["M9", 190.5, 226.03], ["M9", 190.5, 232.03], ["M9", 190.5, 238.03],
  ["M9", 194.5, 226.03], ["M9", 194.5, 232.03], ["M9", 194.5, 238.03], ["M9", 198.5, 226.03], ["M9", 198.5, 232.03], ["M9", 198.5, 238.03],
  ["M9", 236.5, 26.03], ["M9", 236.5, 32.03], ["M9", 236.5, 38.03], ["M9", 240.5, 26.03], ["M9", 240.5, 32.03], ["M9", 240.5, 38.03],
  ["M9", 244.5, 26.03], ["M9", 244.5, 32.03], ["M9", 244.5, 38.03], ["M9", 248.5, 26.03], ["M9", 248.5, 32.03], ["M9", 248.5, 38.03],
  ["M9", 236.5, 76.03], ["M9", 236.5, 82.03], ["M9", 236.5, 88.03], ["M9", 240.5, 76.03], ["M9", 240.5, 82.03], ["M9", 240.5, 88.03],
  ["M9", 244.5, 76.03], ["M9", 244.5, 82.03], ["M9", 244.5, 88.03], ["M9", 248.5, 76.03], ["M9", 248.5, 82.03], ["M9", 248.5, 88.03],
  ["M9", 236.5, 126.03], ["M9", 236.5, 132.03], ["M9", 236.5, 138.03], ["M9", 240.5, 126.03], ["M9", 240.5, 132.03], ["M9", 240.5, 138.03],
  ["M9", 244.5, 126.03], ["M9", 244.5, 132.03], ["M9", 244.5, 138.03], ["M9", 248.5, 126.03], ["M9", 248.5, 132.03], ["M9", 248.5, 138.03],
  ["M9", 236.5, 176.03], ["M9", 236.5, 182.03], ["M9", 236.5, 188.03], ["M9", 240.5, 176.03], ["M9", 240.5, 182.03], ["M9", 240.5, 188.03],
  ["M9", 244.5, 176.03], ["M9", 244.5, 182.03], ["M9", 244.5, 188.03], ["M9", 248.5, 176.03], ["M9", 248.5, 182.03], ["M9", 248.5, 188.03],
  ["M9", 236.5, 226.03], ["M9", 236.5, 232.03], ["M9", 236.5, 238.03], ["M9", 240.5, 226.03], ["M9", 240.5, 232.03], ["M9", 240.5, 238.03],
  ["M9", 244.5, 226.03], ["M9", 244.5, 232.03], ["M9", 244.5, 238.03], ["M9", 248.5, 226.03], ["M9", 248.5, 232.03], ["M9", 248.5, 238.03],
  ["M9", 286.5, 26.03], ["M9", 286.5, 32.03], ["M9", 286.5, 38.03], ["M9", 290.5, 26.03], ["M9", 290.5, 32.03], ["M9", 290.5, 38.03],
  ["M9", 294.5, 26.03], ["M9", 294.5, 32.03], ["M9", 294.5, 38.03], ["M9", 298.5, 26.03], ["M9", 298.5, 32.03], ["M9", 298.5, 38.03],
  ["M9", 286.5, 76.03], ["M9", 286.5, 82.03], ["M9", 286.5, 88.03], ["M9", 290.5, 76.03], ["M9", 290.5, 82.03], ["M9", 290.5, 88.03],
  ["M9", 294.5, 76.03], ["M9", 294.5, 82.03], ["M9", 294.5, 88.03], ["M9", 298.5, 76.03], ["M9", 298.5, 82.03], ["M9", 298.5, 88.03],
  ["M9", 286.5, 126.03], ["M9", 286.5, 132.03], ["M9", 286.5, 138.03], ["M9", 290.5, 126.03], ["M9", 290.5, 132.03], ["M9", 290.5, 138.03],
  ["M9", 294.5, 126.03], ["M9", 294.5, 132.03], ["M9", 294.5, 138.03], ["M9", 298.5, 126.03], ["M9", 298.5, 132.03], ["M9", 298.5, 138.03],
  ["M9", 286.5, 176.03], ["M9", 286.5, 182.03], ["M9", 286.5, 188.03], ["M9", 290.5, 176.03], ["M9", 290.5, 182.03], ["M9", 290.5, 188.03],
  ["M9", 294.5, 176.03], ["M9", 294.5, 182.03], ["M9", 294.5, 188.03], ["M9", 298.5, 176.03], ["M9", 298.5, 182.03], ["M9", 298.5, 188.03],
  ["M9", 286.5, 226.03], ["M9", 286.5, 232.03], ["M9", 286.5, 238.03], ["M9", 290.5, 226.03], ["M9", 290.5, 232.03], ["M9", 290.5, 238.03],
  ["M9", 294.5, 226.03], ["M9", 294.5, 232.03], ["M9", 294.5, 238.03], ["M9", 298.5, 226.03], ["M9", 298.5, 232.03], ["M9", 298.5, 238.03],
  ["M9", 336.5, 26.03], ["M9", 336.5, 32.03], ["M9", 336.5, 38.03], ["M9", 340.5, 26.03], ["M9", 340.5, 32.03], ["M9", 340.5, 38.03],
  ["M9", 344.5, 26.03], ["M9", 344.5, 32.03], ["M9", 344.5, 38.03], ["M9", 348.5, 26.03], ["M9", 348.5, 32.03], ["M9", 348.5, 38.03],
  ["M9", 336.5, 76.03], ["M9", 336.5, 82.03], ["M9", 336.5, 88.03], ["M9", 340.5, 76.03], ["M9", 340.5, 82.03], ["M9", 340.5, 88.03],
  ["M9", 344.5, 76.03], ["M9", 344.5, 82.03], ["M9", 344.5, 88.03], ["M9", 348.5, 76.03], ["M9", 348.5, 82.03], ["M9", 348.5, 88.03],
  ["M9", 336.5, 126.03], ["M9", 336.5, 132.03], ["M9", 336.5, 138.03], ["M9", 340.5, 126.03], ["M9", 340.5, 132.03], ["M9", 340.5, 138.03],
  ["M9", 344.5, 126.03], ["M9", 344.5, 132.03], ["M9", 344.5, 138.03], ["M9", 348.5, 126.03], ["M9", 348.5, 132.03], ["M9", 348.5, 138.03],
  ["M9", 336.5, 176.03], ["M9", 336.5, 182.03], ["M9", 336.5, 188.03], ["M9", 340.5, 176.03], ["M9", 340.5, 182.03], ["M9", 340.5, 188.03],
  ["M9", 344.5, 176.03], ["M9", 344.5, 182.03], ["M9", 344.5, 188.03], ["M9", 348.5, 176.03], ["M9", 348.5, 182.03], ["M9", 348.5, 188.03],
  ["M9", 336.5, 226.03], ["M9", 336.5, 232.03], ["M9", 336.5, 238.03], ["M9", 340.5, 226.03], ["M9", 340.5, 232.03], ["M9", 340.5, 238.03],
  ["M9", 344.5, 226.03], ["M9", 344.5, 232.03], ["M9", 344.5, 238.03], ["M9", 348.5, 226.03], ["M9", 348.5, 232.03], ["M9", 348.5, 238.03],
  ["M9", 386.5, 26.03], ["M9", 386.5, 32.03], ["M9", 386.5, 38.03], ["M9", 390.5, 26.03], ["M9", 390.5, 32.03], ["M9", 390.5, 38.03],
  ["M9", 394.5, 26.03], ["M9", 394.5, 32.03], ["M9", 394.5, 38.03], ["M9", 398.5, 26.03], ["M9", 398.5, 32.03], ["M9", 398.5, 38.03],
  ["M9", 386.5, 76.03], ["M9", 386.5, 82.03], ["M9", 386.5, 88.03], ["M9", 390.5, 76.03], ["M9", 390.5, 82.03], ["M9", 390.5, 88.03],
  ["M9", 394.5, 76.03], ["M9", 394.5, 82.03], ["M9", 394.5, 88.03], ["M9", 398.5, 76.03], ["M9", 398.5, 82.03], ["M9", 398.5, 88.03],
  ["M9", 386.5, 126.03], ["M9", 386.5, 132.03], ["M9", 386.5, 138.03], ["M9", 390.5, 126.03], ["M9", 390.5, 132.03], ["M9", 390.5, 138.03],
  ["M9", 394.5, 126.03], ["M9", 394.5, 132.03], ["M9", 394.5, 138.03], ["M9", 398.5, 126.03], ["M9", 398.5, 132.03], ["M9", 398.5, 138.03],
  ["M9", 386.5, 176.03], ["M9", 386.5, 182.03], ["M9", 386.5, 188.03], ["M9", 390.5, 176.03], ["M9", 390.5, 182.03], ["M9", 390.5, 188.03],
  ["M9", 394.5, 176.03], ["M9", 394.5, 182.03], ["M9", 394.5, 188.03], ["M9", 398.5, 176.03], ["M9", 398.5, 182.03], ["M9", 398.5, 188.03],
  ["M9", 386.5, 226.03], ["M9", 386.5, 232.03], ["M9", 386.5, 238.03], ["M9", 390.5, 226.03], ["M9", 390.5, 232.03], ["M9", 390.5, 238.03],
  ["M9", 394.5, 226.03], ["M9", 394.5, 232.03], ["M9", 394.5, 238.03], ["M9", 398.5, 226.03], ["M9", 398.5, 232.03], ["M9", 398.5, 238.03],
  ["M9", 436.5, 26.03], ["M9", 436.5, 32.03], ["M9", 436.5, 38.03], ["M9", 440.5, 26.03], ["M9", 440.5, 32.03], ["M9", 440.5, 38.03],
  ["M9", 444.5, 26.03], ["M9", 444.5, 32.03], ["M9", 444.5, 38.03], ["M9", 448.5, 26.03], ["M9", 448.5, 32.03], ["M9", 448.5, 38.03],
  ["M9", 436.5, 76.03], ["M9", 436.5, 82.03], ["M9", 436.5, 88.03], ["M9", 440.5, 76.03], ["M9", 440.5, 82.03], ["M9", 440.5, 88.03],
  ["M9", 444.5, 76.03], ["M9", 444.5, 82.03], ["M9", 444.5, 88.03], ["M9", 448.5, 76.03], ["M9", 448.5, 82.03], ["M9", 448.5, 88.03],
  ["M9", 436.5, 126.03], ["M9", 436.5, 132.03], ["M9", 436.5, 138.03], ["M9", 440.5, 126.03], ["M9", 440.5, 132.03], ["M9", 440.5, 138.03],
  ["M9", 444.5, 126.03], ["M9", 444.5, 132.03], ["M9", 444.5, 138.03], ["M9", 448.5, 126.03], ["M9", 448.5, 132.03], ["M9", 448.5, 138.03],
  ["M9", 436.5, 176.03], ["M9", 436.5, 182.03], ["M9", 436.5, 188.03], ["M9", 440.5, 176.03], ["M9", 440.5, 182.03], ["M9", 440.5, 188.03],
  ["M9", 444.5, 176.03], ["M9", 444.5, 182.03], ["M9", 444.5, 188.03], ["M9", 448.5, 176.03], ["M9", 448.5, 182.03], ["M9", 448.5, 188.03],
  ["M9", 436.5, 226.03], ["M9", 436.5, 232.03], ["M9", 436.5, 238.03], ["M9", 440.5, 226.03], ["M9", 440.5, 232.03], ["M9", 440.5, 238.03],
  ["M9", 444.5, 226.03], ["M9", 444.5, 232.03], ["M9", 444.5, 238.03], ["M9", 448.5, 226.03], ["M9", 448.5, 232.03], ["M9", 448.5, 238.03],
  ["M9", 486.5, 26.03], ["M9", 486.5, 32.03], ["M9", 486.5, 38.03], ["M9", 490.5, 26.03], ["M9", 490.5, 32.03], ["M9", 490.5, 38.03],
  ["M9", 494.5, 26.03], ["M9", 494.5, 32.03], ["M9", 494.5, 38.03], ["M9", 498.5, 26.03], ["M9", 498.5, 32.03], ["M9", 498.5, 38.03],
  ["M9", 486.5, 76.03], ["M9", 486.5, 82.03], ["M9", 486.5, 88.03], ["M9", 490.5, 76.03], ["M9", 490.5, 82.03], ["M9", 490.5, 88.03],
  ["M9", 494.5, 76.03], ["M9", 494.5, 82.03], ["M9", 494.5, 88.03], ["M9", 498.5, 76.03], ["M9", 498.5, 82.03], ["M9", 498.5, 88.03],
  ["M9", 486.5, 126.03], ["M9", 486.5, 132.03], ["M9", 486.5, 138.03], ["M9", 490.5, 126.03], ["M9", 490.5, 132.03], ["M9", 490.5, 138.03],
  ["M9", 494.5, 126.03], ["M9", 494.5, 132.03], ["M9", 494.5, 138.03], ["M9", 498.5, 126.03], ["M9", 498.5, 132.03], ["M9", 498.5, 138.03],
  ["M9", 486.5, 176.03], ["M9", 486.5, 182.03], ["M9", 486.5, 188.03], ["M9", 490.5, 176.03], ["M9", 490.5, 182.03], ["M9", 490.5, 188.03],
  ["M9", 494.5, 176.03], ["M9", 494.5, 182.03], ["M9", 494.5, 188.03], ["M9", 498.5, 176.03], ["M9", 498.5, 182.03], ["M9", 498.5, 188.03],
  ["M9", 486.5, 226.03], ["M9", 486.5, 232.03], ["M9", 486.5, 238.03], ["M9", 490.5, 226.03], ["M9", 490.5, 232.03], ["M9", 490.5, 238.03],
  ["M9", 494.5, 226.03], ["M9", 494.5, 232.03], ["M9", 494.5, 238.03], ["M9", 498.5, 226.03], ["M9", 498.5, 232.03], ["M9", 498.5, 238.03],
  ["M9", 536.5, 26.03], ["M9", 536.5, 32.03], ["M9", 536.5, 38.03], ["M9", 540.5, 26.03], ["M9", 540.5, 32.03], ["M9", 540.5, 38.03],
  ["M9", 544.5, 26.03], ["M9", 544.5, 32.03], ["M9", 544.5, 38.03], ["M9", 548.5, 26.03], ["M9", 548.5, 32.03], ["M9", 548.5, 38.03],
  ["M9", 536.5, 76.03], ["M9", 536.5, 82.03], ["M9", 536.5, 88.03], ["M9", 540.5, 76.03], ["M9", 540.5, 82.03], ["M9", 540.5, 88.03],
  ["M9", 544.5, 76.03], ["M9", 544.5, 82.03], ["M9", 544.5, 88.03], ["M9", 548.5, 76.03], ["M9", 548.5, 82.03], ["M9", 548.5, 88.03],
  ["M9", 536.5, 126.03], ["M9", 536.5, 132.03], ["M9", 536.5, 138.03], ["M9", 540.5, 126.03], ["M9", 540.5, 132.03], ["M9", 540.5, 138.03],
  ["M9", 544.5, 126.03], ["M9", 544.5, 132.03], ["M9", 544.5, 138.03], ["M9", 548.5, 126.03], ["M9", 548.5, 132.03], ["M9", 548.5, 138.03],
  ["M9", 536.5, 176.03], ["M9", 536.5, 182.03], ["M9", 536.5, 188.03], ["M9", 540.5, 176.03], ["M9", 540.5, 182.03], ["M9", 540.5, 188.03],
  ["M9", 544.5, 176.03], ["M9", 544.5, 182.03], ["M9", 544.5, 188.03], ["M9", 548.5, 176.03], ["M9", 548.5, 182.03], ["M9", 548.5, 188.03],
  ["M9", 536.5, 226.03], ["M9", 536.5, 232.03], ["M9", 536.5, 238.03], ["M9", 540.5, 226.03], ["M9", 540.5, 232.03], ["M9", 540.5, 238.03],
  ["M9", 544.5, 226.03], ["M9", 544.5, 232.03], ["M9", 544.5, 238.03], ["M9", 548.5, 226.03], ["M9", 548.5, 232.03], ["M9", 548.5, 238.03],
  ["M9", 586.5, 26.03], ["M9", 586.5, 32.03], ["M9", 586.5, 38.03], ["M9", 590.5, 26.03], ["M9", 590.5, 32.03], ["M9", 590.5, 38.03],
  ["M9", 594.5, 26.03], ["M9", 594.5, 32.03], ["M9", 594.5, 38.03], ["M9", 598.5, 26.03], ["M9", 598.5, 32.03], ["M9", 598.5, 38.03],
  ["M9", 586.5, 76.03], ["M9", 586.5, 82.03], ["M9", 586.5, 88.03], ["M9", 590.5, 76.03], ["M9", 590.5, 82.03], ["M9", 590.5, 88.03],
  ["M9", 594.5, 76.03], ["M9", 594.5, 82.03], ["M9", 594.5, 88.03], ["M9", 598.5, 76.03], ["M9", 598.5, 82.03], ["M9", 598.5, 88.03],
  ["M9", 586.5, 126.03], ["M9", 586.5, 132.03], ["M9", 586.5, 138.03], ["M9", 590.5, 126.03], ["M9", 590.5, 132.03], ["M9", 590.5, 138.03],
  ["M9", 594.5, 126.03], ["M9", 594.5, 132.03], ["M9", 594.5, 138.03], ["M9", 598.5, 126.03], ["M9", 598.5, 132.03], ["M9", 598.5, 138.03],
  ["M9", 586.5, 176.03], ["M9", 586.5, 182.03], ["M9", 586.5, 188.03], ["M9", 590.5, 176.03], ["M9", 590.5, 182.03], ["M9", 590.5, 188.03],
  ["M9", 594.5, 176.03], ["M9", 594.5, 182.03], ["M9", 594.5, 188.03], ["M9", 598.5, 176.03], ["M9", 598.5, 182.03], ["M9", 598.5, 188.03],
  ["M9", 586.5, 226.03], ["M9", 586.5, 232.03], ["M9", 586.5, 238.03], ["M9", 590.5, 226.03], ["M9", 590.5, 232.03], ["M9", 590.5, 238.03],
  ["M9", 594.5, 226.03], ["M9", 594.5, 232.03], ["M9", 594.5, 238.03], ["M9", 598.5, 226.03], ["M9", 598.5, 232.03], ["M9", 598.5, 238.03],
]
