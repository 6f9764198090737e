include = ["signoff/hse_engine_8k30.limits.toml", "signoff/coverage.toml"]
# the engine's RTL, tested in the top at two engines
design = "build/hse_engine_8k30/design.json"

[files]
synth = "build/hse_engine_8k30/synth/netlist.v"
def = "build/hse_engine_8k30/results/asap7/hse_engine_8k30/base/6_final.def"
gds = "build/hse_engine_8k30/results/asap7/hse_engine_8k30/base/6_final.gds"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains after placement; the RTL ties scan_out low"

# The context arrays are declared with bits 31:9. Synthesis names their register bits by the declared index and the
# RTL reader by the offset from bit 0, so the bits cannot be paired by name and are matched by their logic instead.
[[retimed]]
registers = ["u_ctx.above", "u_ctx.left", "u_ctx.transfer"]
reason = "the entry arrays have bits 31:9, which synthesis names by declared index and the RTL reader by offset, so their registers are paired by logic"
