# =====================================================================
# alee_sge.toml
# Block top sign-off configuration
# =====================================================================

include = "signoff/alee_sge.limits.toml"
design  = "design.json"

# The partition's views and the top's layout, from their own builds unless
# -D names others
[vars]
engine_views = "build/sge_engine"
top_build    = "build/alee_sge"

[files]
synth = "$top_build/1_2_yosys.v"
def   = "$top_build/6_final.def"
gds   = "$top_build/6_final.gds"

# ---------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["sdc/alee_sge.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/alee_sge.shift.sdc"]

# ---------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------
# The platform's memories, with models of the project's own
[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# The engine partition, hardened at its own level
[[macro]]
name = "sge_engine"
lef  = "$engine_views/sge_engine.lef"
gds  = "$engine_views/6_final.gds"
lib  = { slow = "$engine_views/sge_engine_slow.lib", typical = "$engine_views/sge_engine_typical.lib", fast = "$engine_views/sge_engine_fast.lib" }

# ---------------------------------------------------------------------
# Crossings and asynchronous inputs
# ---------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["eng_rst_n", "mesh_rst_n", "ring_rst_n"]
reason = "asserted asynchronously at the pins, released through one synchronizer per domain; eng_rst_n and mesh_rst_n are joined before the fabric reset synchronizers of both sides"

[[crossing]]
scheme = "synchroniser"
from   = ["*u_write_ptr.gray*", "*u_read_ptr.gray*"]
reason = "Gray pointers of the request, response and write FIFOs, each into the other side through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["*u_marks.sent_gray*"]
reason = "Gray counts of end-of-job marks sent on each write port, back into eng_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_read_request.entry*", "*u_fifo.side_entry*"]
reason = "request and write side FIFO words in flip-flops, read on the far side only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_read_response.fault_bit*"]
reason = "fault bits of the response FIFO in flip-flops, read in eng_clk only below the synchronized write pointer"

# ---------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement; the ports stand in the RTL with outputs tied low"

[[allow]]
what   = "latch"
names  = ["*lockup*"]
reason = "DLLx1 lockup latches where a chain changes clock domain"
