# ----------------------------------------------------------------------------
# mrx_lane.toml : sign-off configuration of the lane partition
# ----------------------------------------------------------------------------

include = "signoff/mrx_lane.limits.toml"
design  = "designs/mrx_lane.json"

[files]
synth = "build/mrx_lane/1_synth.v"
odb   = "build/mrx_lane/6_final.odb"
gds   = "build/mrx_lane/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/mrx_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mrx_lane.shift.sdc"]

# ============================================================================
# Port budgets
# ============================================================================

[[timing.port]]
name     = ["lane_data*", "lane_valid"]
input_ns = [0.0, 0.85]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 5.0

# Core-side ports meet the top's boundary registers within one core cycle.
# Inputs arrive 40% into it, and outputs leave within 40% of it.
[[timing.port]]
name      = ["core_rst_n", "fifo_pop", "fifo_frame", "coef_data*", "perr_*", "cfg_*"]
input_pct = [0, 40]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name       = ["fifo_level*", "fifo_start", "derot_*", "psum_*", "sts_*"]
output_pct = [0, 60]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0

[[timing.port]]
name       = ["scan_in*", "scan_out*"]
input_pct  = [0, 30]
output_pct = [0, 30]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0

[[timing.port]]
name    = ["clk_core", "clk_lane", "rst_lane_n", "test_mode", "scan_en"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# ============================================================================
# Macros of the top, simulated around the lane in the bench
# ============================================================================

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_lane_n"]
modes  = ["func"]
reason = "raw lane reset into its two-stage reset synchroniser"

# Every synchroniser but the write-side reset's own is cleared by a reset of
# its own side: the synchronised write-side reset on clk_core, the delayed
# write reset and write_ready_n on clk_lane.
[[crossing]]
scheme   = "synchroniser"
from     = ["u_fifo.write_gray[*]_reg", "u_fifo.read_gray[*]_reg"]
gated_by = ["u_fifo.u_write_reset_sync.sync_reg", "u_fifo.write_rst_delay_n[2]_reg"]
reason   = "FIFO Gray pointers, one bit changes per step"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_fifo.write_ready_n_reg", "core_rst_q_reg"]
gated_by = ["u_fifo.u_lane_reset_sync.sync_reg"]
reason   = "each FIFO side's reset into the other side's clock"

[[crossing]]
scheme   = "synchroniser"
from     = ["link_q_reg"]
gated_by = ["u_fifo.write_ready_n_reg"]
reason   = "lane enable into clk_lane"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_fifo.overflow_toggle_reg"]
gated_by = ["u_fifo.u_write_reset_sync.sync_reg"]
reason   = "overflow event into clk_core as a toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_fifo.memory[*][*]_reg"]
reason = "FIFO words, read only after the synchronised write pointer has passed them"

[[crossing]]
scheme = "qualified"
from   = ["frame_gap_q[*]_reg"]
reason = "frame gap, held while cfg_link is high and copied on the synchronised link edge"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the lane has no test-mode logic of its own; the port keeps the test group equal to the top's, and scan_en is the test enable of its clock gate"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "chains are stitched in implementation, and the RTL drives scan_out low"

# ============================================================================
# Hand-off abstracts
# ============================================================================

# The abstract and timing views that the top is closed and signed off
# against, and that chip integration takes, are committed in handoff/ and
# must equal the ones that make handoff-mrx_lane builds from this run's
# final database.
[[rebuilt]]
committed = "handoff/mrx_lane.lef"
built     = "build/handoff/mrx_lane/mrx_lane.lef"

[[rebuilt]]
committed = "handoff/mrx_lane_*.lib"
built     = "build/handoff/mrx_lane/mrx_lane_*.lib"
