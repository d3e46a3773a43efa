// PLL control in clk_ref. A new configuration from the register port, or
// the release of rst_ref_n, starts a sequence: hold the core in reset until
// the core side confirms the clock gate is shut, load the value onto the
// PLL configuration bus, wait 32 cycles and then for lock or a newer value, and release
// or load again.
// The configuration bus has no reset, so rst_ref_n alone never changes it.
module srf_pll_control (
  input  logic        clk,
  input  logic        rst_ref_n,
  input  logic        lock,
  input  logic        test_mode,
  input  logic        reset_confirm,
  input  logic        cfg_toggle,
  input  logic [15:0] cfg_held,
  input  logic        cfg_held_write,
  output logic        cfg_ack,
  output logic        cfg_need,
  output logic [15:0] pll_cfg,
  output logic        pll_hold,
  output logic        ref_rst_n
);

  typedef enum logic [1:0] {
    IDLE = 2'd0,
    HOLD = 2'd1,
    WAIT = 2'd2
  } state_t;

  state_t state_q;

  logic        lock_sync;
  logic        test_sync;
  logic        confirm_sync;
  logic        toggle_sync;
  logic        ack_q;
  logic        need_q;
  logic        reload_q;
  logic        hold_q;
  logic [4:0]  wait_count_q;
  logic [15:0] cfg_next_q;
  logic [15:0] cfg_bus_q;
  logic        arrival;

  // Synchronizers
  srf_reset_sync u_ref_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_ref_n),
    .rst_n_out (ref_rst_n)
  );

  srf_sync u_lock_sync (
    .clk   (clk),
    .rst_n (ref_rst_n),
    .d     (lock),
    .q     (lock_sync)
  );

  srf_sync #(
    .RESET_VALUE (1'b1)
  ) u_test_sync (
    .clk   (clk),
    .rst_n (ref_rst_n),
    .d     (test_mode),
    .q     (test_sync)
  );

  srf_sync u_confirm_sync (
    .clk   (clk),
    .rst_n (ref_rst_n),
    .d     (reset_confirm),
    .q     (confirm_sync)
  );

  srf_sync u_toggle_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (cfg_toggle),
    .q     (toggle_sync)
  );

  assign arrival = toggle_sync ^ ack_q;

  // Configuration bus, loaded only by the sequence
  always_ff @(posedge clk) begin
    if (ref_rst_n && state_q == HOLD && reload_q && confirm_sync && !need_q && !test_sync) begin
      cfg_bus_q <= cfg_next_q;
    end
  end

  // Value from the register port, held stable until ack_q follows the toggle
  always_ff @(posedge clk) begin
    if (ref_rst_n && arrival) begin
      cfg_next_q <= cfg_held;
    end
  end

  // Sequence
  always_ff @(posedge clk) begin
    if (!ref_rst_n) begin
      state_q      <= HOLD;
      hold_q       <= 1'b1;
      need_q       <= 1'b1;
      reload_q     <= 1'b1;
      wait_count_q <= '0;
      // Absorb a value sent while we were in reset; need_q fetches it again.
      ack_q        <= toggle_sync;
    end else begin
      case (state_q)
        IDLE: begin
          hold_q <= 1'b0;
          // A confirmation still high belongs to the previous sequence.
          if (reload_q && !confirm_sync) begin
            state_q <= HOLD;
            hold_q  <= 1'b1;
          end
        end

        HOLD: begin
          if (!reload_q) begin
            state_q <= IDLE;
            hold_q  <= 1'b0;
          end else if (confirm_sync && !need_q && !test_sync) begin
            state_q      <= WAIT;
            reload_q     <= 1'b0;
            wait_count_q <= '0;
          end
        end

        // A newer value ends the wait for lock as well: the PLL reacquires only on a change of
        // its configuration, so a value with which it does not lock, or one equal to the value
        // already loaded, would otherwise hold every later write off.
        WAIT: begin
          if (wait_count_q != 5'd31) begin
            wait_count_q <= wait_count_q + 5'd1;
          end else if (lock_sync || reload_q) begin
            state_q <= HOLD;
          end
        end

        default: begin
          state_q <= HOLD;
          hold_q  <= 1'b1;
        end
      endcase

      // A write, or the first value after reset, asks for one more load. Its acknowledge waits
      // until hold_q is up for that load, so PLL_STATUS[1] never reads 0 between the two.
      if (arrival) begin
        need_q <= 1'b0;
        if (need_q || cfg_held_write) begin
          reload_q <= 1'b1;
        end
        if ((hold_q && reload_q) || !(need_q || cfg_held_write)) begin
          ack_q <= toggle_sync;
        end
      end
    end
  end

  assign cfg_ack  = ack_q;
  assign cfg_need = need_q;
  assign pll_cfg  = cfg_bus_q;
  assign pll_hold = hold_q;

endmodule
