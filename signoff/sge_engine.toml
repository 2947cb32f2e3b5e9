# =====================================================================
# sge_engine.toml
# Engine partition sign-off configuration
# =====================================================================

include = "signoff/sge_engine.limits.toml"
design  = "designs/sge_engine.json"

# The partition's layout, from its own build unless -D names another
[vars]
engine_build = "build/sge_engine"

[files]
synth = "$engine_build/1_2_yosys.v"
def   = "$engine_build/6_final.def"
gds   = "$engine_build/6_final.gds"

# ---------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["sdc/sge_engine.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/sge_engine.shift.sdc"]

# ---------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------
# Every eng_clk input of the partition is driven by a top register: the
# second broadcast stage in the middle of the spine (records, beats,
# loads) or a merge or chain stage at the partition's edge (write ready,
# credits and done pulses). The broadcast runs east to the farthest
# column, so the outside gets 60% of the 943.4 ps period (566 ps). The
# input enters a register within two gate levels, which leaves 349 ps after
# setup uncertainty for the port buffer, two gates and setup.
#
# Every output leaves a register and ends in a merge, save or completion
# stage in the spine beside the partition. The outside gets 50% (472 ps),
# and the inside keeps 443 ps for clock to output and the port buffer.
# Port budgets count from the mean arrival of the partition's registers,
# so the top's tree must deliver the partition and its neighbours within
# the specification's 100 ps skew for these figures to hold.
[[timing.port]]
name      = ["dsp_*", "rdb_*", "wra_*", "wrb_*", "ctx_*", "cpl_*"]
modes     = ["func"]
input_ns  = [0.0, 0.566]
output_ns = [0.0, 0.472]

# The ring node stage sits at the pins on both sides, so the ring ports
# take the same shares of the 4 ns ring_clk period.
[[timing.port]]
name      = ["ring_in_*", "ring_out_*"]
modes     = ["func"]
input_ns  = [0.0, 2.4]
output_ns = [0.0, 2.0]

# In shift every port takes the top's scan budget
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# The top's cells stand where the block pins were
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# ---------------------------------------------------------------------
# Memories of the top's RTL, which the bench runs around the partition
# ---------------------------------------------------------------------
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

# ---------------------------------------------------------------------
# Crossings and asynchronous inputs
# ---------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["eng_rst_n", "ring_rst_n"]
reason = "asserted asynchronously at the pins, released through the partition's own synchronizers, each pin into both domains (eng_rst_n into ring_clk through u_eng_reset_ring, so that the ring node takes no request while the eng_clk registers are in reset)"

[[crossing]]
scheme = "static"
from   = ["engine_id"]
reason = "strap tied to a constant at the top, read by the ring stage and by the engine registers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.request_toggle*"]
reason = "ring request toggle into eng_clk through u_ring.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.ack_toggle*"]
reason = "acknowledge toggle back into ring_clk through u_ring.u_ack_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.request_write*", "u_ring.request_reg*", "u_ring.request_value*"]
reason = "request word held in ring_clk registers from the toggle until the acknowledge; eng_clk reads it only when the synchronized toggle differs"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.response_data*"]
reason = "response word held in eng_clk registers; the ring stage sends it only once the synchronized acknowledge arrives"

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
# Inputs the partition does not read
# ---------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["dsp_data[25]", "dsp_data[26]", "dsp_data[27]", "dsp_data[28]", "dsp_data[29]", "dsp_data[30]", "dsp_data[31]"]
reason = "descriptor record bit 25 is the fence flag, which the top's dispatcher alone acts on, and bits 31:26 are zero; the record keeps one layout for every engine"

[[allow]]
what   = "unread_input"
names  = ["ctx_load_data[122]", "ctx_load_data[123]", "ctx_load_data[124]", "ctx_load_data[125]", "ctx_load_data[126]", "ctx_load_data[127]"]
reason = "context bit 122 is the saved fence state, which the top's fence tracker reads on a resume, and bits 127:123 are zero"

# ---------------------------------------------------------------------
# Power and static drop
# ---------------------------------------------------------------------
# At the slow corner, where the specification sets the drop budget
# against the 0.63 V rail
[power]
corner = "SS"
