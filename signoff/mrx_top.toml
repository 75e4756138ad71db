# ----------------------------------------------------------------------------
# mrx_top.toml : sign-off configuration of the top level
# ----------------------------------------------------------------------------

include  = ["signoff/mrx_top.limits.toml", "signoff/mrx_top.bumps.toml"]
design   = "designs/mrx_top.json"
patience = 3

[files]
synth = "build/mrx_top/1_synth.v"
odb   = "build/mrx_top/6_final.odb"
gds   = "build/mrx_top/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/mrx_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mrx_top.shift.sdc"]

# ============================================================================
# Port budgets beyond the specification's
# ============================================================================

# The functional budgets hold in shift too, where the outside world is the
# same.
[[timing.port]]
name     = ["lane*_data*", "lane*_valid"]
modes    = ["shift"]
input_ns = [0.0, 0.85]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 5.0

[[timing.port]]
name      = "llr*"
modes     = ["shift"]
output_ns = [0.0, 0.47]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "ahb_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name       = ["scan_in*", "scan_out*"]
input_pct  = [0, 30]
output_pct = [0, 30]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0

[[timing.port]]
name    = ["clk_*", "rst_*", "test_mode", "scan_en"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# The lanes are timed and checked through the committed hand-off abstracts,
# which the lane's own run compares with the ones built from its final
# database.
[[macro]]
name = "mrx_lane"
lef  = "handoff/mrx_lane.lef"
gds  = "build/mrx_lane/6_final.gds"
lib  = { slow = "handoff/mrx_lane_slow.lib", typical = "handoff/mrx_lane_typical.lib", fast = "handoff/mrx_lane_fast.lib" }

# ============================================================================
# Crossings
# ============================================================================

# rst_fab_n is HRESETn, released synchronously to clk_fab by the AHB-Lite
# master. The address and debug phase registers take it directly, so that
# ahb_hreadyout is high from the first cycle of a fabric reset.
[[crossing]]
scheme = "other"
from   = ["rst_fab_n"]
to     = ["u_ctrl_regs.data_valid_reg", "u_ctrl_regs.debug_phase[*]_reg"]
modes  = ["func"]
reason = "HRESETn is released synchronously to clk_fab, and its assertion only clears the data phase"

# The top watches each lane reset on the ungated clk_core, to hold that
# lane's regional gate open while the lane's FIFO resets.
[[crossing]]
scheme = "synchroniser"
from   = ["rst_lane0_n", "rst_lane1_n", "rst_lane2_n", "rst_lane3_n"]
to     = ["g_lane_hold*.u_lane_reset_watch.meta_reg"]
reason = "raw lane resets into two-stage synchronisers on clk_core, which open the lanes' gates"

[[crossing]]
scheme = "other"
from   = ["rst_lane0_n", "rst_lane1_n", "rst_lane2_n", "rst_lane3_n"]
modes  = ["func"]
reason = "each lane reset runs straight to its partition, whose own sign-off checks the reset synchroniser inside"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_fab_n"]
modes  = ["func"]
reason = "raw resets into their domains' two-stage reset synchronisers"

# Each side's synchronisers are cleared by that side's synchronised reset.
[[crossing]]
scheme   = "synchroniser"
from     = ["u_cfg_sync.cfg_req_reg", "u_cfg_sync.cfg_ack_reg", "u_cfg_sync.sts_req_reg", "u_cfg_sync.sts_ack_reg", "u_cfg_sync.dbg_req_reg", "u_cfg_sync.dbg_ack_reg"]
gated_by = ["u_ctrl_regs.u_reset_sync.sync_reg", "rst_cfg_q_reg"]
reason   = "four-phase requests and acknowledges between clk_fab and clk_core"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_cfg_sync.core_fresh_reg"]
gated_by = ["u_ctrl_regs.u_reset_sync.sync_reg"]
reason   = "core reset mark into clk_fab"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_sync.config_bus[*]_reg", "u_cfg_sync.pass_toggle_reg"]
reason = "held configuration bus, loaded on the synchronised request"

[[crossing]]
scheme = "qualified"
from   = ["u_ctrl_regs.reg_dbg_write_reg", "u_ctrl_regs.reg_dbg_store_reg", "u_ctrl_regs.reg_dbg_macro[*]_reg", "u_ctrl_regs.reg_dbg_row[*]_reg", "u_ctrl_regs.reg_dbg_data[*]_reg"]
reason = "held debug request, copied on the synchronised request"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_sync.status_bus[*]_reg", "u_cfg_sync.dbg_buffer[*]_reg"]
reason = "held status bus and debug read data, taken on the synchronised request or acknowledge"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hsize[*]", "ahb_hburst[*]", "ahb_hprot[*]"]
reason = "AHB-Lite inputs that the slave ignores: every register is a 32-bit word, so HSIZE and address bits 1:0 carry nothing, a burst is taken as single transfers, HPROT selects nothing, and HTRANS bit 1 alone tells NONSEQ and SEQ from IDLE and BUSY"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's chains are stitched in implementation, and the RTL drives their scan_out bits low"

# ============================================================================
# Hand-off abstracts
# ============================================================================

# The abstract and timing views that chip integration times the block with
# are committed in handoff/ and must equal the ones that make
# handoff-mrx_top builds from this run's final database.
[[rebuilt]]
committed = "handoff/mrx_top.lef"
built     = "build/handoff/mrx_top/mrx_top.lef"

[[rebuilt]]
committed = "handoff/mrx_top_*.lib"
built     = "build/handoff/mrx_top/mrx_top_*.lib"
