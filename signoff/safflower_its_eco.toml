include = ["signoff/safflower_its.limits.toml", "signoff/safflower_its_eco.frozen.toml"]
design = "build/eco/src/design.json"

# about 65,000 cells flat, so every tool gets twice its time
patience = 2

# the [frozen] table (the closed database of the frozen design, on which the parity ECO is made, and what the ECO
# may change in it) is written by make eco-frozen-except from the ECO stages' own reports into
# signoff/safflower_its_eco.frozen.toml, which make eco-frozen-check holds to those reports

[files]
synth = "build/eco/synth/safflower_its.v"
odb = "build/eco/final/safflower_its.odb"
gds = "build/eco/final/safflower_its.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/eco/src/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco/src/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/src/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["build/eco/src/macros/fakeregfile_32x46.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# the quadrant feeds every M9 strap at one quarter and three quarters of the block's height
[power]
sources.VDD = [
  ["M9", 7.08, 33.48],
  ["M9", 7.08, 100.44],
  ["M9", 28.68, 33.48],
  ["M9", 28.68, 100.44],
  ["M9", 50.28, 33.48],
  ["M9", 50.28, 100.44],
  ["M9", 71.88, 33.48],
  ["M9", 71.88, 100.44],
  ["M9", 93.48, 33.48],
  ["M9", 93.48, 100.44],
  ["M9", 115.08, 33.48],
  ["M9", 115.08, 100.44],
  ["M9", 136.68, 33.48],
  ["M9", 136.68, 100.44],
  ["M9", 158.28, 33.48],
  ["M9", 158.28, 100.44],
  ["M9", 179.88, 33.48],
  ["M9", 179.88, 100.44],
  ["M9", 201.48, 33.48],
  ["M9", 201.48, 100.44],
  ["M9", 223.08, 33.48],
  ["M9", 223.08, 100.44],
  ["M9", 244.68, 33.48],
  ["M9", 244.68, 100.44],
  ["M9", 266.28, 33.48],
  ["M9", 266.28, 100.44],
]
sources.VSS = [
  ["M9", 5.08, 33.48],
  ["M9", 5.08, 100.44],
  ["M9", 26.68, 33.48],
  ["M9", 26.68, 100.44],
  ["M9", 48.28, 33.48],
  ["M9", 48.28, 100.44],
  ["M9", 69.88, 33.48],
  ["M9", 69.88, 100.44],
  ["M9", 91.48, 33.48],
  ["M9", 91.48, 100.44],
  ["M9", 113.08, 33.48],
  ["M9", 113.08, 100.44],
  ["M9", 134.68, 33.48],
  ["M9", 134.68, 100.44],
  ["M9", 156.28, 33.48],
  ["M9", 156.28, 100.44],
  ["M9", 177.88, 33.48],
  ["M9", 177.88, 100.44],
  ["M9", 199.48, 33.48],
  ["M9", 199.48, 100.44],
  ["M9", 221.08, 33.48],
  ["M9", 221.08, 100.44],
  ["M9", 242.68, 33.48],
  ["M9", 242.68, 100.44],
  ["M9", 264.28, 33.48],
  ["M9", 264.28, 100.44],
]

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
reason = "each reset pin reaches only the first stage of its own two-stage synchronizer, which has no reset"

# register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_csr.request_level"]
to = ["u_csr.u_request_sync.stage1"]
reason = "four-phase request level from cfg_clk, held until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.acknowledge_level"]
to = ["u_csr.u_acknowledge_sync.stage1"]
reason = "four-phase acknowledge level from clk, held until the request falls"

[[crossing]]
scheme = "qualified"
from = ["u_csr.write_pin", "u_csr.address_pin", "u_csr.wdata_pin"]
reason = "held by the port state from the request until the acknowledge, and captured on clk only through the clock gate that the synchronized request enables"

[[crossing]]
scheme = "qualified"
from = ["u_csr.read_hold"]
reason = "written on clk before the acknowledge level rises, and taken into csr_rdata on cfg_clk only in the cycle that the synchronized acknowledge arrives"

# fixed fields of the AXI4 read address channel
[[allow]]
what = "constant_output"
names = ["m_axi_arlen", "m_axi_arsize", "m_axi_arburst", "m_axi_arcache", "m_axi_arprot", "m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]"]
reason = "every read is one aligned 16-byte beat with fixed burst, cache and protection attributes, so these fields and the four low address bits are constants (Interface specification, AXI4 read master)"

# unused bits of the table entries
[[allow]]
what = "unread_input"
names = ["m_axi_rdata[45]", "m_axi_rdata[46]", "m_axi_rdata[47]", "m_axi_rdata[48]", "m_axi_rdata[49]", "m_axi_rdata[50]", "m_axi_rdata[51]", "m_axi_rdata[52]", "m_axi_rdata[53]", "m_axi_rdata[54]", "m_axi_rdata[55]", "m_axi_rdata[56]", "m_axi_rdata[57]", "m_axi_rdata[58]", "m_axi_rdata[59]", "m_axi_rdata[60]", "m_axi_rdata[61]", "m_axi_rdata[62]", "m_axi_rdata[109]", "m_axi_rdata[110]", "m_axi_rdata[111]", "m_axi_rdata[112]", "m_axi_rdata[113]", "m_axi_rdata[114]", "m_axi_rdata[115]", "m_axi_rdata[116]", "m_axi_rdata[117]", "m_axi_rdata[118]", "m_axi_rdata[119]", "m_axi_rdata[120]", "m_axi_rdata[121]", "m_axi_rdata[122]", "m_axi_rdata[123]", "m_axi_rdata[124]", "m_axi_rdata[125]", "m_axi_rdata[126]"]
reason = "a beat holds two 64-bit table entries, whose fields lie in bits 44 to 0 and whose valid flag is bit 63, so bits 62 to 45 of each entry are ignored (Interface specification, Memory formats)"

# outline frozen with the RTL (Implementation plan, Outline and depth)
[[goal]]
figure = "die_width_um"
min = 267.83
max = 267.85

[[goal]]
figure = "die_height_um"
min = 133.91
max = 133.93

# the parity ECO's own targets (Implementation plan, Parity ECO). The edge-6 stage is held to positive setup
# slack at every corner by make eco-stage-slack, since sign-off gives no figure for one stage.

# about 600 cells of parity logic, the copies of the other cones that the patch changes (fill choice, write
# enables, the counter increment and the ID read), and five hold buffers for each of the 32 rewired macro inputs
[[goal]]
figure = "cells_added"
max = 2000

# only the cells that the repair resizes may move, since every other cell is locked while the new ones are
# legalized
[[goal]]
figure = "cells_moved"
max = 200
