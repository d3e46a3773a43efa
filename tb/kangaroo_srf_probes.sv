// Probes of the design's internal groups, compiled beside the top-level testbench where the RTL's
// hierarchy is visible. Sign-off's bench runs without them, since it may not reach inside the
// design, and the bench then judges only what the pins show.

// A group's synchronous reset. LEAD is the number of register stages between the probed signal
// and the group's flops: 0 where the signal is the group's own reset, 1 at a partition's rst_n pin,
// which the partition registers before use.
module srf_release_probe #(
  parameter int LEAD = 0
) (
  input logic clk,
  input logic rst_n
);

  string name;
  bit released = 0;

  initial begin
    name = $sformatf("%m");
    srf_probe_pkg::release_names.push_back(name);
    srf_probe_pkg::release_lead[name] = LEAD;
    srf_probe_pkg::release_time[name] = -1.0;
  end

  always @(posedge clk) begin
    if (rst_n === 1'b1 && !released) begin
      srf_probe_pkg::release_time[name] = $realtime;
      srf_probe_pkg::release_count++;
    end
    released <= (rst_n === 1'b1);
  end

endmodule

// A bank's load lane. A record is written into the lane in a cycle in which it is pushed while
// the lane is open, and free counts the places left of the lane's depth.
module srf_load_lane_probe #(
  parameter int DEPTH = srf_ref_pkg::LOAD_LANE_RECORDS
) (
  input logic       clk,
  input logic       rst_n,
  input logic [2:0] bank,
  input logic       push,
  input logic       open,
  input logic [4:0] free
);

  string name;
  int held;

  initial begin
    name = $sformatf("%m");
    srf_probe_pkg::lane_names.push_back(name);
    srf_probe_pkg::lane_peak[name] = 0;
    srf_probe_pkg::lane_bank[name] = -1;
  end

  always @(posedge clk) begin
    if (rst_n === 1'b1 && !$isunknown(free)) begin
      srf_probe_pkg::lane_samples++;
      held = DEPTH - int'(free);
      srf_probe_pkg::lane_bank[name] = int'(bank);
      if (held > srf_probe_pkg::lane_peak[name])
        srf_probe_pkg::lane_peak[name] = held;
      if (push === 1'b1 && open === 1'b1 && held >= DEPTH)
        srf_probe_pkg::lane_overruns.push_back($sformatf("bank %0d load lane (%s) written at %0.1f ns while it holds %0d records",
                                                         bank, name, $realtime, held));
    end
  end

endmodule

// A write buffer while it is open. LEAST is the fewest free places that the buffer must keep
// while open, and open cycles at free 0 are counted either way. The reset stages start at random, so nothing is judged until rst_n has
// been low at an edge.
module srf_write_buffer_probe #(
  parameter string KIND = "write buffer",
  parameter int LEAST = 1
) (
  input logic       clk,
  input logic       rst_n,
  input logic [2:0] bank,
  input logic       open,
  input logic [4:0] free
);

  string name;
  bit reset_seen = 0;

  initial begin
    name = $sformatf("%m");
    srf_probe_pkg::buffer_probes++;
  end

  always @(posedge clk) begin
    if (rst_n === 1'b0)
      reset_seen <= 1;
    if (reset_seen && rst_n === 1'b1 && open === 1'b1 && !$isunknown(free)) begin
      if (LEAST > 0) begin
        srf_probe_pkg::buffer_samples++;
        if (int'(free) < srf_probe_pkg::buffer_least)
          srf_probe_pkg::buffer_least = int'(free);
      end
      if (free == 5'd0)
        srf_probe_pkg::buffer_full++;
      if (int'(free) < LEAST)
        srf_probe_pkg::buffer_failures.push_back($sformatf("bank %0d %s (%s) open with %0d free places at %0.1f ns, fewer than %0d",
                                                           bank, KIND, name, free, $realtime, LEAST));
    end
  end

endmodule

// The core half of the register crossing starts an access
module srf_access_probe (
  input logic clk,
  input logic access_valid
);

  always @(posedge clk)
    if (access_valid === 1'b1) begin
      srf_probe_pkg::access_count++;
      srf_probe_pkg::access_times.push_back($realtime);
      if (srf_probe_pkg::access_times.size() > 64)
        void'(srf_probe_pkg::access_times.pop_front());
    end

endmodule

// A partition's load flags and command pins, sampled in the middle of each core cycle. Every
// partition takes the command in the same cycle, so the one with bank 0 gives it.
module srf_part_load_probe (
  input logic       clk,
  input logic [2:0] lane0_index,
  input logic [2:0] lane1_index,
  input logic       flag0,
  input logic       flag1,
  input logic       cmd_valid,
  input logic       cmd_start,
  input logic [2:0] cmd_engine
);

  initial
    srf_probe_pkg::part_probes++;

  always @(negedge clk) begin
    if (!$isunknown(lane0_index) && !$isunknown(lane1_index)) begin
      srf_probe_pkg::part_samples++;
      srf_probe_pkg::load_flags[lane0_index] = (flag0 === 1'b1);
      srf_probe_pkg::load_flags[lane1_index] = (flag1 === 1'b1);
      if (lane0_index == 3'd0) begin
        srf_probe_pkg::load_command = (cmd_valid === 1'b1) && (cmd_engine === 3'd4);
        srf_probe_pkg::load_command_start = (cmd_start === 1'b1);
      end
    end
  end

endmodule

// A reset stage's clear, which must reach its output with no clock edge. Checked just after each
// assertion, and again at every clock edge while it holds.
module srf_clear_probe (
  input logic clk,
  input logic clear_n,
  input logic q
);

  string name;

  initial
    name = $sformatf("%m");

  always @(negedge clear_n) begin
    #0.001;
    srf_probe_pkg::clear_checks++;
    if (clear_n === 1'b0 && q !== 1'b0)
      srf_probe_pkg::clear_failures.push_back($sformatf("%s: output %b 1 ps after its clear asserted at %0.3f ns",
                                                        name, q, $realtime - 0.001));
  end

  always @(posedge clk)
    if (clear_n === 1'b0 && q === 1'b1)
      srf_probe_pkg::clear_failures.push_back($sformatf("%s: output high at %0.3f ns with its clear asserted",
                                                        name, $realtime));

endmodule

// Where the probes stand, one line per group. The signal names are those of the RTL, so a
// renamed reset or lane counter is retargeted here alone.
bind srf_part srf_release_probe #(.LEAD(1)) u_release_probe (.clk(clk), .rst_n(rst_n));
bind srf_part srf_clear_probe u_clear_probe (.clk(clk), .clear_n(rst_n), .q(reset_n_q));
bind srf_reset_stage srf_clear_probe u_clear_probe (.clk(clk), .clear_n(clear_n), .q(q));
bind cs_switch srf_release_probe #(.LEAD(0)) u_release_probe (.clk(clk), .rst_n(rst_n));
bind srf_mem_port srf_release_probe #(.LEAD(0)) u_release_probe (.clk(clk), .rst_n(rst_n));
bind srf_stream_control srf_release_probe #(.LEAD(0)) u_release_probe (.clk(clk), .rst_n(rst_n));
bind srf_reg_target srf_release_probe #(.LEAD(0)) u_release_probe (.clk(clk), .rst_n(rst_n));
bind srf_reg_target srf_access_probe u_access_probe (.clk(clk), .access_valid(access_valid));
bind srf_bank srf_load_lane_probe u_load_lane_probe (.clk(clk), .rst_n(rst_n), .bank(bank_index), .push(ld_valid),
                                                     .open(u_mem.load_open), .free(u_mem.load_free));
bind srf_part srf_part_load_probe u_load_probe (.clk(clk), .lane0_index(lane0_index), .lane1_index(lane1_index),
                                                .flag0(mem0_ld_ready), .flag1(mem1_ld_ready), .cmd_valid(cmd_valid),
                                                .cmd_start(cmd_start), .cmd_engine(cmd_engine));

// Both write buffers of every bank. A conditional write cannot be held off, so the stream write
// buffer relies on its urgency alone and must keep a free place. The load lane's flag lets it fill,
// and its overrun is the lane probe's check.
bind srf_bank srf_write_buffer_probe #(.KIND("stream write buffer"), .LEAST(1))
  u_write_buffer_probe (.clk(clk), .rst_n(rst_n), .bank(bank_index), .open(write_open), .free(write_free));
bind srf_bank srf_write_buffer_probe #(.KIND("load lane"), .LEAST(0))
  u_load_buffer_probe (.clk(clk), .rst_n(rst_n), .bank(bank_index), .open(u_mem.load_open), .free(u_mem.load_free));
