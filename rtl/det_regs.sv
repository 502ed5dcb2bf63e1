// ============================================================================
// det_regs.sv : register port and configuration crossing
// ============================================================================

module det_regs (
  input  logic        clk_reg,
  input  logic        rst_reg,
  input  logic        clk_core,
  input  logic        rst,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        batch_start,
  input  logic [5:0]  batch_symbol,
  input  logic        loss_event,
  input  logic        discard_event,
  input  logic        skip_event,
  output logic        cfg_enable,
  output logic [23:0] cfg_n0,
  output logic [1:0]  cfg_mod,
  output logic [2:0]  cfg_iter
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [15:0] ADDR_ID      = 16'h0000;
  localparam logic [15:0] ADDR_N0      = 16'h0004;
  localparam logic [15:0] ADDR_MOD     = 16'h0008;
  localparam logic [15:0] ADDR_ITER    = 16'h000C;
  localparam logic [15:0] ADDR_COMMIT  = 16'h0010;
  localparam logic [15:0] ADDR_STATUS  = 16'h0014;
  localparam logic [15:0] ADDR_CONTROL = 16'h0018;

  localparam logic [31:0] ID_VALUE     = 32'h4D44_5431;
  localparam logic [23:0] N0_RESET     = 24'h00_0400;
  localparam logic [1:0]  MOD_RESET    = 2'd0;
  localparam logic [2:0]  ITER_RESET   = 3'd1;

  // ==========================================================================
  // Register clock domain
  // ==========================================================================

  logic [23:0] n0_stage;
  logic [1:0]  mod_stage;
  logic [2:0]  iter_stage;
  logic        enable;
  logic [3:0]  status_flags;
  logic [7:0]  status_symbol;

  logic        commit_req;
  logic [23:0] commit_n0;
  logic [1:0]  commit_mod;
  logic [2:0]  commit_iter;
  logic        commit_ack_sync;
  logic        commit_ack_seen;
  logic        commit_pending;

  logic        loss_req_sync;
  logic        discard_req_sync;
  logic        skip_req_sync;
  logic        loss_ack;
  logic        discard_ack;
  logic        skip_ack;

  logic [5:0]  applied_symbol;

  assign commit_pending = commit_req | commit_ack_sync;

  // Access decode
  logic        access;
  logic        write;
  logic        iter_legal;
  logic        commit_write;
  logic        illegal_write;
  logic        status_write;

  assign access        = reg_req & ~reg_ack;
  assign write         = access & reg_we;
  assign iter_legal    = (reg_wdata[2:0] != 3'd0) & (reg_wdata[2:0] <= 3'd4);
  assign commit_write  = write & (reg_addr == ADDR_COMMIT) & reg_wdata[0];
  assign status_write  = write & (reg_addr == ADDR_STATUS);

  assign illegal_write = (write & (reg_addr == ADDR_ITER) & ~iter_legal)
                       | (commit_write & commit_pending);

  // Read mux
  logic [31:0] read_value;

  always_comb begin
    case (reg_addr)
      ADDR_ID:      read_value = ID_VALUE;
      ADDR_N0:      read_value = {8'd0, n0_stage};
      ADDR_MOD:     read_value = {30'd0, mod_stage};
      ADDR_ITER:    read_value = {29'd0, iter_stage};
      ADDR_COMMIT:  read_value = {31'd0, commit_pending};
      ADDR_STATUS:  read_value = {16'd0, status_symbol, 4'd0, status_flags};
      ADDR_CONTROL: read_value = {31'd0, enable};
      default:      read_value = 32'd0;
    endcase
  end

  // Four-phase handshake
  always_ff @(posedge clk_reg) begin
    if (rst_reg) begin
      reg_ack   <= 1'b0;
      reg_rdata <= 32'd0;
    end else if (access) begin
      reg_ack   <= 1'b1;
      reg_rdata <= reg_we ? 32'd0 : read_value;
    end else if (!reg_req) begin
      reg_ack   <= 1'b0;
    end
  end

  // Staged configuration and control
  always_ff @(posedge clk_reg) begin
    if (rst_reg) begin
      n0_stage   <= N0_RESET;
      mod_stage  <= MOD_RESET;
      iter_stage <= ITER_RESET;
      enable     <= 1'b0;
    end else if (write) begin
      if (reg_addr == ADDR_N0)
        n0_stage <= reg_wdata[23:0];
      if (reg_addr == ADDR_MOD)
        mod_stage <= reg_wdata[1:0];
      if ((reg_addr == ADDR_ITER) && iter_legal)
        iter_stage <= reg_wdata[2:0];
      if (reg_addr == ADDR_CONTROL)
        enable <= reg_wdata[0];
    end
  end

  // Commit request
  // The commit copy stays frozen while the request is up, because clk_core
  // samples it directly once the synchronized request is seen. The register
  // reset leaves the copy alone, since clk_core still sees the request for
  // two of its edges after the reset has cleared it. The copy's enable does
  // not look at the reset either, whose assertion is not timed against
  // clk_reg and could otherwise split the copy between two COMMITs.
  logic commit_take;

  assign commit_take = commit_write && !commit_pending;

  always_ff @(posedge clk_reg) begin
    if (rst_reg) begin
      commit_req      <= 1'b0;
      commit_ack_seen <= 1'b0;
    end else begin
      commit_ack_seen <= commit_ack_sync;
      if (commit_take) begin
        commit_req <= 1'b1;
      end else if (commit_ack_sync) begin
        commit_req <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_reg) begin
    if (commit_take) begin
      commit_n0   <= n0_stage;
      commit_mod  <= mod_stage;
      commit_iter <= iter_stage;
    end
  end

  // Status flags
  logic [3:0] status_set;
  logic [3:0] status_clear;

  assign status_set   = {skip_req_sync, illegal_write, discard_req_sync, loss_req_sync};
  assign status_clear = status_write ? reg_wdata[3:0] : 4'd0;

  always_ff @(posedge clk_reg) begin
    if (rst_reg) begin
      status_flags  <= 4'd0;
      status_symbol <= 8'd0;
      loss_ack      <= 1'b0;
      discard_ack   <= 1'b0;
      skip_ack      <= 1'b0;
    end else begin
      status_flags <= (status_flags & ~status_clear) | status_set;
      loss_ack     <= loss_req_sync;
      discard_ack  <= discard_req_sync;
      skip_ack     <= skip_req_sync;
      // applied_symbol is stable from the acknowledge until the next commit
      if (commit_ack_sync && !commit_ack_seen)
        status_symbol <= {2'd0, applied_symbol};
    end
  end

  // ==========================================================================
  // Crossings
  // ==========================================================================

  logic commit_req_sync;
  logic commit_ack;
  logic enable_sync;
  logic loss_req;
  logic discard_req;
  logic skip_req;
  logic loss_ack_sync;
  logic discard_ack_sync;
  logic skip_ack_sync;

  sync_2ff u_sync_commit_req (
    .clk (clk_core),
    .d   (commit_req),
    .q   (commit_req_sync)
  );

  sync_2ff u_sync_enable (
    .clk (clk_core),
    .d   (enable),
    .q   (enable_sync)
  );

  sync_2ff u_sync_loss_ack (
    .clk (clk_core),
    .d   (loss_ack),
    .q   (loss_ack_sync)
  );

  sync_2ff u_sync_discard_ack (
    .clk (clk_core),
    .d   (discard_ack),
    .q   (discard_ack_sync)
  );

  sync_2ff u_sync_skip_ack (
    .clk (clk_core),
    .d   (skip_ack),
    .q   (skip_ack_sync)
  );

  sync_2ff u_sync_commit_ack (
    .clk (clk_reg),
    .d   (commit_ack),
    .q   (commit_ack_sync)
  );

  sync_2ff u_sync_loss_req (
    .clk (clk_reg),
    .d   (loss_req),
    .q   (loss_req_sync)
  );

  sync_2ff u_sync_discard_req (
    .clk (clk_reg),
    .d   (discard_req),
    .q   (discard_req_sync)
  );

  sync_2ff u_sync_skip_req (
    .clk (clk_reg),
    .d   (skip_req),
    .q   (skip_req_sync)
  );

  // ==========================================================================
  // Core clock domain
  // ==========================================================================

  // Commit apply at batch start
  // The core reset leaves applied_symbol alone, since clk_reg may still take
  // it on an acknowledge that was in flight when the reset came.
  logic commit_apply;

  assign commit_apply = batch_start && commit_req_sync && !commit_ack;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      commit_ack <= 1'b0;
      cfg_n0     <= N0_RESET;
      cfg_mod    <= MOD_RESET;
      cfg_iter   <= ITER_RESET;
    end else if (commit_apply) begin
      commit_ack <= 1'b1;
      cfg_n0     <= commit_n0;
      cfg_mod    <= commit_mod;
      cfg_iter   <= commit_iter;
    end else if (!commit_req_sync) begin
      commit_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (commit_apply) begin
      applied_symbol <= batch_symbol;
    end
  end

  assign cfg_enable = enable_sync;

  // Event requests
  // An event that comes while its request is in flight is kept and sent
  // once the handshake has returned to idle.
  logic loss_seen;
  logic discard_seen;
  logic skip_seen;
  logic loss_launch;
  logic discard_launch;
  logic skip_launch;

  assign loss_launch    = ~loss_req & ~loss_ack_sync & (loss_seen | loss_event);
  assign discard_launch = ~discard_req & ~discard_ack_sync & (discard_seen | discard_event);
  assign skip_launch    = ~skip_req & ~skip_ack_sync & (skip_seen | skip_event);

  always_ff @(posedge clk_core) begin
    if (rst) begin
      loss_req     <= 1'b0;
      loss_seen    <= 1'b0;
      discard_req  <= 1'b0;
      discard_seen <= 1'b0;
      skip_req     <= 1'b0;
      skip_seen    <= 1'b0;
    end else begin
      loss_seen    <= (loss_seen | loss_event) & ~loss_launch;
      discard_seen <= (discard_seen | discard_event) & ~discard_launch;
      skip_seen    <= (skip_seen | skip_event) & ~skip_launch;

      if (loss_launch)
        loss_req <= 1'b1;
      else if (loss_ack_sync)
        loss_req <= 1'b0;

      if (discard_launch)
        discard_req <= 1'b1;
      else if (discard_ack_sync)
        discard_req <= 1'b0;

      if (skip_launch)
        skip_req <= 1'b1;
      else if (skip_ack_sync)
        skip_req <= 1'b0;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Host side of the four-phase handshake
  property p_req_held;
    @(posedge clk_reg) disable iff (rst_reg)
      $fell(reg_req) |-> reg_ack;
  endproperty

  property p_req_stable;
    @(posedge clk_reg) disable iff (rst_reg)
      reg_req && $past(reg_req) |-> $stable({reg_we, reg_addr, reg_wdata});
  endproperty

  property p_ack_holds;
    @(posedge clk_reg) disable iff (rst_reg)
      reg_ack && reg_req |=> reg_ack;
  endproperty

  a_req_held:   assert property (p_req_held);
  a_req_stable: assert property (p_req_stable);
  a_ack_holds:  assert property (p_ack_holds);

  // Commit copy frozen while requested
  a_commit_stable: assert property (@(posedge clk_reg) disable iff (rst_reg)
    commit_req && $past(commit_req) |-> $stable({commit_n0, commit_mod, commit_iter}));

  // Crossing requests held until acknowledged
  a_commit_req_held: assert property (@(posedge clk_reg) disable iff (rst_reg)
    commit_req && !commit_ack_sync |=> commit_req);

  a_loss_req_held: assert property (@(posedge clk_core) disable iff (rst)
    loss_req && !loss_ack_sync |=> loss_req);

  a_discard_req_held: assert property (@(posedge clk_core) disable iff (rst)
    discard_req && !discard_ack_sync |=> discard_req);

  a_skip_req_held: assert property (@(posedge clk_core) disable iff (rst)
    skip_req && !skip_ack_sync |=> skip_req);

  // Core acknowledge only while requested. The request can fall on the edge
  // that raises the acknowledge when a register reset clears it.
  a_commit_ack: assert property (@(posedge clk_core) disable iff (rst)
    $rose(commit_ack) |-> $past(commit_req_sync));

  a_cfg_iter: assert property (@(posedge clk_core) disable iff (rst)
    (cfg_iter != 3'd0) && (cfg_iter <= 3'd4));

endmodule
