// SRF partition: the banks of two clusters, with the command bus shared between them.
// The partition does not know its position; lane<l>_index gives each lane's bank number.
module srf_part #(
    parameter int STREAM_DEPTH = 3
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out,

    input  logic [2:0]   lane0_index,
    input  logic [2:0]   lane1_index,

    // lane 0 cluster port
    output logic [31:0]  lane0_rd0_data,
    output logic         lane0_rd0_valid,
    input  logic         lane0_rd0_ready,
    output logic [31:0]  lane0_rd1_data,
    output logic         lane0_rd1_valid,
    input  logic         lane0_rd1_ready,
    output logic [31:0]  lane0_rd2_data,
    output logic         lane0_rd2_valid,
    input  logic         lane0_rd2_ready,
    input  logic [31:0]  lane0_wr_data,
    input  logic         lane0_wr_valid,
    output logic         lane0_wr_ready,
    input  logic [11:0]  lane0_ix0_addr,
    input  logic         lane0_ix0_valid,
    output logic         lane0_ix0_ready,
    output logic [31:0]  lane0_ix0_rdata,
    output logic         lane0_ix0_rvalid,
    input  logic [11:0]  lane0_ix1_addr,
    input  logic         lane0_ix1_valid,
    output logic         lane0_ix1_ready,
    output logic [31:0]  lane0_ix1_rdata,
    output logic         lane0_ix1_rvalid,
    input  logic [31:0]  lane0_cw_data,
    input  logic         lane0_cw_valid,
    input  logic         lane0_cr_req,
    output logic [31:0]  lane0_cr_data,
    output logic         lane0_cr_valid,

    // lane 1 cluster port
    output logic [31:0]  lane1_rd0_data,
    output logic         lane1_rd0_valid,
    input  logic         lane1_rd0_ready,
    output logic [31:0]  lane1_rd1_data,
    output logic         lane1_rd1_valid,
    input  logic         lane1_rd1_ready,
    output logic [31:0]  lane1_rd2_data,
    output logic         lane1_rd2_valid,
    input  logic         lane1_rd2_ready,
    input  logic [31:0]  lane1_wr_data,
    input  logic         lane1_wr_valid,
    output logic         lane1_wr_ready,
    input  logic [11:0]  lane1_ix0_addr,
    input  logic         lane1_ix0_valid,
    output logic         lane1_ix0_ready,
    output logic [31:0]  lane1_ix0_rdata,
    output logic         lane1_ix0_rvalid,
    input  logic [11:0]  lane1_ix1_addr,
    input  logic         lane1_ix1_valid,
    output logic         lane1_ix1_ready,
    output logic [31:0]  lane1_ix1_rdata,
    output logic         lane1_ix1_rvalid,
    input  logic [31:0]  lane1_cw_data,
    input  logic         lane1_cw_valid,
    input  logic         lane1_cr_req,
    output logic [31:0]  lane1_cr_data,
    output logic         lane1_cr_valid,

    // switch
    output logic [31:0]  sw0_cw_data,
    output logic         sw0_cw_valid,
    input  logic [31:0]  sw0_wb_data,
    input  logic         sw0_wb_valid,
    output logic [31:0]  sw0_ex_data,
    output logic         sw0_ex_valid,
    input  logic         sw0_ex_pop,
    output logic         sw0_cr_req,
    input  logic [31:0]  sw0_cr_data,
    input  logic         sw0_cr_valid,
    output logic [31:0]  sw1_cw_data,
    output logic         sw1_cw_valid,
    input  logic [31:0]  sw1_wb_data,
    input  logic         sw1_wb_valid,
    output logic [31:0]  sw1_ex_data,
    output logic         sw1_ex_valid,
    input  logic         sw1_ex_pop,
    output logic         sw1_cr_req,
    input  logic [31:0]  sw1_cr_data,
    input  logic         sw1_cr_valid,

    // memory lanes
    input  logic [31:0]  mem0_ld_data,
    input  logic         mem0_ld_valid,
    output logic         mem0_ld_ready,
    output logic [31:0]  mem0_st_data,
    output logic         mem0_st_valid,
    input  logic         mem0_st_ready,
    input  logic [31:0]  mem1_ld_data,
    input  logic         mem1_ld_valid,
    output logic         mem1_ld_ready,
    output logic [31:0]  mem1_st_data,
    output logic         mem1_st_valid,
    input  logic         mem1_st_ready,

    // command bus and status
    input  logic         cmd_valid,
    input  logic         cmd_start,
    input  logic [2:0]   cmd_engine,
    input  logic         cmd_cond,
    input  logic [9:0]   cmd_base,
    input  logic [15:0]  cmd_length,
    output logic [5:0]   lane0_busy,
    output logic [5:0]   lane1_busy
);

    // Scan chains are stitched by the flow after placement.
    assign scan_out = '0;

    // reset entry stage
    // The last stage of the top's release pipeline, and the root of the partition's own reset
    // tree. rst_n clears it with no clock edge, and the flops here make their first update at the
    // second edge after rst_n rises. It stays off the scan chains.
    logic reset_n_q;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_n_q <= 1'b0;
        end else begin
            reset_n_q <= 1'b1;
        end
    end

    // command entry register
    logic        cmd_valid_q;
    logic        cmd_start_q;
    logic [2:0]  cmd_engine_q;
    logic        cmd_cond_q;
    logic [9:0]  cmd_base_q;
    logic [15:0] cmd_length_q;

    always_ff @(posedge clk) begin
        if (!reset_n_q) begin
            cmd_valid_q <= 1'b0;
        end else begin
            cmd_valid_q <= cmd_valid;
        end
    end

    always_ff @(posedge clk) begin
        cmd_start_q <= cmd_start;
        cmd_engine_q <= cmd_engine;
        cmd_cond_q <= cmd_cond;
        cmd_base_q <= cmd_base;
        cmd_length_q <= cmd_length;
    end

    // lane 0
    srf_bank_port #(.STREAM_DEPTH(STREAM_DEPTH)) u_lane0 (
        .clk          (clk),
        .rst_n        (reset_n_q),
        .index        (lane0_index),
        .cmd_valid    (cmd_valid_q),
        .cmd_start    (cmd_start_q),
        .cmd_engine   (cmd_engine_q),
        .cmd_cond     (cmd_cond_q),
        .cmd_base     (cmd_base_q),
        .cmd_length   (cmd_length_q),
        .busy         (lane0_busy),
        .rd0_data     (lane0_rd0_data),
        .rd0_valid    (lane0_rd0_valid),
        .rd0_ready    (lane0_rd0_ready),
        .rd1_data     (lane0_rd1_data),
        .rd1_valid    (lane0_rd1_valid),
        .rd1_ready    (lane0_rd1_ready),
        .rd2_data     (lane0_rd2_data),
        .rd2_valid    (lane0_rd2_valid),
        .rd2_ready    (lane0_rd2_ready),
        .wr_data      (lane0_wr_data),
        .wr_valid     (lane0_wr_valid),
        .wr_ready     (lane0_wr_ready),
        .ix0_addr     (lane0_ix0_addr),
        .ix0_valid    (lane0_ix0_valid),
        .ix0_ready    (lane0_ix0_ready),
        .ix0_rdata    (lane0_ix0_rdata),
        .ix0_rvalid   (lane0_ix0_rvalid),
        .ix1_addr     (lane0_ix1_addr),
        .ix1_valid    (lane0_ix1_valid),
        .ix1_ready    (lane0_ix1_ready),
        .ix1_rdata    (lane0_ix1_rdata),
        .ix1_rvalid   (lane0_ix1_rvalid),
        .cw_data      (lane0_cw_data),
        .cw_valid     (lane0_cw_valid),
        .cr_req       (lane0_cr_req),
        .cr_data      (lane0_cr_data),
        .cr_valid     (lane0_cr_valid),
        .sw_cw_data   (sw0_cw_data),
        .sw_cw_valid  (sw0_cw_valid),
        .sw_wb_data   (sw0_wb_data),
        .sw_wb_valid  (sw0_wb_valid),
        .sw_ex_data   (sw0_ex_data),
        .sw_ex_valid  (sw0_ex_valid),
        .sw_ex_pop    (sw0_ex_pop),
        .sw_cr_req    (sw0_cr_req),
        .sw_cr_data   (sw0_cr_data),
        .sw_cr_valid  (sw0_cr_valid),
        .mem_ld_data  (mem0_ld_data),
        .mem_ld_valid (mem0_ld_valid),
        .mem_ld_ready (mem0_ld_ready),
        .mem_st_data  (mem0_st_data),
        .mem_st_valid (mem0_st_valid),
        .mem_st_ready (mem0_st_ready)
    );

    // lane 1
    srf_bank_port #(.STREAM_DEPTH(STREAM_DEPTH)) u_lane1 (
        .clk          (clk),
        .rst_n        (reset_n_q),
        .index        (lane1_index),
        .cmd_valid    (cmd_valid_q),
        .cmd_start    (cmd_start_q),
        .cmd_engine   (cmd_engine_q),
        .cmd_cond     (cmd_cond_q),
        .cmd_base     (cmd_base_q),
        .cmd_length   (cmd_length_q),
        .busy         (lane1_busy),
        .rd0_data     (lane1_rd0_data),
        .rd0_valid    (lane1_rd0_valid),
        .rd0_ready    (lane1_rd0_ready),
        .rd1_data     (lane1_rd1_data),
        .rd1_valid    (lane1_rd1_valid),
        .rd1_ready    (lane1_rd1_ready),
        .rd2_data     (lane1_rd2_data),
        .rd2_valid    (lane1_rd2_valid),
        .rd2_ready    (lane1_rd2_ready),
        .wr_data      (lane1_wr_data),
        .wr_valid     (lane1_wr_valid),
        .wr_ready     (lane1_wr_ready),
        .ix0_addr     (lane1_ix0_addr),
        .ix0_valid    (lane1_ix0_valid),
        .ix0_ready    (lane1_ix0_ready),
        .ix0_rdata    (lane1_ix0_rdata),
        .ix0_rvalid   (lane1_ix0_rvalid),
        .ix1_addr     (lane1_ix1_addr),
        .ix1_valid    (lane1_ix1_valid),
        .ix1_ready    (lane1_ix1_ready),
        .ix1_rdata    (lane1_ix1_rdata),
        .ix1_rvalid   (lane1_ix1_rvalid),
        .cw_data      (lane1_cw_data),
        .cw_valid     (lane1_cw_valid),
        .cr_req       (lane1_cr_req),
        .cr_data      (lane1_cr_data),
        .cr_valid     (lane1_cr_valid),
        .sw_cw_data   (sw1_cw_data),
        .sw_cw_valid  (sw1_cw_valid),
        .sw_wb_data   (sw1_wb_data),
        .sw_wb_valid  (sw1_wb_valid),
        .sw_ex_data   (sw1_ex_data),
        .sw_ex_valid  (sw1_ex_valid),
        .sw_ex_pop    (sw1_ex_pop),
        .sw_cr_req    (sw1_cr_req),
        .sw_cr_data   (sw1_cr_data),
        .sw_cr_valid  (sw1_cr_valid),
        .mem_ld_data  (mem1_ld_data),
        .mem_ld_valid (mem1_ld_valid),
        .mem_ld_ready (mem1_ld_ready),
        .mem_st_data  (mem1_st_data),
        .mem_st_valid (mem1_st_valid),
        .mem_st_ready (mem1_st_ready)
    );

endmodule
