include = "signoff/gau.limits.toml"
design = "design.json"
patience = 4

[vars]
a0 = "build/flow/6_final"
b0 = "build/eco/3/5_final"

# A0's final netlist stands as the synthesized one, so that equivalence
# proves B0 against A0, scan chains included.
[files]
synth = "$a0.v"
odb = "$b0.odb"
gds = "$b0.gds"

[[mode]]
name = "func"
sdc = ["constraints/gau_func_b0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gau_shift_b0.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "scan chains are stitched by A0's flow, so A0's final netlist holds them and B0 is compared with them; against the RTL they are held off"

# Slot k of the invalidate lane only carries instruments whose low two bits
# equal k, and an empty slot is all zero, so these bits never rise.
[[allow]]
what = "constant_output"
names = ["egr_inv[0]", "egr_inv[1]", "egr_inv[14]", "egr_inv[26]"]
reason = "instrument bits [1:0] of slots 0, 1 and 2 are fixed by the slot (interface manual, Invalidate lane)"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["timebase.ref_toggle"]
to = ["timebase.toggle_sync.stage1"]
reason = "the timebase toggle changes once per clk_ref period and is sampled by a two-flop synchronizer in clk_core"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["core_reset.stage1", "core_reset.stage2"]
modes = ["func"]
reason = "asserted asynchronously and released through the two-flop synchronizer of clk_core"

[[crossing]]
scheme = "reset"
from = ["ref_rst_n"]
to = ["ref_reset.stage1", "ref_reset.stage2"]
modes = ["func"]
reason = "asserted asynchronously and released through the two-flop synchronizer of clk_ref"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "held low in functional operation and changed only between tests, with the clocks stopped"

# directed runs, as for A0
[[extra_bench]]
top = "gau_tb"
files = ["tb/gau_tb.sv"]
plusargs = ["+test=hole_age", "+test=filter_write", "+test=far_jump"]

[power]
workload = "test=workload"

# The late change is a timing ECO on A0's routed database.
[frozen]
start = "$a0.odb"
keep = ["logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "B0 may only resize, move and add buffers: the function, the clock tree and the pins stay those of A0, whose floorplan and package are shared"

# Cells added by the ECO, as a share of A0's standard cells (fill, decap,
# taps and endcaps aside), which the synthesized netlist here counts.
[[goal]]
figure = "b0_added_cells_pct"
value = "100 * cells_added / synth_cells"
max = 3
