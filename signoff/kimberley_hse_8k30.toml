include = ["signoff/kimberley_hse_8k30.limits.toml", "signoff/coverage.toml"]
# the RTL and bench at two engines, copies with revision 1's patches and the derivative's applied
design = "build/kimberley_hse_8k30/design.json"

# about 46,000 cells over both levels; the base's setting is kept
patience = 3

[files]
synth = "build/kimberley_hse_8k30/synth/netlist.v"
def = "build/kimberley_hse_8k30/results/asap7/kimberley_hse_8k30/base/6_final.def"
gds = "build/kimberley_hse_8k30/results/asap7/kimberley_hse_8k30/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kimberley_hse.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kimberley_hse.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "hse_engine"
lef = "build/hse_engine_8k30/views/hse_engine_8k30.lef"
gds = "build/hse_engine_8k30/results/asap7/hse_engine_8k30/base/6_final.gds"
lib = { slow = "build/hse_engine_8k30/views/hse_engine_8k30_ss.lib", typical = "build/hse_engine_8k30/views/hse_engine_8k30_tt.lib", fast = "build/hse_engine_8k30/views/hse_engine_8k30_ff.lib" }
report = "build/signoff/hse_engine_8k30/report.json"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.command_req", "u_ring.command_bits", "u_ring.command_config", "u_ring.status_req", "u_ring.select_unit", "u_ring.select_word"]
reason = "ring to core: the command and status-read requests and the data that they hold stable each pass a two-flop hse_sync; the data is written one ring period before its request rises, and the core takes it when it sees the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.command_ack", "u_ring.status_ack", "u_ring.config_valid", "u_ring.status_hold"]
reason = "core to ring: the acknowledges, the valid flag of the committed configuration and the held status word each pass a two-flop hse_sync; the word is written a core period before its acknowledge rises, its paths to the first stage are bounded to 909 ps with both clocks' latencies counted, and the ring takes it one ring_clk cycle after it sees the synchronized acknowledge"

[[allow]]
what = "constant_output"
names = [
  "cdf_arlen", "cdf_awlen", "cdf_arsize", "cdf_awsize", "cdf_arburst", "cdf_awburst", "cdf_wstrb",
  "cdf_arid[3]", "cdf_awid[3]",
  "cdf_araddr[0]", "cdf_araddr[1]", "cdf_araddr[2]", "cdf_araddr[3]", "cdf_araddr[4]", "cdf_araddr[5]", "cdf_araddr[6]", "cdf_araddr[7]",
  "cdf_awaddr[0]", "cdf_awaddr[1]", "cdf_awaddr[2]", "cdf_awaddr[3]", "cdf_awaddr[4]", "cdf_awaddr[5]", "cdf_awaddr[6]", "cdf_awaddr[7]",
]
reason = "every CDF burst is 16 beats of 16 bytes, INCR, starting on a 256-byte boundary and writing every byte, and its ID is 8 plus the engine number, so bit 3 is always 1"

[[allow]]
what = "unread_input"
names = [
  "mi_data[158]", "mi_data[159]", "mi_data[160]", "mi_data[161]", "mi_data[162]", "mi_data[163]", "mi_data[164]", "mi_data[165]",
  "mi_data[166]", "mi_data[167]", "mi_data[168]", "mi_data[169]", "mi_data[170]", "mi_data[171]", "mi_data[172]", "mi_data[173]",
  "mi_data[174]", "mi_data[175]", "mi_data[176]", "mi_data[177]", "mi_data[178]", "mi_data[179]", "mi_data[180]", "mi_data[181]",
  "mi_data[182]", "mi_data[183]", "mi_data[184]", "mi_data[185]", "mi_data[186]", "mi_data[187]", "mi_data[188]", "mi_data[189]",
  "mi_data[190]", "mi_data[191]", "mi_data[192]", "mi_data[193]", "mi_data[194]", "mi_data[195]", "mi_data[196]", "mi_data[197]",
  "mi_data[198]", "mi_data[199]", "mi_data[200]", "mi_data[201]", "mi_data[202]", "mi_data[203]", "mi_data[204]", "mi_data[205]",
  "mi_data[206]", "mi_data[207]", "mi_data[208]", "mi_data[209]", "mi_data[210]", "mi_data[211]", "mi_data[212]", "mi_data[213]",
  "mi_data[214]", "mi_data[215]", "mi_data[216]", "mi_data[217]", "mi_data[218]", "mi_data[219]", "mi_data[220]", "mi_data[221]",
  "mi_data[222]", "mi_data[223]", "mi_data[224]", "mi_data[225]", "mi_data[226]", "mi_data[227]", "mi_data[228]", "mi_data[229]",
  "mi_data[230]", "mi_data[231]", "mi_data[232]", "mi_data[233]", "mi_data[234]", "mi_data[235]", "mi_data[236]", "mi_data[237]",
  "mi_data[238]", "mi_data[239]", "mi_data[240]", "mi_data[241]", "mi_data[242]", "mi_data[243]", "mi_data[244]", "mi_data[245]",
  "mi_data[246]", "mi_data[247]", "mi_data[248]", "mi_data[249]", "mi_data[250]", "mi_data[251]", "mi_data[252]", "mi_data[253]",
  "mi_data[254]", "mi_data[255]",
]
reason = "record bits 255:158 are reserved in every kind of record and are ignored, so the ingress does not carry them"

