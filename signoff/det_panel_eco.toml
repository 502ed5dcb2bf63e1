# ============================================================================
# det_panel_eco.toml : sign-off configuration of the panel after the ECO
# ============================================================================

include = "signoff/det_panel_eco.limits.toml"
design  = "designs/det_panel.json"

# The start netlist is the frozen panel's routed netlist, so that the
# equivalence check proves the ECO netlist equal to it.
[files]
synth = "build/det_panel_eco/frozen/final.v"
def   = "build/det_panel_eco/final.def"
gds   = "build/det_panel_eco/final.gds"

# ----------------------------------------------------------------------------
# Corners, with the kit update's extraction rules
# ----------------------------------------------------------------------------

[[corner]]
name = "SS"
role = "slow"
rcx  = "build/kit/asap7/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx  = "build/kit/asap7/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx  = "build/kit/asap7/rcx_patterns.rules"

# ----------------------------------------------------------------------------
# Frozen routed panel
# ----------------------------------------------------------------------------

# The top's abstract of the panel must stay valid: ports, pin shapes, pin
# order and outline are those of the frozen layout.
[frozen]
start  = "build/det_panel_eco/frozen/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the kit update ECO replaces banned cells and repairs timing inside the frozen panel, whose abstract the top was built with"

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
from   = ["u_ingress.rd_gray", "u_ingress.loss"]
reason = "Gray read pointer of the ingress buffer and the loss flag into clk_fe"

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
