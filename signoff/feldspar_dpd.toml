# Feldspar-DPD sign-off configuration

include = "signoff/feldspar_dpd.limits.toml"
design = "design.json"
patience = 3

[vars]
layout = "build/final/feldspar_dpd.def"

[files]
synth = "build/synth/feldspar_dpd.v"
def = "$layout"
gds = "build/final/feldspar_dpd.gds"

# Macros with the project's own behavioural models
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

# Sign-off modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan chains are stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after global placement"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "fb_rst_n"]
modes = ["func"]
reason = "outside reset pins, synchronized on both edges in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "fb_rst_n"]
modes = ["shift"]
reason = "test_mode passes each reset pin straight to its domain so that the tester controls reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_fb_capture.u_fifo.wr_gray", "u_fb_capture.u_fifo.rd_gray"]
reason = "Gray-coded FIFO pointers, one bit changes at a time"

[[crossing]]
scheme = "synchroniser"
from = ["fb_rst"]
reason = "the feedback side's released reset, reported to the core as fb_live"

[[crossing]]
scheme = "qualified"
from = ["u_fb_capture.u_fifo.g_entry[*].word"]
to = ["u_fb_capture.u_fifo.rd_data"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"
