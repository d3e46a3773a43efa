// Register stage without reset for long data and control runs
module srf_pipe #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Kept, so that copies of one stage stay apart. Copies that share an input are merged by
  // synthesis otherwise, and the one flop left drives consumers far from where it is placed.
  (* keep *)
  always_ff @(posedge clk) begin
    q <= d;
  end

endmodule
