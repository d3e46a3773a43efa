// Register port in clk_reg. It runs the four-phase handshake, holds
// PLL_CONFIG and PLL_STATUS itself, and sends core accesses across by a
// toggle with held data. The request toggles are reset only when the far
// domain is seen in reset, so rst_reg_n alone never makes the far side
// see a request; the far side answers an access it cannot do with an error.
module srf_reg_port (
  input  logic        clk,
  input  logic        rst_reg_n,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_err,

  input  logic        lock,

  input  logic        core_rst_n,
  output logic        core_req,
  output logic        core_we,
  output logic [7:0]  core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata,
  input  logic        core_err,

  input  logic        ref_rst_n,
  input  logic        pll_hold,
  output logic        cfg_toggle,
  output logic [15:0] cfg_held,
  output logic        cfg_held_write,
  input  logic        cfg_ack,
  input  logic        cfg_need
);

  localparam logic [7:0] ADDR_PLL_CONFIG = 8'h50;
  localparam logic [7:0] ADDR_PLL_STATUS = 8'h51;
  localparam logic [15:0] PLL_CONFIG_RESET = 16'h0009;

  typedef enum logic [2:0] {
    WAIT_LOW  = 3'd0,
    IDLE      = 3'd1,
    CORE_WAIT = 3'd2,
    CROSS     = 3'd3,
    DONE      = 3'd4
  } state_t;

  state_t state_q;

  logic reg_rst_n;
  logic core_up;
  logic core_ack_sync;
  logic ref_up;
  logic cfg_ack_sync;
  logic need_sync;
  logic lock_sync;
  logic hold_sync;

  logic        ack_q;
  logic        err_q;
  logic [31:0] rdata_q;
  logic [15:0] pll_config_q;
  logic        cfg_pending_q;
  logic        core_req_q;
  logic        core_we_q;
  logic [7:0]  core_addr_q;
  logic [31:0] core_wdata_q;
  logic        cfg_toggle_q;
  logic [15:0] cfg_held_q;
  logic        cfg_held_write_q;
  logic [1:0]  core_down_q;

  logic core_address;
  logic core_idle;
  logic cfg_idle;
  logic cfg_send;
  logic pll_busy;

  // Synchronizers
  srf_reset_sync u_reg_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_reg_n),
    .rst_n_out (reg_rst_n)
  );

  // The view of the core reset is kept out of rst_reg_n, so that an access or a PLL_STATUS read
  // in the first cycle after rst_reg_n sees the core as it is.
  srf_sync u_core_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_up)
  );

  srf_sync u_core_ack_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_ack),
    .q     (core_ack_sync)
  );

  srf_sync u_ref_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (ref_rst_n),
    .q     (ref_up)
  );

  srf_sync u_cfg_ack_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (cfg_ack),
    .q     (cfg_ack_sync)
  );

  srf_sync u_need_sync (
    .clk   (clk),
    .rst_n (reg_rst_n),
    .d     (cfg_need),
    .q     (need_sync)
  );

  srf_sync u_lock_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (lock),
    .q     (lock_sync)
  );

  srf_sync u_hold_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (pll_hold),
    .q     (hold_sync)
  );

  // Decode
  assign core_address = (reg_addr[7:6] == 2'b00) || (reg_addr == 8'h40) || (reg_addr == 8'h41) || (reg_addr == 8'h42);
  assign core_idle    = (core_ack_sync == core_req_q);
  assign cfg_idle     = (cfg_ack_sync == cfg_toggle_q);
  assign cfg_send     = reg_rst_n && ref_up && cfg_idle && (cfg_pending_q || need_sync);
  assign pll_busy     = hold_sync || cfg_pending_q || !cfg_idle;

  // A request seen low at any edge of the reset, or at the edge before it, counts as seen low: in
  // IDLE the last request sampled was low. The master may raise the next request just after
  // rst_reg_n asserts or in the first cycle after it, before our synchronizer releases, and that
  // request must not be taken for one held through the reset.
  // Handshake
  always_ff @(posedge clk) begin
    if (!reg_rst_n) begin
      state_q       <= (!reg_req || state_q == IDLE) ? IDLE : WAIT_LOW;
      ack_q         <= 1'b0;
      err_q         <= 1'b0;
      rdata_q       <= '0;
      pll_config_q  <= PLL_CONFIG_RESET;
      cfg_pending_q <= 1'b0;
      core_down_q   <= '0;
    end else begin
      if (cfg_send) begin
        cfg_pending_q <= 1'b0;
      end

      case (state_q)
        WAIT_LOW: begin
          if (!reg_req) begin
            state_q <= IDLE;
          end
        end

        IDLE: begin
          if (reg_req) begin
            if (reg_addr == ADDR_PLL_CONFIG) begin
              state_q <= DONE;
              ack_q   <= 1'b1;
              err_q   <= 1'b0;
              if (reg_we) begin
                pll_config_q  <= reg_wdata[15:0];
                cfg_pending_q <= 1'b1;
                rdata_q       <= '0;
              end else begin
                rdata_q <= {16'd0, pll_config_q};
              end
            end else if (reg_addr == ADDR_PLL_STATUS) begin
              state_q <= DONE;
              ack_q   <= 1'b1;
              err_q   <= 1'b0;
              rdata_q <= reg_we ? 32'd0 : {29'd0, ~core_up, pll_busy, lock_sync};
            end else if (core_address) begin
              state_q     <= CORE_WAIT;
              core_down_q <= '0;
            end else begin
              state_q <= DONE;
              ack_q   <= 1'b1;
              err_q   <= 1'b1;
              rdata_q <= '0;
            end
          end
        end

        // The view lags the target's leaf by two or three edges, so we look at it on the three
        // edges after the one that took reg_req and refuse at the third look that shows the core
        // in reset. Two looks leave no edge to spare for an access raised as seq_ready rises, and
        // a fourth takes one raised two cycles before. The count restarts with every access. An
        // access dropped by rst_reg_n may still be finishing in the core, and we wait for it here.
        CORE_WAIT: begin
          if (!core_up) begin
            if (core_down_q == 2'd2) begin
              state_q <= DONE;
              ack_q   <= 1'b1;
              err_q   <= 1'b1;
              rdata_q <= '0;
            end else begin
              core_down_q <= core_down_q + 2'd1;
            end
          end else if (core_idle) begin
            state_q <= CROSS;
          end
        end

        CROSS: begin
          if (!core_up) begin
            state_q <= DONE;
            ack_q   <= 1'b1;
            err_q   <= 1'b1;
            rdata_q <= '0;
          end else if (core_idle) begin
            state_q <= DONE;
            ack_q   <= 1'b1;
            err_q   <= core_err;
            rdata_q <= core_err ? 32'd0 : core_rdata;
          end
        end

        DONE: begin
          if (!reg_req) begin
            state_q <= IDLE;
            ack_q   <= 1'b0;
          end
        end

        default: begin
          state_q <= WAIT_LOW;
          ack_q   <= 1'b0;
        end
      endcase
    end
  end

  // Core request toggle, reset from the core side only
  always_ff @(posedge clk) begin
    if (!core_up) begin
      core_req_q <= 1'b0;
    end else if (reg_rst_n && state_q == CORE_WAIT && core_idle) begin
      core_req_q <= ~core_req_q;
    end
  end

  // Held access, stable while the core half is busy
  always_ff @(posedge clk) begin
    if (reg_rst_n && state_q == CORE_WAIT && core_up && core_idle) begin
      core_we_q    <= reg_we;
      core_addr_q  <= reg_addr;
      core_wdata_q <= reg_wdata;
    end
  end

  // PLL configuration toggle, reset from the reference side only
  always_ff @(posedge clk) begin
    if (!ref_up) begin
      cfg_toggle_q <= 1'b0;
    end else if (cfg_send) begin
      cfg_toggle_q <= ~cfg_toggle_q;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_send) begin
      cfg_held_q       <= pll_config_q;
      cfg_held_write_q <= cfg_pending_q;
    end
  end

  assign reg_ack        = ack_q;
  assign reg_err        = err_q;
  assign reg_rdata      = rdata_q;
  assign core_req       = core_req_q;
  assign core_we        = core_we_q;
  assign core_addr      = core_addr_q;
  assign core_wdata     = core_wdata_q;
  assign cfg_toggle     = cfg_toggle_q;
  assign cfg_held       = cfg_held_q;
  assign cfg_held_write = cfg_held_write_q;

endmodule
