include = "signoff/gau.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gau_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gau_shift.sdc"]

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
stage = "layout"
reason = "scan chains are stitched by the flow after placement; the scan ports stand in the RTL with outputs tied low"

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

# The directed runs of make directed are too long for the bench's twelve,
# and one of them waits out 100,000 ticks, so they count for coverage and
# mutants through an extra bench.
[[extra_bench]]
top = "gau_tb"
files = ["tb/gau_tb.sv"]
plusargs = ["+test=hole_age", "+test=filter_write", "+test=far_jump"]

[power]
workload = "test=workload"
