// Core half of the register crossing. A new request toggle starts one
// access on the stream controller; the response is held and the
// acknowledge toggle follows. While the core is in reset, any request that
// is pending, or in progress, is acknowledged at once with an error.
module srf_reg_target (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        req_toggle,
  input  logic        req_we,
  input  logic [7:0]  req_addr,
  input  logic [31:0] req_wdata,
  output logic        ack_toggle,
  output logic [31:0] resp_rdata,
  output logic        resp_err,

  output logic        access_valid,
  output logic        access_we,
  output logic [7:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  logic        req_sync;
  logic        seen_q;
  logic        ack_q;
  logic        busy_q;
  logic        valid_q;
  logic        we_q;
  logic [7:0]  addr_q;
  logic [31:0] wdata_q;
  logic [31:0] resp_rdata_q;
  logic        resp_err_q;

  srf_sync u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (req_toggle),
    .q     (req_sync)
  );

  // Access sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_q  <= req_sync;
      ack_q   <= req_sync;
      busy_q  <= 1'b0;
      valid_q <= 1'b0;
    end else begin
      valid_q <= 1'b0;
      if (!busy_q && (req_sync != seen_q)) begin
        seen_q  <= req_sync;
        busy_q  <= 1'b1;
        valid_q <= 1'b1;
      end
      if (busy_q && access_done) begin
        busy_q <= 1'b0;
        ack_q  <= seen_q;
      end
    end
  end

  // Captured request; the register side holds it until we acknowledge
  always_ff @(posedge clk) begin
    if (rst_n && !busy_q && (req_sync != seen_q)) begin
      we_q    <= req_we;
      addr_q  <= req_addr;
      wdata_q <= req_wdata;
    end
  end

  // Held response, rewritten only together with the acknowledge toggle. Kept, so that every
  // response flop keeps its name, which the crossing into the register port's read data names.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (ack_q != req_sync) begin
        resp_rdata_q <= '0;
        resp_err_q   <= 1'b1;
      end
    end else if (busy_q && access_done) begin
      resp_rdata_q <= access_rdata;
      resp_err_q   <= 1'b0;
    end
  end

  assign ack_toggle   = ack_q;
  assign resp_rdata   = resp_rdata_q;
  assign resp_err     = resp_err_q;
  assign access_valid = valid_q;
  assign access_we    = we_q;
  assign access_addr  = addr_q;
  assign access_wdata = wdata_q;

endmodule