[[allow]]
what = "unread_input"
names = ["cdf_rid", "cdf_bid"]
reason = "loads are served one at a time and saves one at a time, so read data and write responses are matched by order; the fabric routes responses by ID, so the IDs 8 and 9 need not be read back"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains after placement; the RTL ties the top's scan_out bits low"

# The chip's bumps land on the M9 straps. A bump of each rail stands on every other strap of that rail (43.2 um
# apart), in rows 45.9 um apart on the same grid as the four-engine block's (three rows fit this die), and its 16 um
# pad feeds the strap at its centre and 7 um either side.
[power]
mode = "func"
sources.VDD = [
  ["M9", 9.296, 15.95], ["M9", 9.296, 22.95], ["M9", 9.296, 29.95],
  ["M9", 52.496, 15.95], ["M9", 52.496, 22.95], ["M9", 52.496, 29.95],
  ["M9", 95.696, 15.95], ["M9", 95.696, 22.95], ["M9", 95.696, 29.95],
  ["M9", 138.896, 15.95], ["M9", 138.896, 22.95], ["M9", 138.896, 29.95],
  ["M9", 182.096, 15.95], ["M9", 182.096, 22.95], ["M9", 182.096, 29.95],
  ["M9", 9.296, 61.85], ["M9", 9.296, 68.85], ["M9", 9.296, 75.85],
  ["M9", 52.496, 61.85], ["M9", 52.496, 68.85], ["M9", 52.496, 75.85],
  ["M9", 95.696, 61.85], ["M9", 95.696, 68.85], ["M9", 95.696, 75.85],
  ["M9", 138.896, 61.85], ["M9", 138.896, 68.85], ["M9", 138.896, 75.85],
  ["M9", 182.096, 61.85], ["M9", 182.096, 68.85], ["M9", 182.096, 75.85],
  ["M9", 9.296, 107.75], ["M9", 9.296, 114.75], ["M9", 9.296, 121.75],
  ["M9", 52.496, 107.75], ["M9", 52.496, 114.75], ["M9", 52.496, 121.75],
  ["M9", 95.696, 107.75], ["M9", 95.696, 114.75], ["M9", 95.696, 121.75],
  ["M9", 138.896, 107.75], ["M9", 138.896, 114.75], ["M9", 138.896, 121.75],
  ["M9", 182.096, 107.75], ["M9", 182.096, 114.75], ["M9", 182.096, 121.75],
]
sources.VSS = [
  ["M9", 28.296, 15.95], ["M9", 28.296, 22.95], ["M9", 28.296, 29.95],
  ["M9", 71.496, 15.95], ["M9", 71.496, 22.95], ["M9", 71.496, 29.95],
  ["M9", 114.696, 15.95], ["M9", 114.696, 22.95], ["M9", 114.696, 29.95],
  ["M9", 157.896, 15.95], ["M9", 157.896, 22.95], ["M9", 157.896, 29.95],
  ["M9", 201.096, 15.95], ["M9", 201.096, 22.95], ["M9", 201.096, 29.95],
  ["M9", 28.296, 61.85], ["M9", 28.296, 68.85], ["M9", 28.296, 75.85],
  ["M9", 71.496, 61.85], ["M9", 71.496, 68.85], ["M9", 71.496, 75.85],
  ["M9", 114.696, 61.85], ["M9", 114.696, 68.85], ["M9", 114.696, 75.85],
  ["M9", 157.896, 61.85], ["M9", 157.896, 68.85], ["M9", 157.896, 75.85],
  ["M9", 201.096, 61.85], ["M9", 201.096, 68.85], ["M9", 201.096, 75.85],
  ["M9", 28.296, 107.75], ["M9", 28.296, 114.75], ["M9", 28.296, 121.75],
  ["M9", 71.496, 107.75], ["M9", 71.496, 114.75], ["M9", 71.496, 121.75],
  ["M9", 114.696, 107.75], ["M9", 114.696, 114.75], ["M9", 114.696, 121.75],
  ["M9", 157.896, 107.75], ["M9", 157.896, 114.75], ["M9", 157.896, 121.75],
  ["M9", 201.096, 107.75], ["M9", 201.096, 114.75], ["M9", 201.096, 121.75],
]
