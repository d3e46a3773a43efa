// Stage of the core reset's release pipeline. The clear passes at once, with no clock edge, and a
// release moves on at the next edge. Kept, so that the stages of one depth stay apart.
module srf_reset_stage (
  input  logic clk,
  input  logic clear_n,
  output logic q
);

  (* keep *)
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      q <= 1'b0;
    end else begin
      q <= 1'b1;
    end
  end

endmodule
