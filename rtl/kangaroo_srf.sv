// Kangaroo-SRF top level. It holds the four SRF partitions, the switch and
// the PLL, and adds the clock and reset control, the register port, the
// descriptor table and stream controller, and the memory-side port. Long
// runs across the die (command bus, reset tree, status and stall) are cut
// by register stages placed along the channels.
module kangaroo_srf (
  output logic [31:0]  cl0_rd0_data,
  output logic         cl0_rd0_valid,
  input  logic         cl0_rd0_ready,
  output logic [31:0]  cl0_rd1_data,
  output logic         cl0_rd1_valid,
  input  logic         cl0_rd1_ready,
  output logic [31:0]  cl0_rd2_data,
  output logic         cl0_rd2_valid,
  input  logic         cl0_rd2_ready,
  input  logic [31:0]  cl0_wr_data,
  input  logic         cl0_wr_valid,
  output logic         cl0_wr_ready,
  input  logic [11:0]  cl0_ix0_addr,
  input  logic         cl0_ix0_valid,
  output logic         cl0_ix0_ready,
  output logic [31:0]  cl0_ix0_rdata,
  output logic         cl0_ix0_rvalid,
  input  logic [11:0]  cl0_ix1_addr,
  input  logic         cl0_ix1_valid,
  output logic         cl0_ix1_ready,
  output logic [31:0]  cl0_ix1_rdata,
  output logic         cl0_ix1_rvalid,
  input  logic [31:0]  cl0_cw_data,
  input  logic         cl0_cw_valid,
  input  logic         cl0_cr_req,
  output logic [31:0]  cl0_cr_data,
  output logic         cl0_cr_valid,

  output logic [31:0]  cl1_rd0_data,
  output logic         cl1_rd0_valid,
  input  logic         cl1_rd0_ready,
  output logic [31:0]  cl1_rd1_data,
  output logic         cl1_rd1_valid,
  input  logic         cl1_rd1_ready,
  output logic [31:0]  cl1_rd2_data,
  output logic         cl1_rd2_valid,
  input  logic         cl1_rd2_ready,
  input  logic [31:0]  cl1_wr_data,
  input  logic         cl1_wr_valid,
  output logic         cl1_wr_ready,
  input  logic [11:0]  cl1_ix0_addr,
  input  logic         cl1_ix0_valid,
  output logic         cl1_ix0_ready,
  output logic [31:0]  cl1_ix0_rdata,
  output logic         cl1_ix0_rvalid,
  input  logic [11:0]  cl1_ix1_addr,
  input  logic         cl1_ix1_valid,
  output logic         cl1_ix1_ready,
  output logic [31:0]  cl1_ix1_rdata,
  output logic         cl1_ix1_rvalid,
  input  logic [31:0]  cl1_cw_data,
  input  logic         cl1_cw_valid,
  input  logic         cl1_cr_req,
  output logic [31:0]  cl1_cr_data,
  output logic         cl1_cr_valid,

  output logic [31:0]  cl2_rd0_data,
  output logic         cl2_rd0_valid,
  input  logic         cl2_rd0_ready,
  output logic [31:0]  cl2_rd1_data,
  output logic         cl2_rd1_valid,
  input  logic         cl2_rd1_ready,
  output logic [31:0]  cl2_rd2_data,
  output logic         cl2_rd2_valid,
  input  logic         cl2_rd2_ready,
  input  logic [31:0]  cl2_wr_data,
  input  logic         cl2_wr_valid,
  output logic         cl2_wr_ready,
  input  logic [11:0]  cl2_ix0_addr,
  input  logic         cl2_ix0_valid,
  output logic         cl2_ix0_ready,
  output logic [31:0]  cl2_ix0_rdata,
  output logic         cl2_ix0_rvalid,
  input  logic [11:0]  cl2_ix1_addr,
  input  logic         cl2_ix1_valid,
  output logic         cl2_ix1_ready,
  output logic [31:0]  cl2_ix1_rdata,
  output logic         cl2_ix1_rvalid,
  input  logic [31:0]  cl2_cw_data,
  input  logic         cl2_cw_valid,
  input  logic         cl2_cr_req,
  output logic [31:0]  cl2_cr_data,
  output logic         cl2_cr_valid,

  output logic [31:0]  cl3_rd0_data,
  output logic         cl3_rd0_valid,
  input  logic         cl3_rd0_ready,
  output logic [31:0]  cl3_rd1_data,
  output logic         cl3_rd1_valid,
  input  logic         cl3_rd1_ready,
  output logic [31:0]  cl3_rd2_data,
  output logic         cl3_rd2_valid,
  input  logic         cl3_rd2_ready,
  input  logic [31:0]  cl3_wr_data,
  input  logic         cl3_wr_valid,
  output logic         cl3_wr_ready,
  input  logic [11:0]  cl3_ix0_addr,
  input  logic         cl3_ix0_valid,
  output logic         cl3_ix0_ready,
  output logic [31:0]  cl3_ix0_rdata,
  output logic         cl3_ix0_rvalid,
  input  logic [11:0]  cl3_ix1_addr,
  input  logic         cl3_ix1_valid,
  output logic         cl3_ix1_ready,
  output logic [31:0]  cl3_ix1_rdata,
  output logic         cl3_ix1_rvalid,
  input  logic [31:0]  cl3_cw_data,
  input  logic         cl3_cw_valid,
  input  logic         cl3_cr_req,
  output logic [31:0]  cl3_cr_data,
  output logic         cl3_cr_valid,

  output logic [31:0]  cl4_rd0_data,
  output logic         cl4_rd0_valid,
  input  logic         cl4_rd0_ready,
  output logic [31:0]  cl4_rd1_data,
  output logic         cl4_rd1_valid,
  input  logic         cl4_rd1_ready,
  output logic [31:0]  cl4_rd2_data,
  output logic         cl4_rd2_valid,
  input  logic         cl4_rd2_ready,
  input  logic [31:0]  cl4_wr_data,
  input  logic         cl4_wr_valid,
  output logic         cl4_wr_ready,
  input  logic [11:0]  cl4_ix0_addr,
  input  logic         cl4_ix0_valid,
  output logic         cl4_ix0_ready,
  output logic [31:0]  cl4_ix0_rdata,
  output logic         cl4_ix0_rvalid,
  input  logic [11:0]  cl4_ix1_addr,
  input  logic         cl4_ix1_valid,
  output logic         cl4_ix1_ready,
  output logic [31:0]  cl4_ix1_rdata,
  output logic         cl4_ix1_rvalid,
  input  logic [31:0]  cl4_cw_data,
  input  logic         cl4_cw_valid,
  input  logic         cl4_cr_req,
  output logic [31:0]  cl4_cr_data,
  output logic         cl4_cr_valid,

  output logic [31:0]  cl5_rd0_data,
  output logic         cl5_rd0_valid,
  input  logic         cl5_rd0_ready,
  output logic [31:0]  cl5_rd1_data,
  output logic         cl5_rd1_valid,
  input  logic         cl5_rd1_ready,
  output logic [31:0]  cl5_rd2_data,
  output logic         cl5_rd2_valid,
  input  logic         cl5_rd2_ready,
  input  logic [31:0]  cl5_wr_data,
  input  logic         cl5_wr_valid,
  output logic         cl5_wr_ready,
  input  logic [11:0]  cl5_ix0_addr,
  input  logic         cl5_ix0_valid,
  output logic         cl5_ix0_ready,
  output logic [31:0]  cl5_ix0_rdata,
  output logic         cl5_ix0_rvalid,
  input  logic [11:0]  cl5_ix1_addr,
  input  logic         cl5_ix1_valid,
  output logic         cl5_ix1_ready,
  output logic [31:0]  cl5_ix1_rdata,
  output logic         cl5_ix1_rvalid,
  input  logic [31:0]  cl5_cw_data,
  input  logic         cl5_cw_valid,
  input  logic         cl5_cr_req,
  output logic [31:0]  cl5_cr_data,
  output logic         cl5_cr_valid,

  output logic [31:0]  cl6_rd0_data,
  output logic         cl6_rd0_valid,
  input  logic         cl6_rd0_ready,
  output logic [31:0]  cl6_rd1_data,
  output logic         cl6_rd1_valid,
  input  logic         cl6_rd1_ready,
  output logic [31:0]  cl6_rd2_data,
  output logic         cl6_rd2_valid,
  input  logic         cl6_rd2_ready,
  input  logic [31:0]  cl6_wr_data,
  input  logic         cl6_wr_valid,
  output logic         cl6_wr_ready,
  input  logic [11:0]  cl6_ix0_addr,
  input  logic         cl6_ix0_valid,
  output logic         cl6_ix0_ready,
  output logic [31:0]  cl6_ix0_rdata,
  output logic         cl6_ix0_rvalid,
  input  logic [11:0]  cl6_ix1_addr,
  input  logic         cl6_ix1_valid,
  output logic         cl6_ix1_ready,
  output logic [31:0]  cl6_ix1_rdata,
  output logic         cl6_ix1_rvalid,
  input  logic [31:0]  cl6_cw_data,
  input  logic         cl6_cw_valid,
  input  logic         cl6_cr_req,
  output logic [31:0]  cl6_cr_data,
  output logic         cl6_cr_valid,

  output logic [31:0]  cl7_rd0_data,
  output logic         cl7_rd0_valid,
  input  logic         cl7_rd0_ready,
  output logic [31:0]  cl7_rd1_data,
  output logic         cl7_rd1_valid,
  input  logic         cl7_rd1_ready,
  output logic [31:0]  cl7_rd2_data,
  output logic         cl7_rd2_valid,
  input  logic         cl7_rd2_ready,
  input  logic [31:0]  cl7_wr_data,
  input  logic         cl7_wr_valid,
  output logic         cl7_wr_ready,
  input  logic [11:0]  cl7_ix0_addr,
  input  logic         cl7_ix0_valid,
  output logic         cl7_ix0_ready,
  output logic [31:0]  cl7_ix0_rdata,
  output logic         cl7_ix0_rvalid,
  input  logic [11:0]  cl7_ix1_addr,
  input  logic         cl7_ix1_valid,
  output logic         cl7_ix1_ready,
  output logic [31:0]  cl7_ix1_rdata,
  output logic         cl7_ix1_rvalid,
  input  logic [31:0]  cl7_cw_data,
  input  logic         cl7_cw_valid,
  input  logic         cl7_cr_req,
  output logic [31:0]  cl7_cr_data,
  output logic         cl7_cr_valid,
  output logic         seq_stall,
  output logic [15:0]  seq_active,
  output logic         seq_ready,

  input  logic [255:0] mem_ld_data,
  input  logic         mem_ld_valid,
  output logic         mem_ld_ready,
  output logic [255:0] mem_st_data,
  output logic         mem_st_valid,
  input  logic         mem_st_ready,
  output logic         mem_st_last,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_err,

  input  logic         ref_clk,
  input  logic         reg_clk,
  input  logic         test_clk,
  input  logic         rst_core_n,
  input  logic         rst_reg_n,
  input  logic         rst_ref_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out,
  output logic         core_clk_out
);

  typedef struct packed {
    logic        valid;
    logic        start;
    logic [2:0]  engine;
    logic        cond;
    logic [9:0]  base;
    logic [15:0] length;
  } command_t;

  // u_srf2 and u_srf3 are placed mirrored, so their lanes face the clusters in reverse.
  function automatic int cluster_of(int part, int lane);
    return (part < 2) ? 2 * part + lane : 2 * part + 1 - lane;
  endfunction

  // Cluster ports by cluster number
  logic [31:0] rd_data   [8][3];
  logic [2:0]  rd_valid  [8];
  logic [2:0]  rd_ready  [8];
  logic [31:0] wr_data   [8];
  logic [7:0]  wr_valid;
  logic [7:0]  wr_ready;
  // The index addresses are packed by port because Verilator 5.046 placed the element
  // assigns of an unpacked [8][2] array in its time-zero settle only, when the bench drives
  // the pins from a class, so every partition read record 0.
  logic [1:0][11:0] ix_addr [8];
  logic [1:0]  ix_valid  [8];
  logic [1:0]  ix_ready  [8];
  logic [31:0] ix_rdata  [8][2];
  logic [1:0]  ix_rvalid [8];
  logic [31:0] cw_data   [8];
  logic [7:0]  cw_valid;
  logic [7:0]  cr_req;
  logic [31:0] cr_data   [8];
  logic [7:0]  cr_valid;

  // Switch lanes by cluster number
  logic [31:0] sw_cw_data [8];
  logic [7:0]  sw_cw_valid;
  logic [31:0] sw_wb_data [8];
  logic [7:0]  sw_wb_valid;
  logic [31:0] sw_ex_data [8];
  logic [7:0]  sw_ex_valid;
  logic [7:0]  sw_ex_pop;
  logic [7:0]  sw_cr_req;
  logic [31:0] sw_cr_data [8];
  logic [7:0]  sw_cr_valid;
  logic        switch_stall;
  logic [15:0] switch_cw_count;
  logic [1:0]  switch_busy;

  // Memory lanes and bank status by cluster number
  logic [31:0] lane_ld_data [8];
  logic [7:0]  lane_ld_valid;
  logic [7:0]  lane_ld_ready;
  logic [31:0] lane_st_data [8];
  logic [7:0]  lane_st_valid;
  logic [7:0]  lane_st_ready;
  logic [5:0]  lane_busy [8];

  // Cluster pins
  assign cl0_rd0_data  = rd_data[0][0];
  assign cl0_rd0_valid = rd_valid[0][0];
  assign rd_ready[0][0] = cl0_rd0_ready;
  assign cl0_rd1_data  = rd_data[0][1];
  assign cl0_rd1_valid = rd_valid[0][1];
  assign rd_ready[0][1] = cl0_rd1_ready;
  assign cl0_rd2_data  = rd_data[0][2];
  assign cl0_rd2_valid = rd_valid[0][2];
  assign rd_ready[0][2] = cl0_rd2_ready;
  assign wr_data[0]  = cl0_wr_data;
  assign wr_valid[0] = cl0_wr_valid;
  assign cl0_wr_ready = wr_ready[0];
  assign ix_addr[0][0]  = cl0_ix0_addr;
  assign ix_valid[0][0] = cl0_ix0_valid;
  assign cl0_ix0_ready  = ix_ready[0][0];
  assign cl0_ix0_rdata  = ix_rdata[0][0];
  assign cl0_ix0_rvalid = ix_rvalid[0][0];
  assign ix_addr[0][1]  = cl0_ix1_addr;
  assign ix_valid[0][1] = cl0_ix1_valid;
  assign cl0_ix1_ready  = ix_ready[0][1];
  assign cl0_ix1_rdata  = ix_rdata[0][1];
  assign cl0_ix1_rvalid = ix_rvalid[0][1];
  assign cw_data[0]  = cl0_cw_data;
  assign cw_valid[0] = cl0_cw_valid;
  assign cr_req[0]   = cl0_cr_req;
  assign cl0_cr_data  = cr_data[0];
  assign cl0_cr_valid = cr_valid[0];

  assign cl1_rd0_data  = rd_data[1][0];
  assign cl1_rd0_valid = rd_valid[1][0];
  assign rd_ready[1][0] = cl1_rd0_ready;
  assign cl1_rd1_data  = rd_data[1][1];
  assign cl1_rd1_valid = rd_valid[1][1];
  assign rd_ready[1][1] = cl1_rd1_ready;
  assign cl1_rd2_data  = rd_data[1][2];
  assign cl1_rd2_valid = rd_valid[1][2];
  assign rd_ready[1][2] = cl1_rd2_ready;
  assign wr_data[1]  = cl1_wr_data;
  assign wr_valid[1] = cl1_wr_valid;
  assign cl1_wr_ready = wr_ready[1];
  assign ix_addr[1][0]  = cl1_ix0_addr;
  assign ix_valid[1][0] = cl1_ix0_valid;
  assign cl1_ix0_ready  = ix_ready[1][0];
  assign cl1_ix0_rdata  = ix_rdata[1][0];
  assign cl1_ix0_rvalid = ix_rvalid[1][0];
  assign ix_addr[1][1]  = cl1_ix1_addr;
  assign ix_valid[1][1] = cl1_ix1_valid;
  assign cl1_ix1_ready  = ix_ready[1][1];
  assign cl1_ix1_rdata  = ix_rdata[1][1];
  assign cl1_ix1_rvalid = ix_rvalid[1][1];
  assign cw_data[1]  = cl1_cw_data;
  assign cw_valid[1] = cl1_cw_valid;
  assign cr_req[1]   = cl1_cr_req;
  assign cl1_cr_data  = cr_data[1];
  assign cl1_cr_valid = cr_valid[1];

  assign cl2_rd0_data  = rd_data[2][0];
  assign cl2_rd0_valid = rd_valid[2][0];
  assign rd_ready[2][0] = cl2_rd0_ready;
  assign cl2_rd1_data  = rd_data[2][1];
  assign cl2_rd1_valid = rd_valid[2][1];
  assign rd_ready[2][1] = cl2_rd1_ready;
  assign cl2_rd2_data  = rd_data[2][2];
  assign cl2_rd2_valid = rd_valid[2][2];
  assign rd_ready[2][2] = cl2_rd2_ready;
  assign wr_data[2]  = cl2_wr_data;
  assign wr_valid[2] = cl2_wr_valid;
  assign cl2_wr_ready = wr_ready[2];
  assign ix_addr[2][0]  = cl2_ix0_addr;
  assign ix_valid[2][0] = cl2_ix0_valid;
  assign cl2_ix0_ready  = ix_ready[2][0];
  assign cl2_ix0_rdata  = ix_rdata[2][0];
  assign cl2_ix0_rvalid = ix_rvalid[2][0];
  assign ix_addr[2][1]  = cl2_ix1_addr;
  assign ix_valid[2][1] = cl2_ix1_valid;
  assign cl2_ix1_ready  = ix_ready[2][1];
  assign cl2_ix1_rdata  = ix_rdata[2][1];
  assign cl2_ix1_rvalid = ix_rvalid[2][1];
  assign cw_data[2]  = cl2_cw_data;
  assign cw_valid[2] = cl2_cw_valid;
  assign cr_req[2]   = cl2_cr_req;
  assign cl2_cr_data  = cr_data[2];
  assign cl2_cr_valid = cr_valid[2];

  assign cl3_rd0_data  = rd_data[3][0];
  assign cl3_rd0_valid = rd_valid[3][0];
  assign rd_ready[3][0] = cl3_rd0_ready;
  assign cl3_rd1_data  = rd_data[3][1];
  assign cl3_rd1_valid = rd_valid[3][1];
  assign rd_ready[3][1] = cl3_rd1_ready;
  assign cl3_rd2_data  = rd_data[3][2];
  assign cl3_rd2_valid = rd_valid[3][2];
  assign rd_ready[3][2] = cl3_rd2_ready;
  assign wr_data[3]  = cl3_wr_data;
  assign wr_valid[3] = cl3_wr_valid;
  assign cl3_wr_ready = wr_ready[3];
  assign ix_addr[3][0]  = cl3_ix0_addr;
  assign ix_valid[3][0] = cl3_ix0_valid;
  assign cl3_ix0_ready  = ix_ready[3][0];
  assign cl3_ix0_rdata  = ix_rdata[3][0];
  assign cl3_ix0_rvalid = ix_rvalid[3][0];
  assign ix_addr[3][1]  = cl3_ix1_addr;
  assign ix_valid[3][1] = cl3_ix1_valid;
  assign cl3_ix1_ready  = ix_ready[3][1];
  assign cl3_ix1_rdata  = ix_rdata[3][1];
  assign cl3_ix1_rvalid = ix_rvalid[3][1];
  assign cw_data[3]  = cl3_cw_data;
  assign cw_valid[3] = cl3_cw_valid;
  assign cr_req[3]   = cl3_cr_req;
  assign cl3_cr_data  = cr_data[3];
  assign cl3_cr_valid = cr_valid[3];

  assign cl4_rd0_data  = rd_data[4][0];
  assign cl4_rd0_valid = rd_valid[4][0];
  assign rd_ready[4][0] = cl4_rd0_ready;
  assign cl4_rd1_data  = rd_data[4][1];
  assign cl4_rd1_valid = rd_valid[4][1];
  assign rd_ready[4][1] = cl4_rd1_ready;
  assign cl4_rd2_data  = rd_data[4][2];
  assign cl4_rd2_valid = rd_valid[4][2];
  assign rd_ready[4][2] = cl4_rd2_ready;
  assign wr_data[4]  = cl4_wr_data;
  assign wr_valid[4] = cl4_wr_valid;
  assign cl4_wr_ready = wr_ready[4];
  assign ix_addr[4][0]  = cl4_ix0_addr;
  assign ix_valid[4][0] = cl4_ix0_valid;
  assign cl4_ix0_ready  = ix_ready[4][0];
  assign cl4_ix0_rdata  = ix_rdata[4][0];
  assign cl4_ix0_rvalid = ix_rvalid[4][0];
  assign ix_addr[4][1]  = cl4_ix1_addr;
  assign ix_valid[4][1] = cl4_ix1_valid;
  assign cl4_ix1_ready  = ix_ready[4][1];
  assign cl4_ix1_rdata  = ix_rdata[4][1];
  assign cl4_ix1_rvalid = ix_rvalid[4][1];
  assign cw_data[4]  = cl4_cw_data;
  assign cw_valid[4] = cl4_cw_valid;
  assign cr_req[4]   = cl4_cr_req;
  assign cl4_cr_data  = cr_data[4];
  assign cl4_cr_valid = cr_valid[4];

  assign cl5_rd0_data  = rd_data[5][0];
  assign cl5_rd0_valid = rd_valid[5][0];
  assign rd_ready[5][0] = cl5_rd0_ready;
  assign cl5_rd1_data  = rd_data[5][1];
  assign cl5_rd1_valid = rd_valid[5][1];
  assign rd_ready[5][1] = cl5_rd1_ready;
  assign cl5_rd2_data  = rd_data[5][2];
  assign cl5_rd2_valid = rd_valid[5][2];
  assign rd_ready[5][2] = cl5_rd2_ready;
  assign wr_data[5]  = cl5_wr_data;
  assign wr_valid[5] = cl5_wr_valid;
  assign cl5_wr_ready = wr_ready[5];
  assign ix_addr[5][0]  = cl5_ix0_addr;
  assign ix_valid[5][0] = cl5_ix0_valid;
  assign cl5_ix0_ready  = ix_ready[5][0];
  assign cl5_ix0_rdata  = ix_rdata[5][0];
  assign cl5_ix0_rvalid = ix_rvalid[5][0];
  assign ix_addr[5][1]  = cl5_ix1_addr;
  assign ix_valid[5][1] = cl5_ix1_valid;
  assign cl5_ix1_ready  = ix_ready[5][1];
  assign cl5_ix1_rdata  = ix_rdata[5][1];
  assign cl5_ix1_rvalid = ix_rvalid[5][1];
  assign cw_data[5]  = cl5_cw_data;
  assign cw_valid[5] = cl5_cw_valid;
  assign cr_req[5]   = cl5_cr_req;
  assign cl5_cr_data  = cr_data[5];
  assign cl5_cr_valid = cr_valid[5];

  assign cl6_rd0_data  = rd_data[6][0];
  assign cl6_rd0_valid = rd_valid[6][0];
  assign rd_ready[6][0] = cl6_rd0_ready;
  assign cl6_rd1_data  = rd_data[6][1];
  assign cl6_rd1_valid = rd_valid[6][1];
  assign rd_ready[6][1] = cl6_rd1_ready;
  assign cl6_rd2_data  = rd_data[6][2];
  assign cl6_rd2_valid = rd_valid[6][2];
  assign rd_ready[6][2] = cl6_rd2_ready;
  assign wr_data[6]  = cl6_wr_data;
  assign wr_valid[6] = cl6_wr_valid;
  assign cl6_wr_ready = wr_ready[6];
  assign ix_addr[6][0]  = cl6_ix0_addr;
  assign ix_valid[6][0] = cl6_ix0_valid;
  assign cl6_ix0_ready  = ix_ready[6][0];
  assign cl6_ix0_rdata  = ix_rdata[6][0];
  assign cl6_ix0_rvalid = ix_rvalid[6][0];
  assign ix_addr[6][1]  = cl6_ix1_addr;
  assign ix_valid[6][1] = cl6_ix1_valid;
  assign cl6_ix1_ready  = ix_ready[6][1];
  assign cl6_ix1_rdata  = ix_rdata[6][1];
  assign cl6_ix1_rvalid = ix_rvalid[6][1];
  assign cw_data[6]  = cl6_cw_data;
  assign cw_valid[6] = cl6_cw_valid;
  assign cr_req[6]   = cl6_cr_req;
  assign cl6_cr_data  = cr_data[6];
  assign cl6_cr_valid = cr_valid[6];

  assign cl7_rd0_data  = rd_data[7][0];
  assign cl7_rd0_valid = rd_valid[7][0];
  assign rd_ready[7][0] = cl7_rd0_ready;
  assign cl7_rd1_data  = rd_data[7][1];
  assign cl7_rd1_valid = rd_valid[7][1];
  assign rd_ready[7][1] = cl7_rd1_ready;
  assign cl7_rd2_data  = rd_data[7][2];
  assign cl7_rd2_valid = rd_valid[7][2];
  assign rd_ready[7][2] = cl7_rd2_ready;
  assign wr_data[7]  = cl7_wr_data;
  assign wr_valid[7] = cl7_wr_valid;
  assign cl7_wr_ready = wr_ready[7];
  assign ix_addr[7][0]  = cl7_ix0_addr;
  assign ix_valid[7][0] = cl7_ix0_valid;
  assign cl7_ix0_ready  = ix_ready[7][0];
  assign cl7_ix0_rdata  = ix_rdata[7][0];
  assign cl7_ix0_rvalid = ix_rvalid[7][0];
  assign ix_addr[7][1]  = cl7_ix1_addr;
  assign ix_valid[7][1] = cl7_ix1_valid;
  assign cl7_ix1_ready  = ix_ready[7][1];
  assign cl7_ix1_rdata  = ix_rdata[7][1];
  assign cl7_ix1_rvalid = ix_rvalid[7][1];
  assign cw_data[7]  = cl7_cw_data;
  assign cw_valid[7] = cl7_cw_valid;
  assign cr_req[7]   = cl7_cr_req;
  assign cl7_cr_data  = cr_data[7];
  assign cl7_cr_valid = cr_valid[7];
  // Clocks
  logic        clk_pll;
  logic        clk_pll_buffered;
  logic        clk_core_free;
  logic        clk_core;
  logic        clk_reg;
  logic        pll_lock;
  logic [15:0] pll_cfg;
  logic        gate_enable;

  srf_pll u_pll (
    .ref_clk (ref_clk),
    .cfg     (pll_cfg),
    .clk_out (clk_pll),
    .lock    (pll_lock)
  );

  srf_clock_buffer u_pll_clock_buffer (
    .clk_in  (clk_pll),
    .clk_out (clk_pll_buffered)
  );

  srf_clock_mux u_core_clock_mux (
    .clk_func    (clk_pll_buffered),
    .clk_test    (test_clk),
    .select_test (test_mode),
    .clk_out     (clk_core_free)
  );

  srf_clock_gate u_core_clock_gate (
    .clk_in      (clk_core_free),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .clk_out     (clk_core)
  );

  srf_clock_mux u_reg_clock_mux (
    .clk_func    (reg_clk),
    .clk_test    (test_clk),
    .select_test (test_mode),
    .clk_out     (clk_reg)
  );

  assign core_clk_out = clk_core;

  // PLL control and core reset
  logic        ref_rst_n;
  logic        pll_hold;
  logic        reset_confirm;
  logic        core_request_n;
  logic        core_root_n;
  logic        cfg_toggle;
  logic [15:0] cfg_held;
  logic        cfg_held_write;
  logic        cfg_ack;
  logic        cfg_need;

  srf_pll_control u_pll_control (
    .clk            (ref_clk),
    .rst_ref_n      (rst_ref_n),
    .lock           (pll_lock),
    .test_mode      (test_mode),
    .reset_confirm  (reset_confirm),
    .cfg_toggle     (cfg_toggle),
    .cfg_held       (cfg_held),
    .cfg_held_write (cfg_held_write),
    .cfg_ack        (cfg_ack),
    .cfg_need       (cfg_need),
    .pll_cfg        (pll_cfg),
    .pll_hold       (pll_hold),
    .ref_rst_n      (ref_rst_n)
  );

  srf_core_reset u_core_reset (
    .clk            (clk_core_free),
    .rst_core_n     (rst_core_n),
    .rst_ref_n      (rst_ref_n),
    .ref_rst_n      (ref_rst_n),
    .pll_hold       (pll_hold),
    .lock           (pll_lock),
    .gate_enable    (gate_enable),
    .core_request_n (core_request_n),
    .core_rst_n     (core_root_n),
    .reset_confirm  (reset_confirm)
  );

  // Core reset release
  // One pipeline from the release count to every group of core registers. Each stage is cleared
  // at once by the stage before it, so a request reaches every group with no clock edge, also
  // while the gate is shut. A release moves one stage an edge, and every group's reset register
  // stands at depth 4 from the root: the partitions' entry stages, u_reset_switch, the memory
  // port's leaves and the column's leaves. The groups make their first update out of reset at
  // the sixth edge after the count's release, where seq_ready rises from depth 5.
  logic       reset_root_n;
  logic       reset_south_n;
  logic       reset_south_east_n;
  logic       reset_south_west_n;
  logic       reset_switch_early_n;
  logic       reset_west_n;
  logic       reset_ready_early_n;
  logic       reset_north_n;
  logic       reset_mem_n;
  logic       reset_mem_west_n;
  logic       reset_mem_east_n;
  logic       reset_column_n;
  logic       reset_column_mid_n;
  logic       reset_column_late_n;
  logic       control_rst_n;
  logic       target_rst_n;
  logic       switch_rst_n;
  logic       mem_rst_n;
  logic [3:0] mem_slice_rst_n;
  logic [3:0] part_rst_n;

  // root, in the column
  srf_reset_stage u_reset_root (
    .clk     (clk_core),
    .clear_n (core_request_n & core_root_n),
    .q       (reset_root_n)
  );

  // south channel, to the partitions, the switch and seq_ready
  srf_reset_stage u_reset_south (
    .clk     (clk_core),
    .clear_n (reset_root_n),
    .q       (reset_south_n)
  );

  srf_reset_stage u_reset_south_east (
    .clk     (clk_core),
    .clear_n (reset_south_n),
    .q       (reset_south_east_n)
  );

  srf_reset_stage u_reset_south_west (
    .clk     (clk_core),
    .clear_n (reset_south_n),
    .q       (reset_south_west_n)
  );

  // The partitions' entry stages are the fourth stage, so their pins take the third.
  for (genvar p = 0; p < 4; p++) begin : g_reset_part
    srf_reset_stage u_reset_part (
      .clk     (clk_core),
      .clear_n ((p < 2) ? reset_south_west_n : reset_south_east_n),
      .q       (part_rst_n[p])
    );
  end

  srf_reset_stage u_reset_switch_early (
    .clk     (clk_core),
    .clear_n (reset_south_west_n),
    .q       (reset_switch_early_n)
  );

  srf_reset_stage u_reset_switch (
    .clk     (clk_core),
    .clear_n (reset_switch_early_n),
    .q       (switch_rst_n)
  );

  srf_reset_stage u_reset_west (
    .clk     (clk_core),
    .clear_n (reset_south_west_n),
    .q       (reset_west_n)
  );

  srf_reset_stage u_reset_ready_early (
    .clk     (clk_core),
    .clear_n (reset_west_n),
    .q       (reset_ready_early_n)
  );

  srf_reset_stage u_reset_ready (
    .clk     (clk_core),
    .clear_n (reset_ready_early_n),
    .q       (seq_ready)
  );

  // north channel, to the memory port's control and its slices
  srf_reset_stage u_reset_north (
    .clk     (clk_core),
    .clear_n (reset_root_n),
    .q       (reset_north_n)
  );

  srf_reset_stage u_reset_mem (
    .clk     (clk_core),
    .clear_n (reset_north_n),
    .q       (reset_mem_n)
  );

  srf_reset_stage u_reset_mem_west (
    .clk     (clk_core),
    .clear_n (reset_mem_n),
    .q       (reset_mem_west_n)
  );

  srf_reset_stage u_reset_mem_east (
    .clk     (clk_core),
    .clear_n (reset_mem_n),
    .q       (reset_mem_east_n)
  );

  srf_reset_stage u_reset_mem_control (
    .clk     (clk_core),
    .clear_n (reset_mem_west_n),
    .q       (mem_rst_n)
  );

  for (genvar p = 0; p < 4; p++) begin : g_reset_mem
    srf_reset_stage u_reset_mem_slice (
      .clk     (clk_core),
      .clear_n ((p < 2) ? reset_mem_west_n : reset_mem_east_n),
      .q       (mem_slice_rst_n[p])
    );
  end

  // logic column, to the stream controller and both halves of the register crossing
  srf_reset_stage u_reset_column (
    .clk     (clk_core),
    .clear_n (reset_root_n),
    .q       (reset_column_n)
  );

  srf_reset_stage u_reset_column_mid (
    .clk     (clk_core),
    .clear_n (reset_column_n),
    .q       (reset_column_mid_n)
  );

  srf_reset_stage u_reset_column_late (
    .clk     (clk_core),
    .clear_n (reset_column_mid_n),
    .q       (reset_column_late_n)
  );

  srf_reset_stage u_reset_control (
    .clk     (clk_core),
    .clear_n (reset_column_late_n),
    .q       (control_rst_n)
  );

  // The register port's view of the core reset comes from this leaf as well. Taken from the raw
  // request, it would let the register side send an access while the core half is still held.
  srf_reset_stage u_reset_target (
    .clk     (clk_core),
    .clear_n (reset_column_late_n),
    .q       (target_rst_n)
  );

  // Register port and its core half
  logic        core_req;
  logic        core_we;
  logic [7:0]  core_addr;
  logic [31:0] core_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic        core_err;
  logic        access_valid;
  logic        access_we;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;

  srf_reg_port u_reg_port (
    .clk            (clk_reg),
    .rst_reg_n      (rst_reg_n),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_err        (reg_err),
    .lock           (pll_lock),
    .core_rst_n     (target_rst_n),
    .core_req       (core_req),
    .core_we        (core_we),
    .core_addr      (core_addr),
    .core_wdata     (core_wdata),
    .core_ack       (core_ack),
    .core_rdata     (core_rdata),
    .core_err       (core_err),
    .ref_rst_n      (ref_rst_n),
    .pll_hold       (pll_hold),
    .cfg_toggle     (cfg_toggle),
    .cfg_held       (cfg_held),
    .cfg_held_write (cfg_held_write),
    .cfg_ack        (cfg_ack),
    .cfg_need       (cfg_need)
  );

  srf_reg_target u_reg_target (
    .clk          (clk_core),
    .rst_n        (target_rst_n),
    .req_toggle   (core_req),
    .req_we       (core_we),
    .req_addr     (core_addr),
    .req_wdata    (core_wdata),
    .ack_toggle   (core_ack),
    .resp_rdata   (core_rdata),
    .resp_err     (core_err),
    .access_valid (access_valid),
    .access_we    (access_we),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata)
  );

  // Stream control
  command_t    control_cmd;
  command_t    cmd_mid;
  command_t    part_cmd [4];
  command_t    switch_cmd;
  logic [15:0] active;
  logic [5:0]  busy_part_q [4];
  logic [5:0]  busy_mid_q;
  logic [5:0]  busy_east_q;
  logic [17:0] switch_status_mid_q;
  logic [17:0] switch_status_east_q;
  logic        store_busy;
  logic [15:0] load_records;
  logic [15:0] store_records;
  logic [32:0] mem_status_east_q;
  logic [1:0]  tap_sum [4][5];
  logic [1:0]  fire_mid_q [4][5];

  srf_stream_control u_stream_control (
    .clk           (clk_core),
    .rst_n         (control_rst_n),
    .access_valid  (access_valid),
    .access_we     (access_we),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_done   (access_done),
    .access_rdata  (access_rdata),
    .cmd_valid     (control_cmd.valid),
    .cmd_start     (control_cmd.start),
    .cmd_engine    (control_cmd.engine),
    .cmd_cond      (control_cmd.cond),
    .cmd_base      (control_cmd.base),
    .cmd_length    (control_cmd.length),
    .bank_busy     (busy_east_q),
    .switch_busy   (switch_status_east_q[17:16]),
    .cw_count      (switch_status_east_q[15:0]),
    .store_busy    (mem_status_east_q[32]),
    .load_records  (mem_status_east_q[31:16]),
    .store_records (mem_status_east_q[15:0]),
    .part_fire     (fire_mid_q),
    .active        (active)
  );

  // Command bus along the south channel, one copy beside each partition and the switch
  srf_pipe #(
    .WIDTH ($bits(command_t))
  ) u_cmd_mid (
    .clk (clk_core),
    .d   (control_cmd),
    .q   (cmd_mid)
  );

  for (genvar p = 0; p < 4; p++) begin : g_cmd_part
    srf_pipe #(
      .WIDTH ($bits(command_t))
    ) u_cmd_part (
      .clk (clk_core),
      .d   (cmd_mid),
      .q   (part_cmd[p])
    );
  end

  srf_pipe #(
    .WIDTH ($bits(command_t))
  ) u_cmd_switch (
    .clk (clk_core),
    .d   (cmd_mid),
    .q   (switch_cmd)
  );

  // Status back from the banks, the switch and the memory port. The stages are kept, as
  // srf_pipe's are, so that each stays a register of its own beside its source.
  (* keep *)
  always_ff @(posedge clk_core) begin
    for (int p = 0; p < 4; p++) begin
      busy_part_q[p] <= lane_busy[cluster_of(p, 0)] | lane_busy[cluster_of(p, 1)];
    end
    busy_mid_q           <= busy_part_q[0] | busy_part_q[1] | busy_part_q[2] | busy_part_q[3];
    busy_east_q          <= busy_mid_q;
    switch_status_mid_q  <= {switch_busy, switch_cw_count};
    switch_status_east_q <= switch_status_mid_q;
    mem_status_east_q    <= {store_busy, load_records, store_records};
    fire_mid_q           <= tap_sum;
  end

  // Records moved at the cluster pins
  for (genvar p = 0; p < 4; p++) begin : g_tap
    localparam int C0 = cluster_of(p, 0);
    localparam int C1 = cluster_of(p, 1);

    srf_transfer_tap u_tap (
      .clk        (clk_core),
      .lane0_fire ({cr_valid[C0], wr_valid[C0] & wr_ready[C0], rd_valid[C0] & rd_ready[C0]}),
      .lane1_fire ({cr_valid[C1], wr_valid[C1] & wr_ready[C1], rd_valid[C1] & rd_ready[C1]}),
      .sum        (tap_sum[p])
    );
  end

  // Sequencer status next to the west pins. A conditional read's START raises the switch's
  // stall five cycles after the command leaves the controller (two stages to the switch, one
  // inside it and two to the pin), so seq_active takes five stages as well. A sequencer that
  // requests in the first cycle after the rise then already sees the stall.
  logic [15:0] active_east;
  logic [15:0] active_mid;
  logic [15:0] active_centre;
  logic [15:0] active_west;
  logic        stall_mid;

  srf_pipe #(
    .WIDTH (16)
  ) u_active_east (
    .clk (clk_core),
    .d   (active),
    .q   (active_east)
  );

  srf_pipe #(
    .WIDTH (16)
  ) u_active_mid (
    .clk (clk_core),
    .d   (active_east),
    .q   (active_mid)
  );

  srf_pipe #(
    .WIDTH (16)
  ) u_active_centre (
    .clk (clk_core),
    .d   (active_mid),
    .q   (active_centre)
  );

  srf_pipe #(
    .WIDTH (16)
  ) u_active_west (
    .clk (clk_core),
    .d   (active_centre),
    .q   (active_west)
  );

  srf_pipe #(
    .WIDTH (16)
  ) u_active_pin (
    .clk (clk_core),
    .d   (active_west),
    .q   (seq_active)
  );

  srf_pipe u_stall_mid (
    .clk (clk_core),
    .d   (switch_stall),
    .q   (stall_mid)
  );

  srf_pipe u_stall_pin (
    .clk (clk_core),
    .d   (stall_mid),
    .q   (seq_stall)
  );

  // Memory side
  srf_mem_port u_mem_port (
    .clk           (clk_core),
    .rst_n         (mem_rst_n),
    .slice_rst_n   (mem_slice_rst_n),
    .cmd_valid     (cmd_mid.valid),
    .cmd_start     (cmd_mid.start),
    .cmd_engine    (cmd_mid.engine),
    .cmd_length    (cmd_mid.length),
    .mem_ld_data   (mem_ld_data),
    .mem_ld_valid  (mem_ld_valid),
    .mem_ld_ready  (mem_ld_ready),
    .mem_st_data   (mem_st_data),
    .mem_st_valid  (mem_st_valid),
    .mem_st_ready  (mem_st_ready),
    .mem_st_last   (mem_st_last),
    .lane_ld_data  (lane_ld_data),
    .lane_ld_valid (lane_ld_valid),
    .lane_ld_ready (lane_ld_ready),
    .lane_st_data  (lane_st_data),
    .lane_st_valid (lane_st_valid),
    .lane_st_ready (lane_st_ready),
    .store_busy    (store_busy),
    .load_records  (load_records),
    .store_records (store_records)
  );

  // Partitions
  srf_part u_srf0 (
    .clk              (clk_core),
    .rst_n            (part_rst_n[0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[7:0]),
    .scan_out         (scan_out[7:0]),
    .lane0_index      (3'd0),
    .lane1_index      (3'd1),
    .lane0_rd0_data   (rd_data[0][0]),
    .lane0_rd0_valid  (rd_valid[0][0]),
    .lane0_rd0_ready  (rd_ready[0][0]),
    .lane0_rd1_data   (rd_data[0][1]),
    .lane0_rd1_valid  (rd_valid[0][1]),
    .lane0_rd1_ready  (rd_ready[0][1]),
    .lane0_rd2_data   (rd_data[0][2]),
    .lane0_rd2_valid  (rd_valid[0][2]),
    .lane0_rd2_ready  (rd_ready[0][2]),
    .lane0_wr_data    (wr_data[0]),
    .lane0_wr_valid   (wr_valid[0]),
    .lane0_wr_ready   (wr_ready[0]),
    .lane0_ix0_addr   (ix_addr[0][0]),
    .lane0_ix0_valid  (ix_valid[0][0]),
    .lane0_ix0_ready  (ix_ready[0][0]),
    .lane0_ix0_rdata  (ix_rdata[0][0]),
    .lane0_ix0_rvalid (ix_rvalid[0][0]),
    .lane0_ix1_addr   (ix_addr[0][1]),
    .lane0_ix1_valid  (ix_valid[0][1]),
    .lane0_ix1_ready  (ix_ready[0][1]),
    .lane0_ix1_rdata  (ix_rdata[0][1]),
    .lane0_ix1_rvalid (ix_rvalid[0][1]),
    .lane0_cw_data    (cw_data[0]),
    .lane0_cw_valid   (cw_valid[0]),
    .lane0_cr_req     (cr_req[0]),
    .lane0_cr_data    (cr_data[0]),
    .lane0_cr_valid   (cr_valid[0]),
    .lane1_rd0_data   (rd_data[1][0]),
    .lane1_rd0_valid  (rd_valid[1][0]),
    .lane1_rd0_ready  (rd_ready[1][0]),
    .lane1_rd1_data   (rd_data[1][1]),
    .lane1_rd1_valid  (rd_valid[1][1]),
    .lane1_rd1_ready  (rd_ready[1][1]),
    .lane1_rd2_data   (rd_data[1][2]),
    .lane1_rd2_valid  (rd_valid[1][2]),
    .lane1_rd2_ready  (rd_ready[1][2]),
    .lane1_wr_data    (wr_data[1]),
    .lane1_wr_valid   (wr_valid[1]),
    .lane1_wr_ready   (wr_ready[1]),
    .lane1_ix0_addr   (ix_addr[1][0]),
    .lane1_ix0_valid  (ix_valid[1][0]),
    .lane1_ix0_ready  (ix_ready[1][0]),
    .lane1_ix0_rdata  (ix_rdata[1][0]),
    .lane1_ix0_rvalid (ix_rvalid[1][0]),
    .lane1_ix1_addr   (ix_addr[1][1]),
    .lane1_ix1_valid  (ix_valid[1][1]),
    .lane1_ix1_ready  (ix_ready[1][1]),
    .lane1_ix1_rdata  (ix_rdata[1][1]),
    .lane1_ix1_rvalid (ix_rvalid[1][1]),
    .lane1_cw_data    (cw_data[1]),
    .lane1_cw_valid   (cw_valid[1]),
    .lane1_cr_req     (cr_req[1]),
    .lane1_cr_data    (cr_data[1]),
    .lane1_cr_valid   (cr_valid[1]),
    .sw0_cw_data      (sw_cw_data[0]),
    .sw0_cw_valid     (sw_cw_valid[0]),
    .sw0_wb_data      (sw_wb_data[0]),
    .sw0_wb_valid     (sw_wb_valid[0]),
    .sw0_ex_data      (sw_ex_data[0]),
    .sw0_ex_valid     (sw_ex_valid[0]),
    .sw0_ex_pop       (sw_ex_pop[0]),
    .sw0_cr_req       (sw_cr_req[0]),
    .sw0_cr_data      (sw_cr_data[0]),
    .sw0_cr_valid     (sw_cr_valid[0]),
    .sw1_cw_data      (sw_cw_data[1]),
    .sw1_cw_valid     (sw_cw_valid[1]),
    .sw1_wb_data      (sw_wb_data[1]),
    .sw1_wb_valid     (sw_wb_valid[1]),
    .sw1_ex_data      (sw_ex_data[1]),
    .sw1_ex_valid     (sw_ex_valid[1]),
    .sw1_ex_pop       (sw_ex_pop[1]),
    .sw1_cr_req       (sw_cr_req[1]),
    .sw1_cr_data      (sw_cr_data[1]),
    .sw1_cr_valid     (sw_cr_valid[1]),
    .mem0_ld_data     (lane_ld_data[0]),
    .mem0_ld_valid    (lane_ld_valid[0]),
    .mem0_ld_ready    (lane_ld_ready[0]),
    .mem0_st_data     (lane_st_data[0]),
    .mem0_st_valid    (lane_st_valid[0]),
    .mem0_st_ready    (lane_st_ready[0]),
    .mem1_ld_data     (lane_ld_data[1]),
    .mem1_ld_valid    (lane_ld_valid[1]),
    .mem1_ld_ready    (lane_ld_ready[1]),
    .mem1_st_data     (lane_st_data[1]),
    .mem1_st_valid    (lane_st_valid[1]),
    .mem1_st_ready    (lane_st_ready[1]),
    .cmd_valid        (part_cmd[0].valid),
    .cmd_start        (part_cmd[0].start),
    .cmd_engine       (part_cmd[0].engine),
    .cmd_cond         (part_cmd[0].cond),
    .cmd_base         (part_cmd[0].base),
    .cmd_length       (part_cmd[0].length),
    .lane0_busy       (lane_busy[0]),
    .lane1_busy       (lane_busy[1])
  );

  srf_part u_srf1 (
    .clk              (clk_core),
    .rst_n            (part_rst_n[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[15:8]),
    .scan_out         (scan_out[15:8]),
    .lane0_index      (3'd2),
    .lane1_index      (3'd3),
    .lane0_rd0_data   (rd_data[2][0]),
    .lane0_rd0_valid  (rd_valid[2][0]),
    .lane0_rd0_ready  (rd_ready[2][0]),
    .lane0_rd1_data   (rd_data[2][1]),
    .lane0_rd1_valid  (rd_valid[2][1]),
    .lane0_rd1_ready  (rd_ready[2][1]),
    .lane0_rd2_data   (rd_data[2][2]),
    .lane0_rd2_valid  (rd_valid[2][2]),
    .lane0_rd2_ready  (rd_ready[2][2]),
    .lane0_wr_data    (wr_data[2]),
    .lane0_wr_valid   (wr_valid[2]),
    .lane0_wr_ready   (wr_ready[2]),
    .lane0_ix0_addr   (ix_addr[2][0]),
    .lane0_ix0_valid  (ix_valid[2][0]),
    .lane0_ix0_ready  (ix_ready[2][0]),
    .lane0_ix0_rdata  (ix_rdata[2][0]),
    .lane0_ix0_rvalid (ix_rvalid[2][0]),
    .lane0_ix1_addr   (ix_addr[2][1]),
    .lane0_ix1_valid  (ix_valid[2][1]),
    .lane0_ix1_ready  (ix_ready[2][1]),
    .lane0_ix1_rdata  (ix_rdata[2][1]),
    .lane0_ix1_rvalid (ix_rvalid[2][1]),
    .lane0_cw_data    (cw_data[2]),
    .lane0_cw_valid   (cw_valid[2]),
    .lane0_cr_req     (cr_req[2]),
    .lane0_cr_data    (cr_data[2]),
    .lane0_cr_valid   (cr_valid[2]),
    .lane1_rd0_data   (rd_data[3][0]),
    .lane1_rd0_valid  (rd_valid[3][0]),
    .lane1_rd0_ready  (rd_ready[3][0]),
    .lane1_rd1_data   (rd_data[3][1]),
    .lane1_rd1_valid  (rd_valid[3][1]),
    .lane1_rd1_ready  (rd_ready[3][1]),
    .lane1_rd2_data   (rd_data[3][2]),
    .lane1_rd2_valid  (rd_valid[3][2]),
    .lane1_rd2_ready  (rd_ready[3][2]),
    .lane1_wr_data    (wr_data[3]),
    .lane1_wr_valid   (wr_valid[3]),
    .lane1_wr_ready   (wr_ready[3]),
    .lane1_ix0_addr   (ix_addr[3][0]),
    .lane1_ix0_valid  (ix_valid[3][0]),
    .lane1_ix0_ready  (ix_ready[3][0]),
    .lane1_ix0_rdata  (ix_rdata[3][0]),
    .lane1_ix0_rvalid (ix_rvalid[3][0]),
    .lane1_ix1_addr   (ix_addr[3][1]),
    .lane1_ix1_valid  (ix_valid[3][1]),
    .lane1_ix1_ready  (ix_ready[3][1]),
    .lane1_ix1_rdata  (ix_rdata[3][1]),
    .lane1_ix1_rvalid (ix_rvalid[3][1]),
    .lane1_cw_data    (cw_data[3]),
    .lane1_cw_valid   (cw_valid[3]),
    .lane1_cr_req     (cr_req[3]),
    .lane1_cr_data    (cr_data[3]),
    .lane1_cr_valid   (cr_valid[3]),
    .sw0_cw_data      (sw_cw_data[2]),
    .sw0_cw_valid     (sw_cw_valid[2]),
    .sw0_wb_data      (sw_wb_data[2]),
    .sw0_wb_valid     (sw_wb_valid[2]),
    .sw0_ex_data      (sw_ex_data[2]),
    .sw0_ex_valid     (sw_ex_valid[2]),
    .sw0_ex_pop       (sw_ex_pop[2]),
    .sw0_cr_req       (sw_cr_req[2]),
    .sw0_cr_data      (sw_cr_data[2]),
    .sw0_cr_valid     (sw_cr_valid[2]),
    .sw1_cw_data      (sw_cw_data[3]),
    .sw1_cw_valid     (sw_cw_valid[3]),
    .sw1_wb_data      (sw_wb_data[3]),
    .sw1_wb_valid     (sw_wb_valid[3]),
    .sw1_ex_data      (sw_ex_data[3]),
    .sw1_ex_valid     (sw_ex_valid[3]),
    .sw1_ex_pop       (sw_ex_pop[3]),
    .sw1_cr_req       (sw_cr_req[3]),
    .sw1_cr_data      (sw_cr_data[3]),
    .sw1_cr_valid     (sw_cr_valid[3]),
    .mem0_ld_data     (lane_ld_data[2]),
    .mem0_ld_valid    (lane_ld_valid[2]),
    .mem0_ld_ready    (lane_ld_ready[2]),
    .mem0_st_data     (lane_st_data[2]),
    .mem0_st_valid    (lane_st_valid[2]),
    .mem0_st_ready    (lane_st_ready[2]),
    .mem1_ld_data     (lane_ld_data[3]),
    .mem1_ld_valid    (lane_ld_valid[3]),
    .mem1_ld_ready    (lane_ld_ready[3]),
    .mem1_st_data     (lane_st_data[3]),
    .mem1_st_valid    (lane_st_valid[3]),
    .mem1_st_ready    (lane_st_ready[3]),
    .cmd_valid        (part_cmd[1].valid),
    .cmd_start        (part_cmd[1].start),
    .cmd_engine       (part_cmd[1].engine),
    .cmd_cond         (part_cmd[1].cond),
    .cmd_base         (part_cmd[1].base),
    .cmd_length       (part_cmd[1].length),
    .lane0_busy       (lane_busy[2]),
    .lane1_busy       (lane_busy[3])
  );

  srf_part u_srf2 (
    .clk              (clk_core),
    .rst_n            (part_rst_n[2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[23:16]),
    .scan_out         (scan_out[23:16]),
    .lane0_index      (3'd5),
    .lane1_index      (3'd4),
    .lane0_rd0_data   (rd_data[5][0]),
    .lane0_rd0_valid  (rd_valid[5][0]),
    .lane0_rd0_ready  (rd_ready[5][0]),
    .lane0_rd1_data   (rd_data[5][1]),
    .lane0_rd1_valid  (rd_valid[5][1]),
    .lane0_rd1_ready  (rd_ready[5][1]),
    .lane0_rd2_data   (rd_data[5][2]),
    .lane0_rd2_valid  (rd_valid[5][2]),
    .lane0_rd2_ready  (rd_ready[5][2]),
    .lane0_wr_data    (wr_data[5]),
    .lane0_wr_valid   (wr_valid[5]),
    .lane0_wr_ready   (wr_ready[5]),
    .lane0_ix0_addr   (ix_addr[5][0]),
    .lane0_ix0_valid  (ix_valid[5][0]),
    .lane0_ix0_ready  (ix_ready[5][0]),
    .lane0_ix0_rdata  (ix_rdata[5][0]),
    .lane0_ix0_rvalid (ix_rvalid[5][0]),
    .lane0_ix1_addr   (ix_addr[5][1]),
    .lane0_ix1_valid  (ix_valid[5][1]),
    .lane0_ix1_ready  (ix_ready[5][1]),
    .lane0_ix1_rdata  (ix_rdata[5][1]),
    .lane0_ix1_rvalid (ix_rvalid[5][1]),
    .lane0_cw_data    (cw_data[5]),
    .lane0_cw_valid   (cw_valid[5]),
    .lane0_cr_req     (cr_req[5]),
    .lane0_cr_data    (cr_data[5]),
    .lane0_cr_valid   (cr_valid[5]),
    .lane1_rd0_data   (rd_data[4][0]),
    .lane1_rd0_valid  (rd_valid[4][0]),
    .lane1_rd0_ready  (rd_ready[4][0]),
    .lane1_rd1_data   (rd_data[4][1]),
    .lane1_rd1_valid  (rd_valid[4][1]),
    .lane1_rd1_ready  (rd_ready[4][1]),
    .lane1_rd2_data   (rd_data[4][2]),
    .lane1_rd2_valid  (rd_valid[4][2]),
    .lane1_rd2_ready  (rd_ready[4][2]),
    .lane1_wr_data    (wr_data[4]),
    .lane1_wr_valid   (wr_valid[4]),
    .lane1_wr_ready   (wr_ready[4]),
    .lane1_ix0_addr   (ix_addr[4][0]),
    .lane1_ix0_valid  (ix_valid[4][0]),
    .lane1_ix0_ready  (ix_ready[4][0]),
    .lane1_ix0_rdata  (ix_rdata[4][0]),
    .lane1_ix0_rvalid (ix_rvalid[4][0]),
    .lane1_ix1_addr   (ix_addr[4][1]),
    .lane1_ix1_valid  (ix_valid[4][1]),
    .lane1_ix1_ready  (ix_ready[4][1]),
    .lane1_ix1_rdata  (ix_rdata[4][1]),
    .lane1_ix1_rvalid (ix_rvalid[4][1]),
    .lane1_cw_data    (cw_data[4]),
    .lane1_cw_valid   (cw_valid[4]),
    .lane1_cr_req     (cr_req[4]),
    .lane1_cr_data    (cr_data[4]),
    .lane1_cr_valid   (cr_valid[4]),
    .sw0_cw_data      (sw_cw_data[5]),
    .sw0_cw_valid     (sw_cw_valid[5]),
    .sw0_wb_data      (sw_wb_data[5]),
    .sw0_wb_valid     (sw_wb_valid[5]),
    .sw0_ex_data      (sw_ex_data[5]),
    .sw0_ex_valid     (sw_ex_valid[5]),
    .sw0_ex_pop       (sw_ex_pop[5]),
    .sw0_cr_req       (sw_cr_req[5]),
    .sw0_cr_data      (sw_cr_data[5]),
    .sw0_cr_valid     (sw_cr_valid[5]),
    .sw1_cw_data      (sw_cw_data[4]),
    .sw1_cw_valid     (sw_cw_valid[4]),
    .sw1_wb_data      (sw_wb_data[4]),
    .sw1_wb_valid     (sw_wb_valid[4]),
    .sw1_ex_data      (sw_ex_data[4]),
    .sw1_ex_valid     (sw_ex_valid[4]),
    .sw1_ex_pop       (sw_ex_pop[4]),
    .sw1_cr_req       (sw_cr_req[4]),
    .sw1_cr_data      (sw_cr_data[4]),
    .sw1_cr_valid     (sw_cr_valid[4]),
    .mem0_ld_data     (lane_ld_data[5]),
    .mem0_ld_valid    (lane_ld_valid[5]),
    .mem0_ld_ready    (lane_ld_ready[5]),
    .mem0_st_data     (lane_st_data[5]),
    .mem0_st_valid    (lane_st_valid[5]),
    .mem0_st_ready    (lane_st_ready[5]),
    .mem1_ld_data     (lane_ld_data[4]),
    .mem1_ld_valid    (lane_ld_valid[4]),
    .mem1_ld_ready    (lane_ld_ready[4]),
    .mem1_st_data     (lane_st_data[4]),
    .mem1_st_valid    (lane_st_valid[4]),
    .mem1_st_ready    (lane_st_ready[4]),
    .cmd_valid        (part_cmd[2].valid),
    .cmd_start        (part_cmd[2].start),
    .cmd_engine       (part_cmd[2].engine),
    .cmd_cond         (part_cmd[2].cond),
    .cmd_base         (part_cmd[2].base),
    .cmd_length       (part_cmd[2].length),
    .lane0_busy       (lane_busy[5]),
    .lane1_busy       (lane_busy[4])
  );

  srf_part u_srf3 (
    .clk              (clk_core),
    .rst_n            (part_rst_n[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[31:24]),
    .scan_out         (scan_out[31:24]),
    .lane0_index      (3'd7),
    .lane1_index      (3'd6),
    .lane0_rd0_data   (rd_data[7][0]),
    .lane0_rd0_valid  (rd_valid[7][0]),
    .lane0_rd0_ready  (rd_ready[7][0]),
    .lane0_rd1_data   (rd_data[7][1]),
    .lane0_rd1_valid  (rd_valid[7][1]),
    .lane0_rd1_ready  (rd_ready[7][1]),
    .lane0_rd2_data   (rd_data[7][2]),
    .lane0_rd2_valid  (rd_valid[7][2]),
    .lane0_rd2_ready  (rd_ready[7][2]),
    .lane0_wr_data    (wr_data[7]),
    .lane0_wr_valid   (wr_valid[7]),
    .lane0_wr_ready   (wr_ready[7]),
    .lane0_ix0_addr   (ix_addr[7][0]),
    .lane0_ix0_valid  (ix_valid[7][0]),
    .lane0_ix0_ready  (ix_ready[7][0]),
    .lane0_ix0_rdata  (ix_rdata[7][0]),
    .lane0_ix0_rvalid (ix_rvalid[7][0]),
    .lane0_ix1_addr   (ix_addr[7][1]),
    .lane0_ix1_valid  (ix_valid[7][1]),
    .lane0_ix1_ready  (ix_ready[7][1]),
    .lane0_ix1_rdata  (ix_rdata[7][1]),
    .lane0_ix1_rvalid (ix_rvalid[7][1]),
    .lane0_cw_data    (cw_data[7]),
    .lane0_cw_valid   (cw_valid[7]),
    .lane0_cr_req     (cr_req[7]),
    .lane0_cr_data    (cr_data[7]),
    .lane0_cr_valid   (cr_valid[7]),
    .lane1_rd0_data   (rd_data[6][0]),
    .lane1_rd0_valid  (rd_valid[6][0]),
    .lane1_rd0_ready  (rd_ready[6][0]),
    .lane1_rd1_data   (rd_data[6][1]),
    .lane1_rd1_valid  (rd_valid[6][1]),
    .lane1_rd1_ready  (rd_ready[6][1]),
    .lane1_rd2_data   (rd_data[6][2]),
    .lane1_rd2_valid  (rd_valid[6][2]),
    .lane1_rd2_ready  (rd_ready[6][2]),
    .lane1_wr_data    (wr_data[6]),
    .lane1_wr_valid   (wr_valid[6]),
    .lane1_wr_ready   (wr_ready[6]),
    .lane1_ix0_addr   (ix_addr[6][0]),
    .lane1_ix0_valid  (ix_valid[6][0]),
    .lane1_ix0_ready  (ix_ready[6][0]),
    .lane1_ix0_rdata  (ix_rdata[6][0]),
    .lane1_ix0_rvalid (ix_rvalid[6][0]),
    .lane1_ix1_addr   (ix_addr[6][1]),
    .lane1_ix1_valid  (ix_valid[6][1]),
    .lane1_ix1_ready  (ix_ready[6][1]),
    .lane1_ix1_rdata  (ix_rdata[6][1]),
    .lane1_ix1_rvalid (ix_rvalid[6][1]),
    .lane1_cw_data    (cw_data[6]),
    .lane1_cw_valid   (cw_valid[6]),
    .lane1_cr_req     (cr_req[6]),
    .lane1_cr_data    (cr_data[6]),
    .lane1_cr_valid   (cr_valid[6]),
    .sw0_cw_data      (sw_cw_data[7]),
    .sw0_cw_valid     (sw_cw_valid[7]),
    .sw0_wb_data      (sw_wb_data[7]),
    .sw0_wb_valid     (sw_wb_valid[7]),
    .sw0_ex_data      (sw_ex_data[7]),
    .sw0_ex_valid     (sw_ex_valid[7]),
    .sw0_ex_pop       (sw_ex_pop[7]),
    .sw0_cr_req       (sw_cr_req[7]),
    .sw0_cr_data      (sw_cr_data[7]),
    .sw0_cr_valid     (sw_cr_valid[7]),
    .sw1_cw_data      (sw_cw_data[6]),
    .sw1_cw_valid     (sw_cw_valid[6]),
    .sw1_wb_data      (sw_wb_data[6]),
    .sw1_wb_valid     (sw_wb_valid[6]),
    .sw1_ex_data      (sw_ex_data[6]),
    .sw1_ex_valid     (sw_ex_valid[6]),
    .sw1_ex_pop       (sw_ex_pop[6]),
    .sw1_cr_req       (sw_cr_req[6]),
    .sw1_cr_data      (sw_cr_data[6]),
    .sw1_cr_valid     (sw_cr_valid[6]),
    .mem0_ld_data     (lane_ld_data[7]),
    .mem0_ld_valid    (lane_ld_valid[7]),
    .mem0_ld_ready    (lane_ld_ready[7]),
    .mem0_st_data     (lane_st_data[7]),
    .mem0_st_valid    (lane_st_valid[7]),
    .mem0_st_ready    (lane_st_ready[7]),
    .mem1_ld_data     (lane_ld_data[6]),
    .mem1_ld_valid    (lane_ld_valid[6]),
    .mem1_ld_ready    (lane_ld_ready[6]),
    .mem1_st_data     (lane_st_data[6]),
    .mem1_st_valid    (lane_st_valid[6]),
    .mem1_st_ready    (lane_st_ready[6]),
    .cmd_valid        (part_cmd[3].valid),
    .cmd_start        (part_cmd[3].start),
    .cmd_engine       (part_cmd[3].engine),
    .cmd_cond         (part_cmd[3].cond),
    .cmd_base         (part_cmd[3].base),
    .cmd_length       (part_cmd[3].length),
    .lane0_busy       (lane_busy[7]),
    .lane1_busy       (lane_busy[6])
  );
  // Switch
  cs_switch u_switch (
    .clk            (clk_core),
    .rst_n          (switch_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[39:32]),
    .scan_out       (scan_out[39:32]),
    .cmd_valid      (switch_cmd.valid),
    .cmd_start      (switch_cmd.start),
    .cmd_engine     (switch_cmd.engine),
    .cmd_cond       (switch_cmd.cond),
    .cmd_base       (switch_cmd.base),
    .cmd_length     (switch_cmd.length),
    .lane0_cw_data  (sw_cw_data[0]),
    .lane0_cw_valid (sw_cw_valid[0]),
    .lane0_wb_data  (sw_wb_data[0]),
    .lane0_wb_valid (sw_wb_valid[0]),
    .lane0_ex_data  (sw_ex_data[0]),
    .lane0_ex_valid (sw_ex_valid[0]),
    .lane0_ex_pop   (sw_ex_pop[0]),
    .lane0_cr_req   (sw_cr_req[0]),
    .lane0_cr_data  (sw_cr_data[0]),
    .lane0_cr_valid (sw_cr_valid[0]),
    .lane1_cw_data  (sw_cw_data[1]),
    .lane1_cw_valid (sw_cw_valid[1]),
    .lane1_wb_data  (sw_wb_data[1]),
    .lane1_wb_valid (sw_wb_valid[1]),
    .lane1_ex_data  (sw_ex_data[1]),
    .lane1_ex_valid (sw_ex_valid[1]),
    .lane1_ex_pop   (sw_ex_pop[1]),
    .lane1_cr_req   (sw_cr_req[1]),
    .lane1_cr_data  (sw_cr_data[1]),
    .lane1_cr_valid (sw_cr_valid[1]),
    .lane2_cw_data  (sw_cw_data[2]),
    .lane2_cw_valid (sw_cw_valid[2]),
    .lane2_wb_data  (sw_wb_data[2]),
    .lane2_wb_valid (sw_wb_valid[2]),
    .lane2_ex_data  (sw_ex_data[2]),
    .lane2_ex_valid (sw_ex_valid[2]),
    .lane2_ex_pop   (sw_ex_pop[2]),
    .lane2_cr_req   (sw_cr_req[2]),
    .lane2_cr_data  (sw_cr_data[2]),
    .lane2_cr_valid (sw_cr_valid[2]),
    .lane3_cw_data  (sw_cw_data[3]),
    .lane3_cw_valid (sw_cw_valid[3]),
    .lane3_wb_data  (sw_wb_data[3]),
    .lane3_wb_valid (sw_wb_valid[3]),
    .lane3_ex_data  (sw_ex_data[3]),
    .lane3_ex_valid (sw_ex_valid[3]),
    .lane3_ex_pop   (sw_ex_pop[3]),
    .lane3_cr_req   (sw_cr_req[3]),
    .lane3_cr_data  (sw_cr_data[3]),
    .lane3_cr_valid (sw_cr_valid[3]),
    .lane4_cw_data  (sw_cw_data[4]),
    .lane4_cw_valid (sw_cw_valid[4]),
    .lane4_wb_data  (sw_wb_data[4]),
    .lane4_wb_valid (sw_wb_valid[4]),
    .lane4_ex_data  (sw_ex_data[4]),
    .lane4_ex_valid (sw_ex_valid[4]),
    .lane4_ex_pop   (sw_ex_pop[4]),
    .lane4_cr_req   (sw_cr_req[4]),
    .lane4_cr_data  (sw_cr_data[4]),
    .lane4_cr_valid (sw_cr_valid[4]),
    .lane5_cw_data  (sw_cw_data[5]),
    .lane5_cw_valid (sw_cw_valid[5]),
    .lane5_wb_data  (sw_wb_data[5]),
    .lane5_wb_valid (sw_wb_valid[5]),
    .lane5_ex_data  (sw_ex_data[5]),
    .lane5_ex_valid (sw_ex_valid[5]),
    .lane5_ex_pop   (sw_ex_pop[5]),
    .lane5_cr_req   (sw_cr_req[5]),
    .lane5_cr_data  (sw_cr_data[5]),
    .lane5_cr_valid (sw_cr_valid[5]),
    .lane6_cw_data  (sw_cw_data[6]),
    .lane6_cw_valid (sw_cw_valid[6]),
    .lane6_wb_data  (sw_wb_data[6]),
    .lane6_wb_valid (sw_wb_valid[6]),
    .lane6_ex_data  (sw_ex_data[6]),
    .lane6_ex_valid (sw_ex_valid[6]),
    .lane6_ex_pop   (sw_ex_pop[6]),
    .lane6_cr_req   (sw_cr_req[6]),
    .lane6_cr_data  (sw_cr_data[6]),
    .lane6_cr_valid (sw_cr_valid[6]),
    .lane7_cw_data  (sw_cw_data[7]),
    .lane7_cw_valid (sw_cw_valid[7]),
    .lane7_wb_data  (sw_wb_data[7]),
    .lane7_wb_valid (sw_wb_valid[7]),
    .lane7_ex_data  (sw_ex_data[7]),
    .lane7_ex_valid (sw_ex_valid[7]),
    .lane7_ex_pop   (sw_ex_pop[7]),
    .lane7_cr_req   (sw_cr_req[7]),
    .lane7_cr_data  (sw_cr_data[7]),
    .lane7_cr_valid (sw_cr_valid[7]),
    .stall          (switch_stall),
    .cw_count       (switch_cw_count),
    .busy           (switch_busy)
  );
endmodule
