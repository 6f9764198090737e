include = "signoff/hse_engine.limits.toml"
design = "designs/hse_engine.json"

[files]
synth = "build/hse_engine/synth/netlist.v"
def = "build/hse_engine/results/asap7/hse_engine/base/6_final.def"
gds = "build/hse_engine/results/asap7/hse_engine/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hse_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hse_engine.sdc"]

# The chains pass through the top to its own scan ports with no register between, so the engine takes half of what
# the top's 500 ps (4 ns in shift) leaves after its 30 ps of uncertainty.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0, 0.6895]
output_ns = [0, 0.6895]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0, 6.985]
output_ns = [0, 6.985]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# every engine port faces a top register at its pin, so each side of the boundary takes half the period
[[timing.port]]
name = "*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[allow]]
what = "unread_input"
names = [
  "rec_data[158]", "rec_data[159]", "rec_data[160]", "rec_data[161]", "rec_data[162]", "rec_data[163]", "rec_data[164]", "rec_data[165]",
  "rec_data[166]", "rec_data[167]", "rec_data[168]", "rec_data[169]", "rec_data[170]", "rec_data[171]", "rec_data[172]", "rec_data[173]",
  "rec_data[174]", "rec_data[175]", "rec_data[176]", "rec_data[177]", "rec_data[178]", "rec_data[179]", "rec_data[180]", "rec_data[181]",
  "rec_data[182]", "rec_data[183]", "rec_data[184]", "rec_data[185]", "rec_data[186]", "rec_data[187]", "rec_data[188]", "rec_data[189]",
  "rec_data[190]", "rec_data[191]", "rec_data[192]", "rec_data[193]", "rec_data[194]", "rec_data[195]", "rec_data[196]", "rec_data[197]",
  "rec_data[198]", "rec_data[199]", "rec_data[200]", "rec_data[201]", "rec_data[202]", "rec_data[203]", "rec_data[204]", "rec_data[205]",
  "rec_data[206]", "rec_data[207]", "rec_data[208]", "rec_data[209]", "rec_data[210]", "rec_data[211]", "rec_data[212]", "rec_data[213]",
  "rec_data[214]", "rec_data[215]", "rec_data[216]", "rec_data[217]", "rec_data[218]", "rec_data[219]", "rec_data[220]", "rec_data[221]",
  "rec_data[222]", "rec_data[223]", "rec_data[224]", "rec_data[225]", "rec_data[226]", "rec_data[227]", "rec_data[228]", "rec_data[229]",
  "rec_data[230]", "rec_data[231]", "rec_data[232]", "rec_data[233]", "rec_data[234]", "rec_data[235]", "rec_data[236]", "rec_data[237]",
  "rec_data[238]", "rec_data[239]", "rec_data[240]", "rec_data[241]", "rec_data[242]", "rec_data[243]", "rec_data[244]", "rec_data[245]",
  "rec_data[246]", "rec_data[247]", "rec_data[248]", "rec_data[249]", "rec_data[250]", "rec_data[251]", "rec_data[252]", "rec_data[253]",
  "rec_data[254]", "rec_data[255]",
]
reason = "record bits 255:158 are reserved in every kind of record and are ignored, so nothing reads them"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains after placement; the RTL ties scan_out low"
