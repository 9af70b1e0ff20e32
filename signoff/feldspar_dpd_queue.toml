# Feldspar-DPD status queue repair sign-off configuration

include = "signoff/feldspar_dpd.limits.toml"
name = "feldspar_dpd_queue"
design = "build/queue/design.json"
patience = 3

[vars]
final = "build/queue/final"
kit = "build/kit_update/kit"

# The design file names release 1.4's RTL with the status queue of six
# packets, and the patched testbench (make queue-sources). The layout is
# compared with its own synthesis of that RTL with the kit copy (make
# queue-synth).
[files]
synth = "build/queue/synth/feldspar_dpd.v"
def = "$final/feldspar_dpd.def"
gds = "$final/feldspar_dpd.gds"

# The spare-cell base's die (see the plan, ECO-ready base)
[[goal]]
figure = "die_area_um2"
max = 19191

# Views of the updated kit copy
[platform]
lef = [
  "$kit/lef/asap7_tech_1x_201209.lef",
  "$kit/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "$kit/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "$kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]
gds = [
  "$kit/gds/asap7sc7p5t_28_L_220121a.gds",
  "$kit/gds/asap7sc7p5t_28_R_220121a.gds",
  "$kit/gds/asap7sc7p5t_28_SL_220121a.gds",
]

# Filtered Liberty and raised extraction rules at each corner
# The SRAM views are typical only, so every corner reads the same ones.
[[corner]]
name = "SS"
rcx = "$kit/rcx_patterns.rules"
lib = [
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
  "$kit/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
  "$kit/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib",
  "$kit/lib/NLDM/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz",
  "$kit/lib/NLDM/fakeram_256x64.lib",
  "$kit/lib/NLDM/fakeram7_128x64.lib",
  "$kit/lib/NLDM/fakeram7_64x28.lib",
]

[[corner]]
name = "TT"
rcx = "$kit/rcx_patterns.rules"
lib = [
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib",
  "$kit/lib/NLDM/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_LVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
  "$kit/lib/NLDM/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib",
  "$kit/lib/NLDM/asap7sc7p5t_AO_SLVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_SLVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib.gz",
  "$kit/lib/NLDM/fakeram_256x64.lib",
  "$kit/lib/NLDM/fakeram7_128x64.lib",
  "$kit/lib/NLDM/fakeram7_64x28.lib",
]

[[corner]]
name = "FF"
rcx = "$kit/rcx_patterns.rules"
lib = [
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib",
  "$kit/lib/NLDM/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib",
  "$kit/lib/NLDM/asap7sc7p5t_AO_RVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_RVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib",
  "$kit/lib/NLDM/asap7sc7p5t_AO_SLVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_SLVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib.gz",
  "$kit/lib/NLDM/fakeram_256x64.lib",
  "$kit/lib/NLDM/fakeram7_128x64.lib",
  "$kit/lib/NLDM/fakeram7_64x28.lib",
]

# Macros with the kit copy's LEF and the project's own behavioural models
# Each macro's LEF is named here and not under [platform], because sign-off
# adds the macros' LEFs to the platform's list and would read them twice.
[[macro]]
name = "fakeram_256x64"
lef = "$kit/lef/fakeram_256x64.lef"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
lef = "$kit/lef/fakeram7_128x64.lef"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
lef = "$kit/lef/fakeram7_64x28.lef"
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
