// Records moved at one partition's two cluster ports, counted for DESC_STATUS
module srf_transfer_tap (
  input  logic       clk,
  input  logic [4:0] lane0_fire,
  input  logic [4:0] lane1_fire,
  output logic [1:0] sum [5]
);

  logic [4:0] lane0_q;
  logic [4:0] lane1_q;

  // Taps next to the cluster pins, kept like the other stages placed for distance
  (* keep *)
  always_ff @(posedge clk) begin
    lane0_q <= lane0_fire;
    lane1_q <= lane1_fire;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    for (int k = 0; k < 5; k++) begin
      sum[k] <= 2'(lane0_q[k]) + 2'(lane1_q[k]);
    end
  end

endmodule
