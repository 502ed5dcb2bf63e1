# ============================================================================
# maradi_det_eco.toml : sign-off configuration of the top after the ECO
# ============================================================================

include = ["signoff/maradi_det_eco.limits.toml", "signoff/maradi_det_bumps.toml"]
design  = "design.json"

# The top holds over 130,000 cells besides the panels, so every tool gets
# three times its usual time.
patience = 3

# The start netlist is the frozen top's routed netlist, so that the
# equivalence check proves the ECO netlist equal to it.
[files]
synth = "build/maradi_det_eco/frozen/final.v"
def   = "build/maradi_det_eco/final.def"
gds   = "build/maradi_det_eco/final.gds"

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
# Frozen routed top
# ----------------------------------------------------------------------------

[frozen]
start  = "build/maradi_det_eco/frozen/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the kit update ECO replaces banned cells and repairs timing inside the frozen top, whose pins and outline the chip was planned with"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/maradi_det_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/maradi_det_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beyond the locked ones
# ----------------------------------------------------------------------------

# Scan ports in functional mode, where scan_en is held at 0
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.1]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.1]

# Functional ports in shift mode keep their functional budgets
[[timing.port]]
name      = "ing_*"
modes     = ["shift"]
input_ns  = [0.0, 0.92]
output_ns = [0.0, 0.92]

[[timing.port]]
name      = "dec_*"
modes     = ["shift"]
input_ns  = [0.0, 0.41]
output_ns = [0.0, 0.365]

[[timing.port]]
name      = "reg_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "det_panel"
lef  = "build/det_panel_eco/det_panel.lef"
gds  = "build/det_panel_eco/final.gds"
lib  = { slow = "build/det_panel_eco/det_panel_slow.lib", typical = "build/det_panel_eco/det_panel_typical.lib", fast = "build/det_panel_eco/det_panel_fast.lib" }

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_fe_n"]
to     = ["u_panel_*.rst_core_n", "u_panel_*.rst_fe_n"]
reason = "raw resets into the panels, each caught by the panel's own rst_sync, which the panel's sign-off checks"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_reg_n"]
reason = "raw resets, asserted asynchronously and released through rst_sync in the top logic"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.commit_req", "u_regs.enable", "u_regs.loss_ack", "u_regs.discard_ack"]
reason = "register port handshake into clk_core: commit request, batch enable and status acknowledges, each a level held until answered"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.commit_ack", "u_regs.loss_req", "u_regs.discard_req"]
reason = "register port handshake into clk_reg: commit acknowledge and status requests, each a level held until answered"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.commit_n0", "u_regs.commit_mod", "u_regs.commit_iter"]
reason = "staged N0, MOD and ITER, held from the commit request to its acknowledge and taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.applied_symbol"]
reason = "symbol of the applied commit, stable from the acknowledge to the next commit and taken on the synchronized acknowledge"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_panel_*.scan_in"]
reason = "chain inputs of the panels, wired straight from the die pins; in the functional mode scan_en holds every scan flip-flop on its data input, and the shift mode times them against each chain's clock"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register port is 32 bits wide and no register holds more than 24 bits, so the top byte of a write is ignored (interface specification, register port)"

# ----------------------------------------------------------------------------
# Registers that synthesis restructured
# ----------------------------------------------------------------------------

# The register check cannot pair these registers' next states with the RTL's.
# The placed top is proved equal to the RTL by make maradi_det-equiv, from a
# reset on all three reset inputs with registers left unpaired and the panels
# compared at their pins.
[[retimed]]
registers = ["u_ldl.q_d*", "u_ldl.q_e*", "u_extr.rr_q*", "u_extr.rr_value*", "u_recip.back_special*"]
reason    = "synthesis recodes the LDL quotient registers, the extraction's running quotient and value and the reciprocal's special-case flag; the placed top is proved equal to the RTL from reset (make maradi_det-equiv)"

# The second group is what the register check of run 14 still left without a
# partner: the imaginary parts of the diagonal entries of the LDL work array
# (read only through a zero mux, so synthesis removes them), the reciprocal's
# pipelined exponent and special-case flag, one bit of the sequencer's LLR
# credit and one bit of the response pointer.
[[retimed]]
registers = ["u_ldl.work_im*", "u_recip.st_p*", "u_recip.st_special*", "u_seq.llr_credit_q*", "resp_p*"]
reason    = "synthesis removes the never-read diagonal imaginary parts of the LDL work array and recodes the reciprocal's exponent pipeline and two counter bits; the placed top is proved equal to the RTL from reset (make maradi_det-equiv)"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_en", "scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and chains are stitched after global placement; the RTL ties scan outputs low"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "det_extr"
text   = ["if (value > 51'sd16777215) begin"]
reason = "usat24 takes only GL = (lambda C) >> 14 of unsigned operands, and with lambda below 2^24 and C at most 11585 that stays below 2^24"

[[coverage.exclude]]
module = "det_seq"
text   = ["default: state <= S_IDLE;"]
reason = "the state register is loaded only with the six codes of state_t"
