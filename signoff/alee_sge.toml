# =====================================================================
# alee_sge.toml
# Block top sign-off configuration
# =====================================================================

include = "signoff/alee_sge.limits.toml"
design  = "design.json"

# The timing audit of the top takes over an hour
patience = 3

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
# Power and static drop
# ---------------------------------------------------------------------
# At the slow corner, where the specification sets the drop budget
# against the 0.63 V rail
[power]
corner = "SS"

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
# The chain outputs come first, since a chain may end on any domain's
# register, a Gray source among them
[[crossing]]
scheme = "other"
from   = ["*"]
to     = ["scan_out*"]
modes  = ["func"]
reason = "stitched chain outputs carry the last register of each chain, and nothing reads them outside shift"

# The partitions take the raw resets before the top's synchronizers
[[crossing]]
scheme = "other"
from   = ["eng_rst_n", "ring_rst_n"]
to     = ["u_engine_*"]
reason = "raw resets into each partition, which releases them through its own synchronizers, judged in the partition's sign-off"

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
scheme = "synchroniser"
from   = ["u_control.u_ring.request_toggle*"]
reason = "ring request toggle into eng_clk through u_control.u_ring.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_control.u_ring.ack_toggle*"]
reason = "acknowledge toggle back into ring_clk through u_control.u_ring.u_ack_sync"

# The top's node sees the eng_clk reset only as its synchronizer's output
[[crossing]]
scheme = "synchroniser"
from   = ["u_control.hold_toggle*"]
reason = "toggle of each CONTROL write seen leaving the top's ring node, into eng_clk through u_control.u_hold_sync, for the scheduler's copy of the engines' holds"

[[crossing]]
scheme = "qualified"
from   = ["u_control.hold_engine*", "u_control.hold_value*"]
reason = "engine and value of that CONTROL write, held in ring_clk registers from the toggle on; eng_clk reads them only when the synchronized toggle differs"

[[crossing]]
scheme = "synchroniser"
from   = ["u_clocks_resets.u_eng_rst_sync.stage2*"]
reason = "synchronized eng_clk reset as a level into ring_clk through u_control.u_ring.u_eng_reset_sync, so that the top's ring node takes no request while the eng_clk registers are in reset"

[[crossing]]
scheme = "qualified"
from   = ["u_control.u_ring.request_write*", "u_control.u_ring.request_reg*", "u_control.u_ring.request_value*"]
reason = "request word held in ring_clk registers from the toggle until the acknowledge; eng_clk reads it only when the synchronized toggle differs"

[[crossing]]
scheme = "qualified"
from   = ["u_control.u_ring.response_data*"]
reason = "response word held in eng_clk registers; the ring node sends it only once the synchronized acknowledge arrives"

[[crossing]]
scheme = "qualified"
from   = ["*u_fifo.u_address.entry*"]
reason = "start addresses of the write side FIFO in flip-flops, read in mesh_clk only below the synchronized write pointer"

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

# ---------------------------------------------------------------------
# Inputs the top does not read
# ---------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = [
          "desc_data[172]", "desc_data[173]", "desc_data[174]", "desc_data[175]", "desc_data[176]", "desc_data[177]", "desc_data[178]",
          "desc_data[179]", "desc_data[180]", "desc_data[181]", "desc_data[182]", "desc_data[183]", "desc_data[184]", "desc_data[185]",
          "desc_data[186]", "desc_data[187]", "desc_data[188]", "desc_data[189]", "desc_data[190]", "desc_data[191]", "desc_data[192]",
          "desc_data[193]", "desc_data[194]", "desc_data[195]", "desc_data[196]", "desc_data[197]", "desc_data[198]", "desc_data[199]",
          "desc_data[200]", "desc_data[201]", "desc_data[202]", "desc_data[203]", "desc_data[204]", "desc_data[205]", "desc_data[206]",
          "desc_data[207]", "desc_data[208]", "desc_data[209]", "desc_data[210]", "desc_data[211]", "desc_data[212]", "desc_data[213]",
          "desc_data[214]", "desc_data[215]", "desc_data[216]", "desc_data[217]", "desc_data[218]", "desc_data[219]", "desc_data[220]",
          "desc_data[221]", "desc_data[222]", "desc_data[223]", "desc_data[224]", "desc_data[225]", "desc_data[226]", "desc_data[227]",
          "desc_data[228]", "desc_data[229]", "desc_data[230]", "desc_data[231]", "desc_data[232]", "desc_data[233]", "desc_data[234]",
          "desc_data[235]", "desc_data[236]", "desc_data[237]", "desc_data[238]", "desc_data[239]", "desc_data[240]", "desc_data[241]",
          "desc_data[242]", "desc_data[243]", "desc_data[244]", "desc_data[245]", "desc_data[246]", "desc_data[247]", "desc_data[248]",
          "desc_data[249]", "desc_data[250]", "desc_data[251]", "desc_data[252]", "desc_data[253]", "desc_data[254]", "desc_data[255]"]
reason = "descriptor bits 255:172 are reserved and must be zero; the ingress register keeps only the decoded fields"
