# ============================================================================
# det_panel.toml : sign-off configuration of the panel partition
# ============================================================================

include = "signoff/det_panel.limits.toml"
design  = "designs/det_panel.json"

# The gate-level runs of the bench take the whole design, and the batch-start
# sweeps ran out of time beside the tops' runs, so every tool gets twice its
# usual time.
patience = 2

[files]
synth = "build/det_panel/synth.v"
def   = "build/det_panel/final.def"
gds   = "build/det_panel/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/det_panel_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/det_panel_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets, derived from the top's in the panel constraints
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "ing_*"
input_ns  = [0.0, 0.98]
output_ns = [0.0, 0.98]

[[timing.port]]
name      = "bc_*"
input_ns  = [-0.05, 0.27]
output_ns = [0.0, 0.709]

[[timing.port]]
name      = "chn_*"
input_ns  = [-0.05, 0.27]
output_ns = [0.0, 0.709]

[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.55]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.55]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 4.45]
output_ns = [0.0, 4.45]

[[timing.port]]
name      = "*"
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_fe_n"]
reason = "raw resets, asserted asynchronously and released through rst_sync on each side of the panel"

[[crossing]]
scheme = "reset"
from   = ["u_ingress.fe_busy_q", "rst", "u_core_rst_sync.rst"]
reason = "each side of the ingress buffer catches the other side's reset state in an asynchronously asserting rst_sync, so it masks its fill at once; the core side's catch also takes the core reset synchronizer's output, which asserts while clk_core is stopped"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ingress.wr_gray"]
reason = "Gray write pointer of the ingress buffer into clk_core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ingress.rd_gray"]
reason = "Gray read pointer of the ingress buffer into clk_fe"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ingress.expect_gray", "u_ingress.flush"]
reason = "expected batch number into clk_fe as a Gray count that steps by one and is held while a flush is raised, and the flush request of a skipped or missed batch, a level held until its acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ingress.u_flush_seen.q"]
reason = "flush acknowledge into clk_core: the last stage of the flush request's synchronizer on clk_fe, sent back as a level that falls only after the request"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ingress.ahead_fe", "u_ingress.ack_gray"]
reason = "ahead bit of a held first word into clk_core, and the Gray expected number that it was taken against, sent one clk_fe cycle after the bit, so the core side never pairs the bit with an older number"

# The ingress words cross inside the register files, which are written on
# clk_fe and read on clk_core. Sign-off does not see into the macro, so the
# read below the synchronized write pointer is left to the testbench.

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_en", "scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and chains are stitched after global placement; the RTL ties scan outputs low"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["chn_in_kind"]
reason = "every panel interleaves its chain words alike, so the incoming kind equals the panel's own by construction; only an assertion reads it"
