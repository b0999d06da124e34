# ------------------------------------------------------------------
# vwc.toml   Sign-off configuration of the vwc block
# ------------------------------------------------------------------

include = ["signoff/vwc.limits.toml", "signoff/vwc_power.toml"]
design  = "design.json"
patience = 3

# ------------------------------------------------------------------
# Views of the implementation
# ------------------------------------------------------------------

[files]
synth = "build/synth/vwc.v"
def   = "build/flow/results/ihp-sg13g2/vwc/base/6_final.def"
gds   = "build/flow/results/ihp-sg13g2/vwc/base/6_final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# ------------------------------------------------------------------
# Scan inserted by the layout flow
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_in_fifo*.rd_gray_q", "u_in_fifo*.wr_gray_q", "u_out_fifo*.rd_gray_q", "u_out_fifo*.wr_gray_q"]
reason = "Gray-coded FIFO pointers, one bit changing per step, through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_frame_start_sync.toggle_q", "u_line0_start_sync.toggle_q", "u_frame_ack_sync.toggle_q"]
reason = "event toggles of FRAME_START, LINE0_START and FRAME_ACK, one change per event"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.req_q", "u_apb_regs.ack_q"]
reason = "request and acknowledge levels of the APB handshake, whose data are held"

[[crossing]]
scheme = "synchroniser"
from   = ["u_output.underrun_gray"]
reason = "Gray-coded underrun counts, stepping by one pair at most per vout_clk cycle"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.out_h_total_q", "u_apb_regs.out_v_active_q", "u_apb_regs.out_v_total_q"]
reason = "output timing registers, static around the release of vout_rst_n, when the output unit takes them; later values are not used until the next release"

[[crossing]]
scheme = "synchroniser"
from   = ["u_output.v_active_q"]
reason = "the output unit's copy of OUT_V_ACTIVE, changing only at a vout reset, while the scanner's output path is cleared and no line is composed"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.held_write_q", "u_apb_regs.held_addr_q", "u_apb_regs.held_wdata_q"]
reason = "APB request held in pclk until the core acknowledges; the core takes it on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.core_rdata_q"]
reason = "read data held in the core until the APB side sees the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_vout_cfg_rst_sync.stage1_q", "u_vout_cfg_rst_sync.stage2_q"]
reason = "core_rst_n clears the output timing synchronizers u_out_timing_sync in the vout domain asynchronously, through their own reset synchronizer u_vout_cfg_rst_sync, so that they hold the registers' reset values while the core is in reset; a core reset that starts at the vout_clk edge on which the output unit takes its timing gives a timing in which each bit is the reset value or the register's (specification, sections 2.3 and 6.1)"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "presetn", "vin0_rst_n", "vin1_rst_n", "vin2_rst_n", "vout_rst_n"]
reason = "apart from the output timing synchronizers above, each reset pin asserts its own domain's reset synchronizer and reaches the other domains only through two-flop synchronizers used as synchronous clears"

# ------------------------------------------------------------------
# Outline at RTL freeze
# ------------------------------------------------------------------

# Core 3069.60 x 2044.98 um from the placed cells and macros at 62%,
# die 20 um larger on each side.
[[goal]]
figure = "die_area_um2"
max    = 6500800

# ------------------------------------------------------------------
# Layout decks
# ------------------------------------------------------------------

# The kit's extra rule decks are left out, as at a release of a block of
# over 10,000 cells. Two of them had not finished after 110 minutes on
# this die in run so-1.
[decks]
extra_rules = false
