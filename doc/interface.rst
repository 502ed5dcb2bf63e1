..
   ===========================================================================
   interface.rst : ports, registers and link rules of Maradi-DET
   ===========================================================================

=================================
Maradi-DET Interface
=================================

1 Top-Level Ports
=================

The ports of ``maradi_det`` are listed below by interface.

===================  =====  ======  ========  ==========================================
Port                 Dir    Width   Clock     Function
===================  =====  ======  ========  ==========================================
clk_core             in     1       none      core clock, 1.1 GHz
clk_fe               in     1       none      front-end clock, 491.52 MHz
clk_reg              in     1       none      register clock, 100 MHz
rst_core_n           in     1       async     core reset, low active
rst_fe_n             in     1       async     front-end side reset, low active
rst_reg_n            in     1       async     register port reset, low active
scan_en              in     1       none      scan shift enable
scan_in              in     35      none      scan chain inputs
scan_out             out    35      none      scan chain outputs
ing_data             in     512     clk_fe    panel p owns bits [64p+63:64p]
ing_valid            in     8       clk_fe    word valid, bit p for panel p
ing_first            in     8       clk_fe    first word of a batch
ing_ready            out    8       clk_fe    panel p accepts a word
dec_prior_data       in     64      clk_core  eight prior LLRs
dec_prior_valid      in     1       clk_core  prior word valid
dec_prior_first      in     1       clk_core  first word of an RB-symbol
dec_prior_tag        in     12      clk_core  {symbol[5:0], pass[1:0], RB[3:0]}
dec_prior_ready      out    1       clk_core  prior word accepted
dec_llr_data         out    64      clk_core  eight LLRs
dec_llr_valid        out    1       clk_core  LLR word valid
dec_llr_first        out    1       clk_core  first word of an RB-symbol
dec_llr_tag          out    12      clk_core  {symbol[5:0], pass[1:0], RB[3:0]}
dec_llr_ready        in     1       clk_core  LLR word accepted
reg_req              in     1       clk_reg   request, held until reg_ack
reg_we               in     1       clk_reg   write when high
reg_addr             in     16      clk_reg   byte address
reg_wdata            in     32      clk_reg   write data
reg_ack              out    1       clk_reg   acknowledge
reg_rdata            out    32      clk_reg   read data, valid with reg_ack
===================  =====  ======  ========  ==========================================

A transfer on a valid/ready link takes place in a cycle in which both are
high. ``dec_*_first`` and ``dec_*_tag`` are sideband bits of the data word
and follow its rules. The tag is valid with ``first``.

2 Panel Ports
=============

The ports of ``det_panel`` are listed below. West faces the top logic.

===================  =====  ======  ====================================
Port                 Dir    Width   Function
===================  =====  ======  ====================================
clk_core             in     1       core clock
clk_fe               in     1       front-end clock
rst_core_n           in     1       raw core reset
rst_fe_n             in     1       raw front-end reset
ing_data             in     64      ingress word
ing_valid            in     1       ingress word valid
ing_first            in     1       first word of a batch
ing_ready            out    1       ingress word accepted
bc_in_valid          in     1       command valid
bc_in_rst            in     1       core reset release, high in reset
bc_in_cmd            in     4       command code
bc_in_data           in     32      command data
bc_out_valid         out    1       bc_in_valid, registered
bc_out_rst           out    1       bc_in_rst, registered
bc_out_cmd           out    4       bc_in_cmd, registered
bc_out_data          out    32      bc_in_data, registered
chn_in_valid         in     1       chain word valid from outside
chn_in_avail         in     1       outer panels hold the next RB-symbol
chn_in_lost          in     1       an outer panel lost ingress data
chn_in_data          in     48      chain word from outside
chn_out_valid        out    1       chain word valid toward the top
chn_out_avail        out    1       chn_in_avail AND own avail
chn_out_lost         out    1       chn_in_lost OR own loss flag
chn_out_data         out    48      sum toward the top
scan_en              in     1       scan shift enable
scan_in              in     4       chains 0 to 2 on clk_core, 3 on clk_fe
scan_out             out    4       chain outputs
===================  =====  ======  ====================================

3 Registers
===========

The register port uses a four-phase handshake on clk_reg. The host raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, the
block answers with ``reg_ack`` (and ``reg_rdata`` for a read), the host drops
``reg_req`` and the block then drops ``reg_ack``. Addresses are byte
addresses of 32-bit registers. An unmapped address reads as zero, ignores a
write and is acknowledged.

=======  ==========  ====  ===========  ==============================================
Offset   Name        Acc   Reset        Function
=======  ==========  ====  ===========  ==============================================
0x0000   ID          RO    0x4D445431   block identifier
0x0004   N0          RW    0x00000400   [23:0] noise variance in chain units
0x0008   MOD         RW    0x00000000   [1:0] modulation: QPSK, 16, 64, 256-QAM
0x000C   ITER        RW    0x00000001   [2:0] passes per batch, 1 to 4
0x0010   COMMIT      RW    0x00000000   [0] write 1 to apply N0, MOD and ITER at the
                                        next batch start; reads 1 while pending
0x0014   STATUS      RW1C  0x00000000   [0] ingress loss, [1] prior discarded,
                                        [2] illegal write, [15:8] symbol of the last
                                        applied commit
0x0018   CONTROL     RW    0x00000000   [0] enable batches
=======  ==========  ====  ===========  ==============================================

N0, MOD and ITER are staged on clk_reg and take effect together at the first
batch start after a COMMIT. A write of 0 or of 5 to 7 to ITER is ignored and
sets STATUS bit 2. A COMMIT written while one is pending is ignored and sets
STATUS bit 2.
