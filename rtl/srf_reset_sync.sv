// Reset synchronizer, asserted asynchronously and released on the second edge
module srf_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic meta_q;
  logic sync_q;

  // Kept, so that two synchronizers of one reset stay apart: merged, seq_ready's was placed with
  // the register target's, 750 um from its pin.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  assign rst_n_out = sync_q;

endmodule
