// Kangaroo-SRF top-level self-checking testbench
`timescale 1ns/1ps

// What the probes of tb/kangaroo_srf_probes.sv record, where that file is compiled beside the
// bench. Each probe enters itself at time zero, so with no probes the lists stay empty.
package srf_probe_pkg;

  // reset release: the edge at which each group's flops first see their reset released
  string release_names [$];
  int release_lead [string];
  realtime release_time [string];

  // load lanes: records held, overruns and the highest fill
  string lane_names [$];
  int lane_bank [string];
  int lane_peak [string];
  string lane_overruns [$];

  // core half of the register crossing: the edges at which it starts an access
  realtime access_times [$];

  // partition pins seen by the memory port's load control, sampled in each core cycle
  int part_probes = 0;
  logic [7:0] load_flags = '0;
  bit load_command = 0;
  bit load_command_start = 0;

  // what each kind of probe saw in the run
  int release_count = 0;
  longint lane_samples = 0;
  int access_count = 0;
  longint part_samples = 0;

  // reset stages whose output did not follow their clear
  int clear_checks = 0;
  string clear_failures [$];

  // write buffers: probes, open cycles judged against a bound and the fewest free places in them,
  // open cycles at free 0, and cycles below the bound
  int buffer_probes = 0;
  longint buffer_samples = 0;
  int buffer_least = 32;
  longint buffer_full = 0;
  string buffer_failures [$];

endpackage

// Inputs of the design, driven by the bench
interface srf_bench_drive;
  logic ref_clk = 0;
  logic reg_clk = 0;
  logic test_clk = 0;
  real ref_scale = 1.0;
  logic rst_core_n = 0;
  logic rst_reg_n = 0;
  logic rst_ref_n = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [39:0] scan_in = '0;
  logic rd_ready [8][3];
  logic [31:0] wr_data [8];
  logic wr_valid [8];
  logic [11:0] ix_addr [8][2];
  logic ix_valid [8][2];
  logic [31:0] cw_data [8];
  logic cw_valid [8];
  logic cr_req [8];
  logic [255:0] mem_ld_data = '0;
  logic mem_ld_valid = 0;
  logic mem_st_ready = 0;
  logic reg_req = 0;
  logic reg_we = 0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
endinterface

// Outputs of the design. Kept apart from the inputs because Verilator does not settle when
// the design drives an interface that a class also writes.
interface srf_bench_sense;
  logic [39:0] scan_out;
  logic core_clk_out;
  logic [31:0] rd_data [8][3];
  logic rd_valid [8][3];
  logic wr_ready [8];
  logic ix_ready [8][2];
  logic [31:0] ix_rdata [8][2];
  logic ix_rvalid [8][2];
  logic [31:0] cr_data [8];
  logic cr_valid [8];
  logic seq_stall;
  logic [15:0] seq_active;
  logic seq_ready;
  logic mem_ld_ready;
  logic [255:0] mem_st_data;
  logic mem_st_valid;
  logic mem_st_last;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic reg_err;
endinterface

module kangaroo_srf_tb;
  import srf_ref_pkg::*;

  srf_bench_drive drive ();
  srf_bench_sense sense ();

  // Design inputs, copied from the drive interface by processes of this module at every change.
  // The simulator (5.046) does not re-evaluate every logic cone that reads an interface member
  // written from a class: in the flattened netlist of the mutant runs an address decode of
  // reg_addr kept its value from time zero. Writes by a module process are scheduled normally.
  logic rst_core_n_pin;
  logic rst_reg_n_pin;
  logic rst_ref_n_pin;
  logic test_mode_pin;
  logic scan_en_pin;
  logic [39:0] scan_in_pin;
  logic [255:0] mem_ld_data_pin;
  logic mem_ld_valid_pin;
  logic mem_st_ready_pin;
  logic reg_req_pin;
  logic reg_we_pin;
  logic [7:0] reg_addr_pin;
  logic [31:0] reg_wdata_pin;
  logic rd_ready_pin [8][3];
  logic [31:0] wr_data_pin [8];
  logic wr_valid_pin [8];
  logic [11:0] ix_addr_pin [8][2];
  logic ix_valid_pin [8][2];
  logic [31:0] cw_data_pin [8];
  logic cw_valid_pin [8];
  logic cr_req_pin [8];

  initial forever begin
    rst_core_n_pin = drive.rst_core_n;
    rst_reg_n_pin = drive.rst_reg_n;
    rst_ref_n_pin = drive.rst_ref_n;
    test_mode_pin = drive.test_mode;
    scan_en_pin = drive.scan_en;
    scan_in_pin = drive.scan_in;
    mem_ld_data_pin = drive.mem_ld_data;
    mem_ld_valid_pin = drive.mem_ld_valid;
    mem_st_ready_pin = drive.mem_st_ready;
    reg_req_pin = drive.reg_req;
    reg_we_pin = drive.reg_we;
    reg_addr_pin = drive.reg_addr;
    reg_wdata_pin = drive.reg_wdata;
    @(drive.rst_core_n or drive.rst_reg_n or drive.rst_ref_n or drive.test_mode or drive.scan_en or drive.scan_in
      or drive.mem_ld_data or drive.mem_ld_valid or drive.mem_st_ready
      or drive.reg_req or drive.reg_we or drive.reg_addr or drive.reg_wdata);
  end

  for (genvar c = 0; c < 8; c++) begin : g_cluster_pins
    initial forever begin
      for (int k = 0; k < 3; k++)
        rd_ready_pin[c][k] = drive.rd_ready[c][k];
      wr_data_pin[c] = drive.wr_data[c];
      wr_valid_pin[c] = drive.wr_valid[c];
      for (int p = 0; p < 2; p++) begin
        ix_addr_pin[c][p] = drive.ix_addr[c][p];
        ix_valid_pin[c][p] = drive.ix_valid[c][p];
      end
      cw_data_pin[c] = drive.cw_data[c];
      cw_valid_pin[c] = drive.cw_valid[c];
      cr_req_pin[c] = drive.cr_req[c];
      @(drive.rd_ready[c][0] or drive.rd_ready[c][1] or drive.rd_ready[c][2] or drive.wr_data[c] or drive.wr_valid[c]
        or drive.ix_addr[c][0] or drive.ix_addr[c][1] or drive.ix_valid[c][0] or drive.ix_valid[c][1]
        or drive.cw_data[c] or drive.cw_valid[c] or drive.cr_req[c]);
    end
  end

`define CLUSTER_PORTS(c) \
    .cl``c``_rd0_data(sense.rd_data[c][0]), .cl``c``_rd0_valid(sense.rd_valid[c][0]), .cl``c``_rd0_ready(rd_ready_pin[c][0]), \
    .cl``c``_rd1_data(sense.rd_data[c][1]), .cl``c``_rd1_valid(sense.rd_valid[c][1]), .cl``c``_rd1_ready(rd_ready_pin[c][1]), \
    .cl``c``_rd2_data(sense.rd_data[c][2]), .cl``c``_rd2_valid(sense.rd_valid[c][2]), .cl``c``_rd2_ready(rd_ready_pin[c][2]), \
    .cl``c``_wr_data(wr_data_pin[c]), .cl``c``_wr_valid(wr_valid_pin[c]), .cl``c``_wr_ready(sense.wr_ready[c]), \
    .cl``c``_ix0_addr(ix_addr_pin[c][0]), .cl``c``_ix0_valid(ix_valid_pin[c][0]), .cl``c``_ix0_ready(sense.ix_ready[c][0]), \
    .cl``c``_ix0_rdata(sense.ix_rdata[c][0]), .cl``c``_ix0_rvalid(sense.ix_rvalid[c][0]), \
    .cl``c``_ix1_addr(ix_addr_pin[c][1]), .cl``c``_ix1_valid(ix_valid_pin[c][1]), .cl``c``_ix1_ready(sense.ix_ready[c][1]), \
    .cl``c``_ix1_rdata(sense.ix_rdata[c][1]), .cl``c``_ix1_rvalid(sense.ix_rvalid[c][1]), \
    .cl``c``_cw_data(cw_data_pin[c]), .cl``c``_cw_valid(cw_valid_pin[c]), \
    .cl``c``_cr_req(cr_req_pin[c]), .cl``c``_cr_data(sense.cr_data[c]), .cl``c``_cr_valid(sense.cr_valid[c]),

  kangaroo_srf dut (
    `CLUSTER_PORTS(0)
    `CLUSTER_PORTS(1)
    `CLUSTER_PORTS(2)
    `CLUSTER_PORTS(3)
    `CLUSTER_PORTS(4)
    `CLUSTER_PORTS(5)
    `CLUSTER_PORTS(6)
    `CLUSTER_PORTS(7)
    .seq_stall(sense.seq_stall),
    .seq_active(sense.seq_active),
    .seq_ready(sense.seq_ready),
    .mem_ld_data(mem_ld_data_pin),
    .mem_ld_valid(mem_ld_valid_pin),
    .mem_ld_ready(sense.mem_ld_ready),
    .mem_st_data(sense.mem_st_data),
    .mem_st_valid(sense.mem_st_valid),
    .mem_st_ready(mem_st_ready_pin),
    .mem_st_last(sense.mem_st_last),
    .reg_req(reg_req_pin),
    .reg_we(reg_we_pin),
    .reg_addr(reg_addr_pin),
    .reg_wdata(reg_wdata_pin),
    .reg_ack(sense.reg_ack),
    .reg_rdata(sense.reg_rdata),
    .reg_err(sense.reg_err),
    .ref_clk(drive.ref_clk),
    .reg_clk(drive.reg_clk),
    .test_clk(drive.test_clk),
    .rst_core_n(rst_core_n_pin),
    .rst_reg_n(rst_reg_n_pin),
    .rst_ref_n(rst_ref_n_pin),
    .test_mode(test_mode_pin),
    .scan_en(scan_en_pin),
    .scan_in(scan_in_pin),
    .scan_out(sense.scan_out),
    .core_clk_out(sense.core_clk_out)
  );

`undef CLUSTER_PORTS

  // Bench state, port models, scoreboard and test programs. Class methods are compiled once
  // each, where module tasks would be inlined at every call.
  class srf_bench;
    localparam real REG_PERIOD = 5.0;
    localparam real TEST_PERIOD = 10.0;
    localparam real RESET_MIN_NS = 40.0;

    // Handshake outputs may still move while the reset tree drains after seq_ready falls.
    localparam int RESET_SETTLE_CYCLES = 16;

    localparam int INDEX_LATENCY = 6;
    localparam int COND_LATENCY = 8;
    localparam int REG_TIMEOUT = 100;

    // records of the load that fills one bank's lane beside that cluster's streams
    localparam int LOCKSTEP_LOAD = 1024 + 3;

    localparam int IDLE = 0;
    localparam int STARTING = 1;
    localparam int ACTIVE = 2;
    localparam int STOPPING = 3;
    localparam int ENDED = 4;

    virtual srf_bench_drive drive;
    virtual srf_bench_sense sense;

    // run control and failure reporting

    int seed = 1;
    real ref_period = 8.0;
    int errors = 0;
    bit trace = 0;
    srf_ref_model model = new();

    // Failures of one kind are printed a few times and then only counted, so that one fault
    // does not hide the others.
    int kind_errors [string];

    function void fail(string message, string kind = "");
      errors++;
      if (kind == "")
        kind = message;
      if (!kind_errors.exists(kind))
        kind_errors[kind] = 0;
      kind_errors[kind]++;
      if ((kind_errors[kind] <= 4 && kind_errors.num() <= 100) || trace)
        $display("BENCH FAIL %0.1f ns cycle %0d: %s", $realtime, cycle, message);
    endfunction

    function void fail_summary();
      foreach (kind_errors[kind])
        if (kind_errors[kind] > 4)
          $display("BENCH FAIL %0d failures of kind '%s'", kind_errors[kind], kind);
    endfunction

    function void note(string message);
      $display("[%0.1f ns cycle %0d] %s", $realtime, cycle, message);
    endfunction

    // core-side state

    int cycle = 0;
    bit checks_on = 0;
    int cycles_down = 0;
    int reset_epoch = 0;
    int core_resets_seen = 0;
    bit core_reset_expected = 0;
    event cycle_done;

    int stream_state [DESCRIPTORS];
    int rise_cycle [DESCRIPTORS];
    logic [15:0] active_prev = '0;

    // engine owners (descriptor or -1)
    int read_owner [3] = '{-1, -1, -1};
    int write_owner = -1;
    int cond_write_owner = -1;
    int cond_read_owner = -1;
    int load_owner = -1;
    int store_owner = -1;

    // records that a running write stream targets read as either value
    bit volatile_record [BANKS][BANK_RECORDS];

    // read streams
    int rd_mode [3] = '{0, 0, 0};
    int rd_percent = 100;
    int rd_position [8][3];
    int rd_last_cycle = -1;

    // write stream
    int wr_mode = 0;
    int wr_percent = 100;
    bit wr_overdrive = 0;
    int wr_position [8];
    bit wr_pending [8];
    int wr_last_cycle = -1;

    // index ports
    typedef struct {
      int address;
      logic [31:0] value;
      bit care;
      int accept_cycle;
      int latency_limit;
    } index_request_t;

    int ix_mode = 0;
    int ix_pattern = 0;
    int ix_low_line = 0;
    int ix_lines = 768;
    int ix_remaining [8][2];
    int ix_issued [8][2];
    bit ix_pending [8][2];
    int ix_latency_limit = 0;
    int ix_percent = 100;
    index_request_t ix_outstanding [8][2][$];
    int ix_first_accept = -1;
    int ix_last_accept = -1;
    int ix_accepted = 0;
    int ix_returned = 0;
    int ix_max_latency = 0;
    int ix_fixed_address [8][2];
    logic [7:0] ix_cluster_mask = 8'hff;
    int ix_sub = 0;

    // clusters that take read records and send write records
    logic [7:0] stream_cluster_mask = 8'hff;

    // conditional write
    int cw_mode = 0;
    int cw_percent = 100;
    logic [7:0] cw_script [$];
    logic [31:0] cw_maybe [$];
    int cw_first_cycle = -1;
    int cw_last_cycle = -1;

    // conditional read
    int cr_mode = 0;
    int cr_percent = 100;
    logic [7:0] cr_script [$];
    bit stall_prev = 0;
    int cr_hold_cycles = 0;
    int cr_slot_cycle [16];
    bit cr_slot_expect [16][8];
    bit cr_slot_care [16][8];
    logic [31:0] cr_slot_value [16][8];
    bit cr_slot_known [16][8];
    int cr_first_cycle = -1;
    int cr_last_cycle = -1;
    int cr_delivered = 0;
    int cr_maybe = 0;
    int stall_cycles = 0;
    int stall_cycles_mid = 0;
    int stall_release_cycle = -100;

    // memory load and store
    int ld_mode = 0;
    int ld_percent = 100;
    logic [255:0] ld_beat [$];
    int ld_index = 0;
    bit ld_pending = 0;
    int ld_held_low = 0;
    int ld_phase = 0;
    int ld_delay = 0;
    int st_mode = 0;
    int st_percent = 100;
    int st_phase = 0;
    int st_index = 0;
    int st_first_cycle = -1;
    int st_last_cycle = -1;
    int ld_first_cycle = -1;
    int ld_last_cycle = -1;
    int st_gaps = 0;
    int st_first_gap = -1;

    // index reads that follow a memory stream's lines: the load's line that many lines back, or
    // the store's that many lines ahead
    int ix_lag = 0;

    // A store STOP is watched for a beat after mem_st_valid has fallen
    bit st_stop_watch = 0;
    bit st_valid_fell = 0;

    // reset probes: valid inputs held high whatever runs, and the first cycle out of reset
    bit force_valid = 0;
    bit check_first_cycle = 0;
    int first_cycles_checked = 0;
    int up_cycle = 0;
    bit first_ready_noted = 0;

    // Every index port holds a read of a known record while the core is in reset, so the first
    // cycle out of reset takes sixteen reads, each checked for its data within INDEX_LATENCY.
    bit first_reads_on = 1;
    bit ix_first_read [8][2];
    int first_reads_checked = 0;

    // A core register write raised in the first cycle out of reset, which must succeed
    bit first_access_on = 0;
    int first_accesses_checked = 0;
    int first_access_count = 0;

    // reset release edges judged, and the groups probed
    int release_checks = 0;
    int release_groups = 0;

    // register port
    bit reg_expect_ack = 0;
    real reg_req_fell = -100.0;
    bit reg_monitor_on = 0;

    // A request that is high when rst_reg_n asserts, as the pin rules judge it at the assertion.
    // It is dropped when the port sampled it high at an earlier edge, and kept for S after the
    // release when it was low at the last edge. Within a flop's window of the edge that decides,
    // either may happen.
    localparam int HELD_NONE = 0;
    localparam int HELD_DROPPED = 1;
    localparam int HELD_KEPT = 2;
    localparam int HELD_EITHER = 3;
    int held_request = HELD_NONE;
    realtime reg_reset_fell = -1.0;
    realtime reg_reset_rose = -1.0;

    function new(virtual srf_bench_drive drive, virtual srf_bench_sense sense);
      this.drive = drive;
      this.sense = sense;
      for (int d = 0; d < DESCRIPTORS; d++) begin
        stream_state[d] = IDLE;
        rise_cycle[d] = -1;
      end
      for (int c = 0; c < 8; c++) begin
        drive.wr_data[c] = '0;
        drive.wr_valid[c] = 0;
        wr_position[c] = 0;
        wr_pending[c] = 0;
        drive.cw_data[c] = '0;
        drive.cw_valid[c] = 0;
        drive.cr_req[c] = 0;
        for (int k = 0; k < 3; k++) begin
          drive.rd_ready[c][k] = 0;
          rd_position[c][k] = 0;
        end
        for (int p = 0; p < 2; p++) begin
          drive.ix_addr[c][p] = '0;
          drive.ix_valid[c][p] = 0;
          ix_first_read[c][p] = 0;
          ix_remaining[c][p] = 0;
          ix_issued[c][p] = 0;
          ix_pending[c][p] = 0;
          ix_fixed_address[c][p] = -1;
        end
      end
      for (int s = 0; s < 16; s++)
        cr_slot_cycle[s] = -100;
      foreach (volatile_record[b, j])
        volatile_record[b][j] = 0;
    endfunction

    function bit chance(int percent);
      return ($urandom % 100) < percent;
    endfunction

    function bit record_care(int bank, int local_record);
      return model.is_known(bank, local_record) && !volatile_record[bank][local_record];
    endfunction

    function void mark_volatile(int base, int records, bit value);
      for (int i = 0; i < records; i++)
        volatile_record[record_bank(i)][record_local(base, i)] = value;
    endfunction

    // ------------------------------------------------------------------
    // driving, at each falling edge of core_clk_out

    function int index_address(int c, int p);
      int sub;
      int line;
      int rotation;
      if (ix_fixed_address[c][p] >= 0)
        return ix_fixed_address[c][p];
      rotation = ix_issued[c][p];
      case (ix_pattern)
        1: sub = rotation % 4;
        2: sub = $urandom % 4;
        5: sub = ix_sub;
        3, 4: begin
          int target;
          target = 0;
          if (ix_pattern == 3 && load_owner >= 0)
            target = model.run_base[load_owner] + ld_index / 4 - ix_lag;
          if (ix_pattern == 4 && store_owner >= 0)
            target = model.run_base[store_owner] + st_index / 4 + ix_lag;
          sub = ((target - ix_low_line) % 4 + 4) % 4;
        end
        default: begin
          // The ports drift apart when one is held, so a read that would meet the other port's
          // waiting request on its sub-bank moves to the next one.
          sub = (rotation + 2 * p) % 4;
          if (ix_pending[c][1 - p] && sub_bank(drive.ix_addr[c][1 - p]) == (ix_low_line + sub) % 4)
            sub = (sub + 1) % 4;
        end
      endcase
      line = ix_low_line + 4 * ($urandom % (ix_lines / 4)) + sub;
      return 4 * (line % BANK_LINES) + $urandom % 4;
    endfunction

    // Records 0 to 63 of every bank, on sub-bank 2c+p mod 4, so the two reads of a bank never meet.
    function int first_read_address(int c, int p);
      return 8 * c + 4 * p + (c + p) % 4;
    endfunction

    function void drive_inputs();
      logic [7:0] flags;

      // read streams
      for (int k = 0; k < 3; k++)
        for (int c = 0; c < 8; c++)
          drive.rd_ready[c][k] = stream_cluster_mask[c] && ((rd_mode[k] == 1) || (rd_mode[k] == 2 && chance(rd_percent)));

      // write stream
      for (int c = 0; c < 8; c++) begin
        if (!wr_pending[c] && wr_mode != 0 && write_owner >= 0 && stream_state[write_owner] >= ACTIVE
            && stream_cluster_mask[c]) begin
          if ((wr_overdrive || wr_position[c] < model.bank_share(write_owner, c)) && (wr_mode == 1 || chance(wr_percent))) begin
            wr_pending[c] = 1;
            drive.wr_data[c] = $urandom;
          end
        end
        drive.wr_valid[c] = wr_pending[c];
      end

      // index ports
      for (int c = 0; c < 8; c++)
        for (int p = 0; p < 2; p++) begin
          if (first_reads_on && checks_on && sense.seq_ready !== 1'b1) begin
            ix_pending[c][p] = 1;
            ix_first_read[c][p] = 1;
            drive.ix_addr[c][p] = 12'(first_read_address(c, p));
          end
          if (!ix_pending[c][p] && ix_mode != 0 && ix_remaining[c][p] > 0 && chance(ix_percent)
              && ix_cluster_mask[c]) begin
            ix_pending[c][p] = 1;
            drive.ix_addr[c][p] = 12'(index_address(c, p));
          end
          drive.ix_valid[c][p] = ix_pending[c][p];
        end

      // conditional write
      if (cw_script.size() > 0)
        flags = cw_script.pop_front();
      else
        for (int c = 0; c < 8; c++)
          flags[c] = (cw_mode == 1) || (cw_mode == 2 && chance(cw_percent));
      if (cond_write_owner >= 0 && stream_state[cond_write_owner] == STARTING)
        flags = '0;
      for (int c = 0; c < 8; c++) begin
        drive.cw_valid[c] = flags[c];
        drive.cw_data[c] = $urandom;
      end

      // conditional read, holding back in the cycle after a sampled stall
      if (cr_script.size() > 0)
        flags = cr_script.pop_front();
      else
        for (int c = 0; c < 8; c++)
          flags[c] = (cr_mode == 1) || (cr_mode == 2 && chance(cr_percent)) || (cr_mode == 3 && cycle % 2 == 0);
      if (cond_read_owner >= 0 && (stream_state[cond_read_owner] == STARTING
          || (stream_state[cond_read_owner] == ACTIVE && cycle <= rise_cycle[cond_read_owner] + cr_hold_cycles)))
        flags = '0;
      if (stall_prev)
        flags = '0;
      for (int c = 0; c < 8; c++)
        drive.cr_req[c] = flags[c];

      // memory load, each beat held until the rising edge that moves it
      if (!ld_pending && ld_mode != 0 && load_owner >= 0
          && (stream_state[load_owner] >= ACTIVE || (ld_mode >= 3 && stream_state[load_owner] == STARTING))
          && ld_index < ld_beat.size() && (ld_mode != 2 || chance(ld_percent))
          && (ld_delay == 0 || (stream_state[load_owner] == ACTIVE && cycle >= rise_cycle[load_owner] + ld_delay))) begin
        ld_pending = 1;
        drive.mem_ld_data = ld_beat[ld_index];
      end
      drive.mem_ld_valid = ld_pending && (ld_mode != 4 || (cycle + ld_phase) % 2 == 0);

      // memory store
      drive.mem_st_ready = (st_mode == 1) || (st_mode == 2 && chance(st_percent)) || (st_mode == 3 && (cycle + st_phase) % 2 == 0);

      if (force_valid) begin
        for (int c = 0; c < 8; c++) begin
          drive.wr_valid[c] = 1;
          drive.wr_data[c] = $urandom;
        end
        drive.mem_ld_valid = 1;
        drive.mem_ld_data = {8{$urandom}};
      end
    endfunction

    // ------------------------------------------------------------------
    // sampling and checking

    function void flush_core_state();
      for (int d = 0; d < DESCRIPTORS; d++)
        if (stream_state[d] != IDLE && stream_state[d] != ENDED)
          stream_state[d] = ENDED;
      for (int k = 0; k < 3; k++)
        read_owner[k] = -1;
      write_owner = -1;
      cond_write_owner = -1;
      cond_read_owner = -1;
      load_owner = -1;
      store_owner = -1;
      foreach (volatile_record[b, j])
        volatile_record[b][j] = 0;
      model.reset_core();
      for (int c = 0; c < 8; c++) begin
        wr_pending[c] = 0;
        for (int p = 0; p < 2; p++) begin
          ix_outstanding[c][p].delete();
          ix_pending[c][p] = 0;
          ix_first_read[c][p] = 0;
        end
      end
      for (int s = 0; s < 16; s++)
        cr_slot_cycle[s] = -100;
      cw_maybe.delete();
      ld_pending = 0;
      drive.mem_ld_valid = 0;
      active_prev = '0;
      stall_prev = 0;
    endfunction

    // seq_ready falls without a core clock edge, so the state is flushed at once.
    function void seq_ready_fell();
      if (checks_on) begin
        reset_epoch++;
        core_resets_seen++;
        if (!core_reset_expected)
          fail("seq_ready fell without a reset, reconfiguration or loss of lock");
        flush_core_state();
      end
    endfunction

    function void check_outputs_idle(string when);
      for (int c = 0; c < 8; c++) begin
        for (int k = 0; k < 3; k++)
          if (sense.rd_valid[c][k] !== 1'b0)
            fail($sformatf("cl%0d_rd%0d_valid is %b %s", c, k, sense.rd_valid[c][k], when), "outputs in reset");
        if (sense.wr_ready[c] !== 1'b0)
          fail($sformatf("cl%0d_wr_ready is %b %s", c, sense.wr_ready[c], when), "outputs in reset");
        for (int p = 0; p < 2; p++) begin
          if (sense.ix_ready[c][p] !== 1'b0)
            fail($sformatf("cl%0d_ix%0d_ready is %b %s", c, p, sense.ix_ready[c][p], when), "outputs in reset");
          if (sense.ix_rvalid[c][p] !== 1'b0)
            fail($sformatf("cl%0d_ix%0d_rvalid is %b %s", c, p, sense.ix_rvalid[c][p], when), "outputs in reset");
        end
        if (sense.cr_valid[c] !== 1'b0)
          fail($sformatf("cl%0d_cr_valid is %b %s", c, sense.cr_valid[c], when), "outputs in reset");
      end
      if (sense.mem_ld_ready !== 1'b0)
        fail($sformatf("mem_ld_ready is %b %s", sense.mem_ld_ready, when), "outputs in reset");
      if (sense.mem_st_valid !== 1'b0)
        fail($sformatf("mem_st_valid is %b %s", sense.mem_st_valid, when), "outputs in reset");
      if (sense.seq_stall !== 1'b0)
        fail($sformatf("seq_stall is %b %s", sense.seq_stall, when), "outputs in reset");
      if (sense.seq_active !== 16'd0)
        fail($sformatf("seq_active is %h %s", sense.seq_active, when), "outputs in reset");
    endfunction

    function void sample_read_streams();
      for (int k = 0; k < 3; k++)
        for (int c = 0; c < 8; c++) begin
          int d;
          int local_record;
          if (sense.rd_valid[c][k] !== 1'b1)
            continue;
          d = read_owner[k];
          if (d < 0) begin
            fail($sformatf("cl%0d_rd%0d_valid with no sequential read on the buffer", c, k));
            continue;
          end
          if (rd_position[c][k] >= model.bank_share(d, c)) begin
            fail($sformatf("cl%0d_rd%0d_valid past the bank's share of %0d", c, k, model.bank_share(d, c)));
            continue;
          end
          if (drive.rd_ready[c][k] !== 1'b1)
            continue;
          local_record = model.bank_location(d, c, rd_position[c][k]);
          if (record_care(c, local_record) && sense.rd_data[c][k] !== model.read_record(c, local_record))
            fail($sformatf("cl%0d_rd%0d record %0d (bank record %0d): %h, expected %h", c, k,
                           rd_position[c][k], local_record, sense.rd_data[c][k], model.read_record(c, local_record)), "read stream data");
          rd_position[c][k]++;
          model.seq_read_taken(d, c);
          rd_last_cycle = cycle;
        end
    endfunction

    function void sample_write_stream();
      for (int c = 0; c < 8; c++) begin
        int d;
        if (sense.wr_ready[c] !== 1'b1)
          continue;
        d = write_owner;
        if (d < 0) begin
          fail($sformatf("cl%0d_wr_ready with no sequential write", c));
          continue;
        end
        if (wr_position[c] >= model.bank_share(d, c)) begin
          fail($sformatf("cl%0d_wr_ready after the bank's share of %0d is complete", c, model.bank_share(d, c)));
          continue;
        end
        if (drive.wr_valid[c] !== 1'b1)
          continue;
        void'(model.seq_write(d, c, drive.wr_data[c]));
        wr_position[c]++;
        wr_pending[c] = 0;
        wr_last_cycle = cycle;
      end
    endfunction

    function void sample_index_ports();
      for (int c = 0; c < 8; c++)
        for (int p = 0; p < 2; p++) begin
          if (sense.ix_rvalid[c][p] === 1'b1) begin
            if (ix_outstanding[c][p].size() == 0)
              fail($sformatf("cl%0d_ix%0d_rvalid with no request outstanding", c, p));
            else begin
              index_request_t request;
              int latency;
              request = ix_outstanding[c][p].pop_front();
              latency = cycle - request.accept_cycle;
              if (latency > ix_max_latency)
                ix_max_latency = latency;
              if (request.care && sense.ix_rdata[c][p] !== request.value)
                fail($sformatf("cl%0d_ix%0d read of record %0d: %h, expected %h", c, p,
                               request.address, sense.ix_rdata[c][p], request.value), "index data");
              if (request.latency_limit > 0)
                assert (latency <= request.latency_limit)
                else fail($sformatf("cl%0d_ix%0d read of record %0d took %0d cycles, limit %0d",
                                    c, p, request.address, latency, request.latency_limit), "index latency");
              ix_returned++;
              if (trace)
                note($sformatf("cl%0d_ix%0d returned %h for record %0d after %0d cycles", c, p,
                               sense.ix_rdata[c][p], request.address, latency));
            end
          end
          if (drive.ix_valid[c][p] && sense.ix_ready[c][p] === 1'b1) begin
            index_request_t request;
            request.address = drive.ix_addr[c][p];
            request.value = model.read_record(c, request.address);
            request.care = record_care(c, request.address);
            request.accept_cycle = cycle;
            request.latency_limit = ix_latency_limit;
            if (ix_first_read[c][p]) begin
              request.latency_limit = INDEX_LATENCY;
              if (!request.care)
                fail($sformatf("cl%0d_ix%0d first read out of reset is of record %0d, which the model does not know",
                               c, p, request.address), "first read of an unknown record");
              ix_first_read[c][p] = 0;
              first_reads_checked++;
            end
            ix_outstanding[c][p].push_back(request);
            ix_pending[c][p] = 0;
            ix_issued[c][p]++;
            if (ix_remaining[c][p] > 0)
              ix_remaining[c][p]--;
            if (ix_first_accept < 0)
              ix_first_accept = cycle;
            ix_last_accept = cycle;
            ix_accepted++;
          end
        end
    endfunction

    function void sample_cond_write();
      int d;
      d = cond_write_owner;
      for (int c = 0; c < 8; c++) begin
        if (!drive.cw_valid[c])
          continue;
        if (d < 0)
          continue;
        if (stream_state[d] == ACTIVE) begin
          if (model.cond_write_append(d, drive.cw_data[c])) begin
            if (cw_first_cycle < 0)
              cw_first_cycle = cycle;
            cw_last_cycle = cycle;
          end
        end
        else if (stream_state[d] == STOPPING)
          cw_maybe.push_back(drive.cw_data[c]);
      end
    endfunction

    function void sample_cond_read();
      int slot;
      int d;

      // results of the requests COND_LATENCY cycles ago
      slot = (cycle - COND_LATENCY) % 16;
      for (int c = 0; c < 8; c++) begin
        bit expect_valid;
        bit care;
        expect_valid = 0;
        care = 1;
        if (cr_slot_cycle[slot] == cycle - COND_LATENCY) begin
          expect_valid = cr_slot_expect[slot][c];
          care = cr_slot_care[slot][c];
        end
        if (!care)
          continue;
        if (sense.cr_valid[c] !== expect_valid)
          fail($sformatf("cl%0d_cr_valid is %b, expected %b for cycle %0d", c, sense.cr_valid[c], expect_valid,
                         cycle - COND_LATENCY), "conditional read valid");
        else if (expect_valid) begin
          cr_delivered++;
          if (cr_first_cycle < 0)
            cr_first_cycle = cycle;
          cr_last_cycle = cycle;
          if (cr_slot_known[slot][c] && sense.cr_data[c] !== cr_slot_value[slot][c])
            fail($sformatf("cl%0d_cr_data is %h, expected %h for cycle %0d", c, sense.cr_data[c], cr_slot_value[slot][c],
                           cycle - COND_LATENCY), "conditional read data");
        end
      end

      // this cycle's requests, served in cluster order
      slot = cycle % 16;
      cr_slot_cycle[slot] = cycle;
      d = cond_read_owner;
      for (int c = 0; c < 8; c++) begin
        cr_slot_expect[slot][c] = 0;
        cr_slot_care[slot][c] = 1;
        cr_slot_value[slot][c] = '0;
        cr_slot_known[slot][c] = 0;
        if (!drive.cr_req[c])
          continue;
        if (stall_prev)
          fail("bench raised cr_req in the cycle after a sampled stall");
        if (d < 0)
          continue;
        if (stream_state[d] == ACTIVE) begin
          bit valid;
          bit known;
          logic [31:0] value;
          int index;
          index = model.moved[d];
          model.cond_read_next(d, valid, value, known);
          cr_slot_expect[slot][c] = valid;
          cr_slot_value[slot][c] = value;
          cr_slot_known[slot][c] = valid && known
                                   && !volatile_record[record_bank(index)][record_local(model.run_base[d], index)];
        end
        else begin
          cr_slot_care[slot][c] = 0;
          cr_maybe++;
        end
      end

      // stall
      if (sense.seq_stall === 1'b1) begin
        stall_cycles++;
        if (d >= 0 && stream_state[d] == ACTIVE && model.moved[d] > 64 && model.moved[d] < model.run_length[d] - 64)
          stall_cycles_mid++;
        if (d < 0 && cycle > stall_release_cycle + 4)
          fail("seq_stall with no conditional read running");
      end
      if (trace && (sense.seq_stall === 1'b1) != stall_prev)
        note($sformatf("seq_stall %b", sense.seq_stall));
      stall_prev = (sense.seq_stall === 1'b1);
    endfunction

    function void sample_memory();
      int d;

      d = load_owner;
      if (d >= 0 && ld_pending && drive.mem_ld_valid && ld_index > 0 && sense.mem_ld_ready !== 1'b1)
        ld_held_low++;
      if (sense.mem_ld_ready === 1'b1) begin
        if (d < 0)
          fail("mem_ld_ready with no memory load");
        else if (ld_beat.size() > 0 && ld_index >= ld_beat.size())
          fail($sformatf("mem_ld_ready high after the last of %0d beats", ld_beat.size()), "load ready after the last beat");
        else if (ld_pending && drive.mem_ld_valid) begin
          model.load_beat(d, ld_index, drive.mem_ld_data);
          if (ld_first_cycle < 0)
            ld_first_cycle = cycle;
          ld_last_cycle = cycle;
          if (trace && (ld_index % 128 == 0 || ld_index + 1 == ld_beat.size()))
            note($sformatf("load beat %0d of %0d", ld_index, ld_beat.size()));
          ld_index++;
          ld_pending = 0;
        end
      end

      d = store_owner;
      if (d >= 0 && stream_state[d] == ACTIVE && st_index > 0 && st_index < model.beats(d) && drive.mem_st_ready
          && sense.mem_st_valid !== 1'b1) begin
        if (st_gaps == 0)
          st_first_gap = st_index;
        st_gaps++;
      end
      if (st_stop_watch && d >= 0 && stream_state[d] == STOPPING) begin
        if (sense.mem_st_valid !== 1'b1)
          st_valid_fell = 1;
        else if (st_valid_fell)
          fail($sformatf("store beat %0d after mem_st_valid fell at the STOP", st_index), "store beat after its STOP");
      end
      if (sense.mem_st_valid === 1'b1) begin
        if (d < 0)
          fail("mem_st_valid with no memory store");
        else if (st_index >= model.beats(d))
          fail($sformatf("mem_st_valid past the %0d beats of the store", model.beats(d)));
        else if (drive.mem_st_ready) begin
          logic [255:0] expected;
          logic [7:0] known_mask;
          model.store_beat(d, st_index, expected, known_mask);
          for (int b = 0; b < BANKS; b++) begin
            int index;
            index = 8 * st_index + b;
            if (index < model.run_length[d] && volatile_record[b][record_local(model.run_base[d], index)])
              known_mask[b] = 0;
            if (known_mask[b] && sense.mem_st_data[32*b +: 32] !== expected[32*b +: 32])
              fail($sformatf("mem_st_data beat %0d bank %0d: %h, expected %h", st_index, b,
                             sense.mem_st_data[32*b +: 32], expected[32*b +: 32]), "store data");
          end
          if (sense.mem_st_last !== (st_index == model.beats(d) - 1))
            fail($sformatf("mem_st_last is %b on beat %0d of %0d", sense.mem_st_last, st_index, model.beats(d)));
          if (trace && stream_state[d] == STOPPING)
            note($sformatf("store beat %0d taken after STOP", st_index));
          model.store_taken(d, st_index);
          st_index++;
          if (st_first_cycle < 0)
            st_first_cycle = cycle;
          st_last_cycle = cycle;
        end
      end
    endfunction

    function void release_engines(int d);
      for (int k = 0; k < 3; k++)
        if (read_owner[k] == d)
          read_owner[k] = -1;
      if (write_owner == d)
        write_owner = -1;
      if (cond_write_owner == d)
        cond_write_owner = -1;
      if (cond_read_owner == d) begin
        cond_read_owner = -1;
        stall_release_cycle = cycle;
      end
      if (load_owner == d) begin
        load_owner = -1;
        ld_pending = 0;
      end
      if (store_owner == d)
        store_owner = -1;
    endfunction

    function void sample_active();
      for (int d = 0; d < DESCRIPTORS; d++) begin
        bit now;
        now = (sense.seq_active[d] === 1'b1);
        if (now && !active_prev[d]) begin
          if (trace)
            note($sformatf("seq_active[%0d] rose", d));
          if (stream_state[d] == STARTING) begin
            stream_state[d] = ACTIVE;
            rise_cycle[d] = cycle;
          end
          else
            fail($sformatf("seq_active[%0d] rose for a descriptor that was not started", d));
        end
        if (!now && active_prev[d]) begin
          if (trace)
            note($sformatf("seq_active[%0d] fell", d));
          if (stream_state[d] == ACTIVE && !model.all_moved(d))
            fail($sformatf("seq_active[%0d] fell after %0d of %0d records", d, model.moved[d], model.run_length[d]));
          if (stream_state[d] == ACTIVE || stream_state[d] == STOPPING) begin
            stream_state[d] = ENDED;
            model.active[d] = 0;
            release_engines(d);
          end
        end
        active_prev[d] = now;
      end
    endfunction

    task core_cycle();
      logic [258:0] memory_outputs;
      logic ready_before;
      @(negedge sense.core_clk_out);
      cycle++;
      memory_outputs = {sense.mem_ld_ready, sense.mem_st_valid, sense.mem_st_last, sense.mem_st_data};
      ready_before = sense.seq_ready;
      drive_inputs();
      #0.02;
      if (checks_on && ready_before === 1'b1 && sense.seq_ready === 1'b1
          && {sense.mem_ld_ready, sense.mem_st_valid, sense.mem_st_last, sense.mem_st_data} !== memory_outputs)
        fail("mem_ld_ready, mem_st_valid, mem_st_last or mem_st_data moved with the inputs between clock edges",
             "memory outputs not from registers");
      if (checks_on) begin
        if (sense.seq_ready !== 1'b1) begin
          // a release cut short within the last cycle starts the settling count again
          if (core_up_since > $realtime - ref_period / 9.0)
            cycles_down = 0;
          cycles_down++;
          hist_valid_cycles = 0;
          if (cycles_down > RESET_SETTLE_CYCLES)
            check_outputs_idle("while the core is in reset");
        end
        else begin
          if (cycles_down > 0 && (check_first_cycle || first_reads_on)) begin
            first_cycles_checked++;
            for (int c = 0; c < 8; c++)
              for (int p = 0; p < 2; p++) begin
                if (first_reads_on && !(drive.ix_valid[c][p] && ix_first_read[c][p]))
                  fail($sformatf("cl%0d_ix%0d has no read waiting in the first cycle out of reset", c, p),
                       "first cycle without a waiting index read");
                if (drive.ix_valid[c][p] && sense.ix_ready[c][p] !== 1'b1)
                  fail($sformatf("cl%0d_ix%0d_ready is %b in the first cycle out of reset", c, p,
                                 sense.ix_ready[c][p]), "index port not ready in the first cycle out of reset");
              end
          end
          if (cycles_down > 0)
            up_cycle = cycle;
          if (check_first_cycle && !first_ready_noted && cycle - up_cycle < 64 && drive.ix_valid[0][0]
              && sense.ix_ready[0][0] === 1'b1) begin
            first_ready_noted = 1;
            note($sformatf("cl0_ix0_ready first high %0d cycles after seq_ready rose", cycle - up_cycle));
          end
          cycles_down = 0;
          sample_active();
          sample_read_streams();
          sample_write_stream();
          sample_index_ports();
          sample_cond_write();
          sample_cond_read();
          load_ready_model();
          sample_memory();
          load_ready_history();
        end
      end
      lane_check();
      ->cycle_done;
    endtask

    // ------------------------------------------------------------------
    // reset release

    // Edges of core_clk_out, counted from power-up, and the events that end a core reset
    int core_edges = 0;
    realtime edge_times [$];
    int restart_edge = -1;
    realtime restart_time = -1.0;
    int rst_core_rise_edge = -1;
    realtime rst_core_rise_time = -1.0;
    realtime seq_fall_time = -1.0;
    realtime rst_ref_fall_time = -100000.0;
    bit release_check_on = 0;
    int release_count_checked = 0;
    int first_access_skipped = 0;

    function void core_edge();
      realtime now;
      now = $realtime;
      core_edges++;
      if (edge_times.size() > 0 && now - edge_times[$] > 2.5 * ref_period / 9.0) begin
        restart_edge = core_edges;
        restart_time = now;
        if (trace)
          note($sformatf("core clock restarts after %0.2f ns at edge %0d", now - edge_times[$], core_edges));
      end
      edge_times.push_back(now);
      if (edge_times.size() > 16)
        void'(edge_times.pop_front());
    endfunction

    function void rst_core_rose();
      rst_core_rise_edge = core_edges;
      rst_core_rise_time = $realtime;
    endfunction

    function void seq_ready_low();
      seq_fall_time = $realtime;
    endfunction

    function void rst_ref_fell();
      rst_ref_fall_time = $realtime;
    endfunction

    // seq_ready rises at an edge of the core clock. Every group's flops must first see their reset
    // released at that same edge, and the release must follow the 64-cycle count and the 6-cycle
    // pipeline from the event that ended the reset.
    task seq_ready_rose();
      int up_edges;
      realtime up_time;
      if (!release_check_on)
        return;
      up_edges = core_edges;
      up_time = edge_times[$];
      release_count_check(up_edges, up_time);

      // judged a few cycles on, so that a late group is seen with its delay
      #(4.0 * ref_period / 9.0);
      if (seq_fall_time > up_time)
        return;
      release_checks++;
      release_groups = srf_probe_pkg::release_names.size();
      foreach (srf_probe_pkg::release_names[n]) begin
        string name;
        int lead;
        realtime at;
        realtime expected;
        name = srf_probe_pkg::release_names[n];
        lead = srf_probe_pkg::release_lead[name];
        at = srf_probe_pkg::release_time[name];
        expected = -1.0;
        foreach (edge_times[e])
          if (edge_times[e] > up_time - 0.05 && edge_times[e] < up_time + 0.05 && e >= lead)
            expected = edge_times[e - lead];
        if (at <= seq_fall_time)
          fail($sformatf("%s: still in reset when seq_ready rose at %0.2f ns", name, up_time), "reset release edge");
        else if (at < expected - 0.05 || at > expected + 0.05) begin
          int offset;
          offset = $rtoi((at - expected) / (ref_period / 9.0) + ((at > expected) ? 0.5 : -0.5));
          if (offset > 0)
            fail($sformatf("%s: flops first see the reset released %0d cycle(s) after the edge at which seq_ready rose (%0.2f ns)",
                           name, offset, up_time), "reset release edge");
          else
            fail($sformatf("%s: flops first see the reset released %0d cycle(s) before the edge at which seq_ready rose (%0.2f ns)",
                           name, -offset, up_time), "reset release edge");
        end
      end
    endtask

    // Core clock edges from the event that ended a core reset to the edge at which seq_ready rises,
    // counting that edge. A restart of the gated clock (the end of a loss of lock or a
    // reconfiguration) is edge 1, and the 64-cycle count runs on the clock that it starts, so
    // seq_ready rises at edge 70 at the earliest (64 and 6). A release of rst_core_n with the clock
    // running first passes the two-flop synchronizer, so seq_ready rises 72 edges after it at the
    // earliest. The latest edge is judged only with no reconfiguration about, because PLL control
    // may release its request some time after the clock has restarted: 2 edges more for the gate's
    // alignment after a restart, and 2 for the synchronizer's after rst_core_n.
    task release_count_check(int up_edges, realtime up_time);
      realtime period;
      bit after_restart;
      bit after_core_pin;
      bit pll_quiet;
      int count;
      period = ref_period / 9.0;
      after_restart = restart_time > seq_fall_time;
      after_core_pin = rst_core_rise_time > seq_fall_time;
      pll_quiet = up_time - pll_write_time > 5000.0 && up_time - rst_ref_fall_time > 5000.0;
      if (!checks_on || seq_fall_time < 0.0)
        return;
      if (after_restart && after_core_pin && (restart_time - rst_core_rise_time < 4.0 * period
                                              && rst_core_rise_time - restart_time < 4.0 * period))
        return;
      if (after_restart && (!after_core_pin || restart_time > rst_core_rise_time)) begin
        count = up_edges - restart_edge + 1;
        release_count_checked++;
        if (count < 70)
          fail($sformatf("seq_ready rose at core clock edge %0d after the clock restarted, expected 70 or later", count),
               "release count after a clock restart");
        else if (pll_quiet && count > 72)
          fail($sformatf("seq_ready rose at core clock edge %0d after the clock restarted, expected 70 to 72", count),
               "release count after a clock restart");
      end
      else if (after_core_pin) begin
        count = up_edges - rst_core_rise_edge;
        release_count_checked++;
        if (count < 72)
          fail($sformatf("seq_ready rose %0d core clock edges after rst_core_n, expected 72 or more", count),
               "release count after rst_core_n");
        else if (pll_quiet && count > 74)
          fail($sformatf("seq_ready rose %0d core clock edges after rst_core_n, expected 72 to 74", count),
               "release count after rst_core_n");
      end
    endtask

    realtime pll_write_time = -100000.0;
    int reg_resets = 0;
    int core_half_earliest = 1000000;
    int core_half_latest = -1;

    function void reg_request_rose();
      if (drive.reg_we && drive.reg_addr == ADDR_PLL_CONFIG)
        pll_write_time = $realtime;
    endfunction

    // A core register write raised in the first cycle in which seq_ready is high. The core is out of
    // reset when the request rises, so the write must complete without reg_err and take effect,
    // unless the core is reset again before it ends.
    task first_cycle_access();
      logic [7:0] address;
      logic [31:0] value;
      logic [31:0] read_data;
      bit error;
      bit completed;
      int epoch;
      int reg_epoch;
      realtime up_time;
      if (!checks_on || !first_access_on)
        return;
      if (reg_in_use || drive.reg_req || $realtime - reg_req_fell < REG_PERIOD + 0.1) begin
        first_access_skipped++;
        return;
      end
      reg_in_use = 1;
      epoch = reset_epoch;
      reg_epoch = reg_resets;
      up_time = $realtime;
      first_access_count++;
      address = 8'(4 * 15 + 2);
      value = 32'(16'h0100 + first_access_count % 8192);
      probe_access(1, address, value, read_data, error, completed);

      // A register-port reset drops the access without an acknowledge.
      if (reg_epoch == reg_resets) begin
        if (!completed)
          fail("core register write raised in the first cycle out of reset was not acknowledged");
        else if (epoch == reset_epoch && sense.seq_ready === 1'b1) begin
          first_accesses_checked++;
          foreach (srf_probe_pkg::access_times[n])
            if (srf_probe_pkg::access_times[n] >= up_time) begin
              int late;
              late = $rtoi((srf_probe_pkg::access_times[n] - up_time) / (ref_period / 9.0) + 0.5);
              if (late < core_half_earliest)
                core_half_earliest = late;
              if (late > core_half_latest)
                core_half_latest = late;
              break;
            end
          srf_probe_pkg::access_times.delete();
          if (error)
            fail("core register write raised in the first cycle out of reset completed with reg_err",
                 "first-cycle register write refused");
          else begin
            void'(model.write_register(address, value));
            probe_access(0, address, 0, read_data, error, completed);
            if (epoch == reset_epoch && reg_epoch == reg_resets
                && (!completed || error || read_data !== model.read_register(address)))
              fail($sformatf("register write of the first cycle out of reset: DESC_LENGTH(15) reads %h err %b, expected %h",
                             read_data, error, model.read_register(address)), "first-cycle register write lost");
          end
        end
      end
      reg_in_use = 0;
    endtask

    // One access for the first-cycle write, given up at a register-port reset
    task probe_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                      output logic [31:0] read_data, output bit error, output bit completed);
      int reg_epoch;
      reg_epoch = reg_resets;
      while ($realtime - reg_req_fell < REG_PERIOD + 0.1)
        @(negedge drive.reg_clk);
      drive.reg_we = write;
      drive.reg_addr = address;
      drive.reg_wdata = data;
      drive.reg_req = 1;
      reg_expect_ack = 1;
      for (int n = 0; n < REG_TIMEOUT && sense.reg_ack !== 1'b1 && reg_epoch == reg_resets; n++)
        @(negedge drive.reg_clk);
      completed = (sense.reg_ack === 1'b1);
      error = (sense.reg_err !== 1'b0);
      read_data = sense.reg_rdata;
      drive.reg_req = 0;
      for (int n = 0; n < REG_TIMEOUT && sense.reg_ack !== 1'b0; n++)
        @(negedge drive.reg_clk);
      reg_expect_ack = 0;
    endtask

    function void reset_summary();
      if (core_resets_seen == 0)
        return;
      note($sformatf("%0d core resets: %0d first cycles with %0d first index reads, %0d first-cycle register writes judged (%0d with the port busy), %0d release counts, %0d release edges over %0d probed groups",
                     core_resets_seen, first_cycles_checked, first_reads_checked, first_accesses_checked, first_access_skipped,
                     release_count_checked, release_checks, release_groups));
      note($sformatf("%0d core register accesses judged by the sampling of their request within three reg_clk cycles of seq_ready rising",
                     sampled_near_rise));
      if (core_half_latest >= 0)
        note($sformatf("a core register write raised in the first cycle out of reset starts in the core %0d to %0d cycles after seq_ready rises",
                       core_half_earliest, core_half_latest));
      if (first_accesses_checked == 0)
        fail("no core register write raised in the first cycle out of reset was judged");
      if (first_reads_on && first_reads_checked < 16)
        fail("the first cycle out of reset took fewer than 16 index reads");
    endfunction

    // One line for the probe check, printed only where the probes are compiled
    function void probe_summary();
      if (srf_probe_pkg::release_names.size() == 0)
        return;
      while (srf_probe_pkg::clear_failures.size() > 0)
        fail(srf_probe_pkg::clear_failures.pop_front(), "reset stage not cleared");
      while (srf_probe_pkg::buffer_failures.size() > 0)
        fail(srf_probe_pkg::buffer_failures.pop_front(), "write buffer below its free places");
      $display("PROBES release groups %0d releases %0d judged %0d lanes %0d samples %0d accesses %0d partitions %0d samples %0d ld_ready %0d clears %0d buffers %0d samples %0d least %0d full %0d",
               srf_probe_pkg::release_names.size(), srf_probe_pkg::release_count, release_checks,
               srf_probe_pkg::lane_names.size(), srf_probe_pkg::lane_samples, srf_probe_pkg::access_count,
               srf_probe_pkg::part_probes, srf_probe_pkg::part_samples, ld_ready_compared,
               srf_probe_pkg::clear_checks, srf_probe_pkg::buffer_probes, srf_probe_pkg::buffer_samples,
               srf_probe_pkg::buffer_least, srf_probe_pkg::buffer_full);
    endfunction

    // mem_ld_ready predicted cycle by cycle from the rule of the interface: the load's START at the
    // port 4 cycles back and no STOP since, every bank's flag at its partition pin 3 cycles back,
    // and fewer beats moved up to the cycle before than the stream has. The port sees a command
    // one cycle before the partitions' pins do.
    bit ld_ready_model_on = 0;
    int ld_ready_compared = 0;
    int ld_ready_mismatches = 0;
    bit hist_ready [16];
    logic [7:0] hist_flags [16];
    int hist_moved [16];
    int hist_valid_cycles = 0;
    int start_pin_cycle = -1000;
    int stop_pin_cycle = -1000;

    function void load_ready_model();
      bit predicted;
      bit by_count;
      int d;
      int total;
      int last_banks;
      if (!ld_ready_model_on) begin
        hist_valid_cycles = 0;
        return;
      end

      // commands at the partition pins this cycle
      if (srf_probe_pkg::load_command) begin
        if (srf_probe_pkg::load_command_start)
          start_pin_cycle = cycle;
        else
          stop_pin_cycle = cycle;
      end

      if (hist_valid_cycles < 6)
        return;
      d = load_owner;
      by_count = 0;
      if (d >= 0)
        by_count = hist_moved[(cycle - 1) % 16] < model.beats(d);
      ld_ready_compared++;

      // Without the partition probes only the count is seen, which can hold ready low but not raise it.
      if (srf_probe_pkg::part_probes == 0) begin
        if (sense.mem_ld_ready === 1'b1 && !by_count) begin
          ld_ready_mismatches++;
          fail($sformatf("mem_ld_ready is 1 with %0d of %0d beats moved up to the cycle before",
                         hist_moved[(cycle - 1) % 16], model.beats(d)), "mem_ld_ready against the model");
        end
        return;
      end

      predicted = 0;
      if (d >= 0 && by_count && start_pin_cycle <= cycle - 3
          && !(stop_pin_cycle >= start_pin_cycle && stop_pin_cycle <= cycle)) begin
        total = model.beats(d);
        last_banks = (model.run_length[d] - 1) % 8 + 1;
        predicted = 1;
        for (int b = 0; b < 8; b++)
          if (!hist_flags[(cycle - 3) % 16][b] && !(b >= last_banks && hist_moved[(cycle - 5) % 16] >= total - 1))
            predicted = 0;
      end
      if ((sense.mem_ld_ready === 1'b1) != predicted) begin
        ld_ready_mismatches++;
        fail($sformatf("mem_ld_ready is %b, the interface's rule gives %b (flags 3 cycles back %b, %0d beats moved up to 1 cycle back, START at the partitions %0d cycles back)",
                       sense.mem_ld_ready, predicted, hist_flags[(cycle - 3) % 16], hist_moved[(cycle - 1) % 16],
                       cycle - start_pin_cycle), "mem_ld_ready against the model");
      end
    endfunction

    // Called after the cycle's beat has been counted.
    function void load_ready_history();
      hist_ready[cycle % 16] = (sense.mem_ld_ready === 1'b1);
      hist_flags[cycle % 16] = srf_probe_pkg::load_flags;
      hist_moved[cycle % 16] = (load_owner >= 0) ? ld_index : 0;
      hist_valid_cycles++;
    endfunction

    // Load lanes and write buffers: an overrun or a buffer below its bound is a failure where it
    // happens
    function void lane_check();
      while (srf_probe_pkg::lane_overruns.size() > 0)
        fail(srf_probe_pkg::lane_overruns.pop_front(), "load lane overrun");
      while (srf_probe_pkg::buffer_failures.size() > 0)
        fail(srf_probe_pkg::buffer_failures.pop_front(), "write buffer below its free places");
      while (srf_probe_pkg::clear_failures.size() > 0)
        fail(srf_probe_pkg::clear_failures.pop_front(), "reset stage not cleared");
    endfunction

    // ------------------------------------------------------------------
    // register port

    // An acknowledge must answer a request that the bench still expects to be served. One that
    // rises in the time step in which rst_reg_n asserts comes from an edge at the assertion itself,
    // which the port may have taken before the reset.
    function void reg_ack_rose();
      if (reg_reset_now())
        return;
      if (reg_monitor_on && (!drive.reg_req || !reg_expect_ack))
        fail($sformatf("reg_ack rose with reg_req %b and no access outstanding", drive.reg_req));
    endfunction

    // rst_reg_n fell in this time step, whether or not the monitor that stamps the fall has run
    function bit reg_reset_now();
      return drive.rst_reg_n === 1'b0 && (reg_reset_fell == $realtime || reg_reset_rose > reg_reset_fell);
    endfunction

    // Waits after rst_reg_n for the answer to a request held through it. A kept request must be
    // answered, a dropped one never, and one in the window may go either way.
    task finish_held_request(output bit acked, output bit error);
      acked = 0;
      error = 0;
      reg_expect_ack = (held_request != HELD_DROPPED);
      for (int n = 0; n < 16 && !acked; n++) begin
        @(negedge drive.reg_clk);
        #0.02;
        acked = (sense.reg_ack === 1'b1);
      end
      if (acked) begin
        error = sense.reg_err;
        if (error === 1'b1 && sense.reg_rdata !== 32'd0)
          fail($sformatf("reg_rdata is %h with reg_err", sense.reg_rdata));
      end
      else if (held_request == HELD_KEPT)
        fail("request low at the last edge before rst_reg_n and held through it not acknowledged",
             "request kept through rst_reg_n");
      drive.reg_req = 0;
      for (int n = 0; n < REG_TIMEOUT && sense.reg_ack !== 1'b0; n++)
        @(negedge drive.reg_clk);
      reg_expect_ack = 0;
      if (sense.reg_ack !== 1'b0)
        fail("reg_ack did not fall after reg_req");
    endtask

    // The first-cycle register write runs beside the test's own accesses, so the port is taken in turn.
    bit reg_in_use = 0;

    // the last two rising edges of reg_clk
    realtime reg_rise_last = -1.0;
    realtime reg_rise_before = -1.0;

    function void reg_clock_rose();
      reg_rise_before = reg_rise_last;
      reg_rise_last = $realtime;
    endfunction

    task reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output bit completed);
      while (reg_in_use)
        @(negedge drive.reg_clk);
      reg_in_use = 1;
      reg_raw_access(write, address, data, read_data, error, completed);
      reg_in_use = 0;
    endtask

    task reg_raw_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output bit completed,
                              input bit at_once = 0);
      int waited;
      if (!at_once) begin
        @(negedge drive.reg_clk);
        while ($realtime - reg_req_fell < REG_PERIOD + 0.1)
          @(negedge drive.reg_clk);
      end
      drive.reg_we = write;
      drive.reg_addr = address;
      drive.reg_wdata = data;
      drive.reg_req = 1;
      reg_expect_ack = 1;
      waited = 0;
      completed = 0;
      read_data = '0;
      error = 1;
      @(posedge drive.reg_clk);
      reg_sample_up = (sense.seq_ready === 1'b1);
      reg_sample_time = $realtime;
      while (waited < REG_TIMEOUT) begin
        @(negedge drive.reg_clk);
        #0.02;
        waited++;
        if (sense.reg_ack === 1'b1) begin
          completed = 1;
          break;
        end
      end
      if (!completed) begin
        fail($sformatf("register %s of 0x%02h not acknowledged", write ? "write" : "read", address));
        drive.reg_req = 0;
        reg_expect_ack = 0;
        return;
      end
      read_data = sense.reg_rdata;
      error = sense.reg_err;
      if (trace)
        note($sformatf("register %s 0x%02h data %h err %b", write ? "write" : "read", address,
                       write ? data : read_data, error));
      if (error === 1'b1 && read_data !== 32'd0)
        fail($sformatf("reg_rdata is %h with reg_err", read_data));
      drive.reg_req = 0;
      waited = 0;
      while (sense.reg_ack !== 1'b0 && waited < REG_TIMEOUT) begin
        @(negedge drive.reg_clk);
        #0.02;
        waited++;
      end
      reg_expect_ack = 0;
      if (sense.reg_ack !== 1'b0)
        fail("reg_ack did not fall after reg_req");
    endtask

    // The register port sees the core's reset state through a synchronizer, so an access that starts
    // within a few register cycles of seq_ready rising is not judged.
    real core_up_since = 0.0;
    real core_down_since = 0.0;

    // 1 while the core has been out of reset for a while, 0 while in reset for a while, else -1
    function int core_settled();
      if (sense.seq_ready === 1'b1 && $realtime - core_up_since > 4.0 * REG_PERIOD)
        return 1;
      if (sense.seq_ready === 1'b0 && $realtime - core_down_since > 4.0 * REG_PERIOD)
        return 0;
      return -1;
    endfunction

    // Core accesses fail exactly while the core is in reset; accesses during a change are not judged.
    function int expected_error(logic [7:0] address, int state_before, bit up_after);
      if (!model.is_mapped(address))
        return 1;
      if (!model.is_core_register(address))
        return 0;
      if (state_before == 1 && up_after)
        return 0;
      if (state_before == 0 && !up_after)
        return 1;
      return -1;
    endfunction

    // The port's own rule: a core access whose request is first sampled while seq_ready is high is
    // taken, and one first sampled two or more reg_clk cycles before seq_ready rises is refused.
    // Accesses during which the core is reset again are not judged here.
    bit reg_sample_up = 0;
    realtime reg_sample_time = 0.0;
    int sampled_near_rise = 0;

    function int sampled_error(logic [7:0] address, int epoch);
      if (!model.is_mapped(address))
        return 1;
      if (!model.is_core_register(address) || epoch != reset_epoch)
        return model.is_core_register(address) ? -1 : 0;
      if (reg_sample_up)
        return (sense.seq_ready === 1'b1) ? 0 : -1;
      if (sense.seq_ready !== 1'b1 || core_up_since - reg_sample_time >= 2.0 * REG_PERIOD)
        return 1;
      return -1;
    endfunction

    function void check_sampled_error(bit write, logic [7:0] address, int epoch, bit error);
      int expected;
      string what;
      expected = sampled_error(address, epoch);
      if (expected >= 0 && model.is_core_register(address) && (reg_sample_up ? reg_sample_time - core_up_since
                                                                             : core_up_since - reg_sample_time) < 3.0 * REG_PERIOD)
        sampled_near_rise++;
      if (expected < 0 || error == expected[0])
        return;
      what = write ? "write" : "read";
      if (reg_sample_up)
        what = $sformatf("%s of 0x%02h first sampled %0.1f ns after seq_ready rose", what, address,
                         reg_sample_time - core_up_since);
      else
        what = $sformatf("%s of 0x%02h first sampled %0.1f ns before seq_ready rose", what, address,
                         core_up_since - reg_sample_time);
      fail($sformatf("%s: reg_err %b, expected %0d", what, error, expected), "register access against seq_ready");
    endfunction

    task reg_write(input logic [7:0] address, input logic [31:0] data);
      logic [31:0] read_data;
      bit error;
      bit completed;
      int up_before;
      int expected;
      int epoch;
      up_before = core_settled();
      epoch = reset_epoch;
      reg_access(1, address, data, read_data, error, completed);
      expected = expected_error(address, up_before, sense.seq_ready === 1'b1 && epoch == reset_epoch);
      if (!completed)
        return;
      check_sampled_error(1, address, epoch, error);
      if (expected >= 0 && error != expected[0])
        fail($sformatf("write of 0x%02h: reg_err %b, expected %0d", address, error, expected));
      if (!error && address != ADDR_START)
        void'(model.write_register(address, data));
    endtask

    task reg_read(input logic [7:0] address, output logic [31:0] read_data);
      bit error;
      bit completed;
      int up_before;
      int expected;
      int epoch;
      up_before = core_settled();
      epoch = reset_epoch;
      reg_access(0, address, 32'd0, read_data, error, completed);
      expected = expected_error(address, up_before, sense.seq_ready === 1'b1 && epoch == reset_epoch);
      if (!completed)
        return;
      check_sampled_error(0, address, epoch, error);
      if (expected >= 0 && error != expected[0])
        fail($sformatf("read of 0x%02h: reg_err %b, expected %0d", address, error, expected));
      if (!error && expected == 0 && model.read_is_static(address) && read_data !== model.read_register(address))
        fail($sformatf("read of 0x%02h: %h, expected %h", address, read_data, model.read_register(address)));
    endtask

    task reg_expect(input logic [7:0] address, input logic [31:0] expected);
      logic [31:0] read_data;
      reg_read(address, read_data);
      if (read_data !== expected)
        fail($sformatf("register 0x%02h reads %h, expected %h", address, read_data, expected));
    endtask

    // ------------------------------------------------------------------
    // streams

    task wait_cycles(int count);
      repeat (count) @(cycle_done);
    endtask

    task set_descriptor(int d, int kind, int buffer, int base, int length);
      reg_write(8'(4 * d), {26'd0, 2'(buffer), 1'b0, 3'(kind)});
      reg_write(8'(4 * d + 1), 32'(base));
      reg_write(8'(4 * d + 2), 32'(length));
    endtask

    // Claims the engine's ports for a stream that the model accepts.
    function void claim_engines(int d);
      int kind;
      int engine;
      kind = model.run_kind[d];
      engine = model.stream_engine(d);
      case (kind)
        KIND_SEQ_READ: begin
          read_owner[engine] = d;
          for (int c = 0; c < 8; c++)
            rd_position[c][engine] = 0;
        end
        KIND_SEQ_WRITE: begin
          write_owner = d;
          for (int c = 0; c < 8; c++) begin
            wr_position[c] = 0;
            wr_pending[c] = 0;
          end
        end
        KIND_COND_WRITE: begin
          cond_write_owner = d;
          cw_maybe.delete();
          cw_first_cycle = -1;
          cw_last_cycle = -1;
        end
        KIND_COND_READ: begin
          cond_read_owner = d;
          cr_first_cycle = -1;
          cr_last_cycle = -1;
          cr_delivered = 0;
          cr_maybe = 0;
        end
        KIND_LOAD: begin
          load_owner = d;
          ld_index = 0;
          ld_first_cycle = -1;
          ld_last_cycle = -1;
          ld_pending = 0;
          ld_beat.delete();
          for (int t = 0; t < model.beats(d); t++) begin
            logic [255:0] beat;
            for (int w = 0; w < 8; w++)
              beat[32*w +: 32] = $urandom;
            ld_beat.push_back(beat);
          end
        end
        KIND_STORE: begin
          store_owner = d;
          st_index = 0;
          st_gaps = 0;
          st_first_cycle = -1;
          st_last_cycle = -1;
        end
        default: ;
      endcase
      if (kind_writes_memory(kind))
        mark_volatile(model.run_base[d], model.run_length[d], 1);
    endfunction

    // Starts descriptor d and waits for seq_active[d]; returns whether the START was taken.
    task start_stream(int d, output bit accepted, input bit expect_accept = 1);
      logic [31:0] status;
      bit predicted;
      int epoch;
      epoch = reset_epoch;
      predicted = model.start(d);
      if (predicted != expect_accept)
        fail($sformatf("test expects START of %0d to be %s", d, expect_accept ? "taken" : "refused"));
      if (predicted) begin
        stream_state[d] = STARTING;
        rise_cycle[d] = -1;
        claim_engines(d);
      end
      reg_write(ADDR_START, 32'(d));
      accepted = predicted;
      if (epoch != reset_epoch)
        return;
      if (!predicted) begin
        reg_read(8'(4 * d + 3), status);
        if (status[2] !== 1'b1)
          fail($sformatf("START of descriptor %0d was not refused (status %h)", d, status));
        return;
      end
      for (int n = 0; n < 2000 && stream_state[d] == STARTING; n++)
        @(cycle_done);
      if (stream_state[d] == STARTING) begin
        reg_read(8'(4 * d + 3), status);
        fail($sformatf("seq_active[%0d] did not rise after START (status %h)", d, status));
        stream_state[d] = ENDED;
        release_engines(d);
      end
    endtask

    task start_new_stream(int d, int kind, int buffer, int base, int length);
      bit accepted;
      set_descriptor(d, kind, buffer, base, length);
      start_stream(d, accepted);
    endtask

    task stop_stream(int d);
      if (stream_state[d] == ACTIVE)
        stream_state[d] = STOPPING;
      reg_write(ADDR_STOP, 32'(d));
    endtask

    // Waits for the end of descriptor d and checks its status against the records moved.
    task finish_stream(int d, int timeout_cycles = 0);
      logic [31:0] status;
      int expected;
      int epoch;
      epoch = reset_epoch;
      if (stream_state[d] == IDLE)
        return;
      if (timeout_cycles == 0)
        timeout_cycles = 1000 + 12 * share(model.run_length[d], 0);
      for (int n = 0; n < timeout_cycles && stream_state[d] != ENDED; n++)
        @(cycle_done);
      if (epoch != reset_epoch)
        return;
      if (stream_state[d] != ENDED) begin
        reg_read(8'(4 * d + 3), status);
        fail($sformatf("descriptor %0d still running after %0d cycles (%0d of %0d records moved, status %h)",
                       d, timeout_cycles, model.moved[d], model.run_length[d], status));
        return;
      end
      stream_state[d] = IDLE;
      reg_read(8'(4 * d + 3), status);
      if (epoch != reset_epoch)
        return;
      expected = model.moved[d];
      if (model.run_kind[d] == KIND_COND_WRITE && cw_maybe.size() > 0) begin
        int taken;
        taken = int'(status[31:16]) - model.moved[d];
        if (taken < 0 || taken > cw_maybe.size())
          fail($sformatf("conditional write %0d counted %0d records, between %0d and %0d expected", d,
                         status[31:16], model.moved[d], model.moved[d] + cw_maybe.size()));
        else
          for (int n = 0; n < taken; n++)
            void'(model.cond_write_append(d, cw_maybe[n]));
        cw_maybe.delete();
        expected = model.moved[d];
      end
      if (model.run_kind[d] == KIND_COND_READ && cr_maybe > 0) begin
        int extra;
        extra = int'(status[31:16]) - model.moved[d];
        if (extra < 0 || extra > cr_maybe)
          fail($sformatf("conditional read %0d counted %0d records, between %0d and %0d expected", d,
                         status[31:16], model.moved[d], model.moved[d] + cr_maybe));
        expected = status[31:16];
      end
      if (status[2:0] !== {model.refused[d], 2'b10} || status[31:16] !== 16'(expected)) begin
        fail($sformatf("descriptor %0d status %h, expected done with count %0d", d, status, expected));
        if (kind_writes_memory(model.run_kind[d]))
          model.forget_stream_writes(d);
      end
      if (kind_writes_memory(model.run_kind[d]))
        mark_volatile(model.run_base[d], model.run_length[d], 0);
      model.finish(d, int'(status[31:16]));
    endtask

    // Reads bank records through both index ports of every cluster. Port 1 reads two lines
    // ahead of port 0, so the reads of a cycle fall on different sub-banks.
    task index_check(int first_record, int records);
      int remaining;
      int saved_percent;
      int saved_limit;
      saved_percent = ix_percent;
      saved_limit = ix_latency_limit;
      ix_percent = 100;
      ix_latency_limit = INDEX_LATENCY;
      for (int block = first_record; block < first_record + records; block += 16)
        for (int i = 0; i < 8; i++) begin
          for (int c = 0; c < 8; c++)
            for (int p = 0; p < 2; p++)
              while (ix_remaining[c][p] > 0 || ix_pending[c][p])
                @(cycle_done);
          for (int p = 0; p < 2; p++)
            if (block + i + 8 * p < first_record + records)
              for (int c = 0; c < 8; c++) begin
                ix_fixed_address[c][p] = (block + i + 8 * p) % BANK_RECORDS;
                ix_remaining[c][p] = 1;
              end
          ix_mode = 1;
          @(cycle_done);
        end
      remaining = 1;
      for (int n = 0; n < 200 && remaining > 0; n++) begin
        @(cycle_done);
        remaining = 0;
        for (int c = 0; c < 8; c++)
          for (int p = 0; p < 2; p++)
            remaining += ix_remaining[c][p] + ix_outstanding[c][p].size();
      end
      if (remaining > 0)
        fail($sformatf("index readback left %0d reads unanswered", remaining));
      for (int c = 0; c < 8; c++)
        for (int p = 0; p < 2; p++)
          ix_fixed_address[c][p] = -1;
      ix_mode = 0;
      ix_percent = saved_percent;
      ix_latency_limit = saved_limit;
    endtask

    // Reads whole lines back through a sequential read, so that the check of written data does not
    // lean on the index ports.
    task readback(int base, int lines, int d = 15, int buffer = 2);
      int saved_mode;
      bit accepted;
      saved_mode = rd_mode[buffer];
      rd_mode[buffer] = 1;
      set_descriptor(d, KIND_SEQ_READ, buffer, base, 32 * lines);
      start_stream(d, accepted);
      finish_stream(d);
      rd_mode[buffer] = saved_mode;
    endtask

    // ------------------------------------------------------------------
    // power-up

    task wait_core_up(real timeout_ns = 20000.0);
      real start;
      start = $realtime;
      while (sense.seq_ready !== 1'b1 && $realtime - start < timeout_ns)
        #1;
      if (sense.seq_ready !== 1'b1)
        fail($sformatf("seq_ready did not rise within %0.0f ns", timeout_ns));
      else begin
        @(cycle_done);
        repeat (4) @(negedge drive.reg_clk);
      end
    endtask

    task power_up();
      real start;
      #(3.0 * ref_period);
      drive.rst_ref_n = 1;
      #(1.7 * REG_PERIOD);
      drive.rst_reg_n = 1;
      #(2.3 * REG_PERIOD);
      drive.rst_core_n = 1;
      core_reset_expected = 1;

      // seq_ready counts only once the core reset has shown on it. From a random start the
      // simulator leaves its synchronizer at the start value until the first gated core edge,
      // because the asynchronous clear sees no falling edge of a reset that was low from time 0.
      start = $realtime;
      while (sense.seq_ready !== 1'b0 && $realtime - start < 2000.0)
        #1;
      if (sense.seq_ready !== 1'b0)
        fail("seq_ready stayed high for 2000 ns after power-up");
      release_check_on = 1;
      wait_core_up();
      checks_on = 1;
      first_access_on = 1;
      reg_monitor_on = 1;
      core_reset_expected = 0;
    endtask

    // ------------------------------------------------------------------
    // helpers

    task all_traffic_off();
      for (int k = 0; k < 3; k++)
        rd_mode[k] = 0;
      wr_mode = 0;
      wr_overdrive = 0;
      ix_mode = 0;
      cw_mode = 0;
      cr_mode = 0;
      ld_mode = 0;
      st_mode = 0;
      force_valid = 0;
      ix_latency_limit = 0;
      cw_script.delete();
      cr_script.delete();
      ix_cluster_mask = 8'hff;
      stream_cluster_mask = 8'hff;
      for (int c = 0; c < 8; c++)
        for (int p = 0; p < 2; p++) begin
          ix_remaining[c][p] = 0;
          ix_fixed_address[c][p] = -1;
        end
    endtask

    task wait_index_idle(int timeout_cycles = 2000);
      int busy;
      busy = 1;
      for (int n = 0; n < timeout_cycles && busy > 0; n++) begin
        @(cycle_done);
        busy = 0;
        for (int c = 0; c < 8; c++)
          for (int p = 0; p < 2; p++)
            busy += ix_remaining[c][p] + ix_pending[c][p] + ix_outstanding[c][p].size();
      end
      if (busy > 0)
        fail($sformatf("%0d index reads still open after %0d cycles", busy, timeout_cycles));
    endtask

    task index_traffic(int pattern, int requests, int latency_limit, int percent = 100);
      ix_pattern = pattern;
      ix_latency_limit = latency_limit;
      ix_percent = percent;
      for (int c = 0; c < 8; c++)
        for (int p = 0; p < 2; p++) begin
          ix_remaining[c][p] = requests;
          ix_issued[c][p] = 0;
        end
      ix_mode = 1;
    endtask

    // Fills lines [base, base + lines) of every bank by a memory load at full rate.
    // Fills lines [base, base + lines) of every bank by a cluster write at full rate. Memory loads
    // are left to the tests of the memory side, so that their faults stay there.
    task preload(int d, int base, int lines);
      wr_mode = 1;
      start_new_stream(d, KIND_SEQ_WRITE, 0, base, 32 * lines);
      finish_stream(d);
      wr_mode = 0;
    endtask

    task wait_moved(int d, int records, int timeout_cycles = 20000);
      for (int n = 0; n < timeout_cycles && model.moved[d] < records && stream_state[d] != ENDED; n++)
        @(cycle_done);
    endtask

    task expect_core_status();
      logic [31:0] value;
      logic [15:0] running;
      reg_read(ADDR_CORE_STATUS, value);
      for (int d = 0; d < DESCRIPTORS; d++)
        running[d] = model.active[d];
      if (value !== {16'd0, running})
        fail($sformatf("CORE_STATUS %h, expected %h", value, running));
    endtask

    function void print_figure(string name, int value);
      $display("FIGURE %s %0d", name, value);
    endfunction

    // ------------------------------------------------------------------
    // sustained workload and the four figures

    task test_workload();
      bit accepted;
      int start_cycle;
      int last_cycle;

      // lines 0-255 and 256-511 by the clusters, 512-767 by memory alongside
      wr_mode = 1;
      ld_mode = 1;
      set_descriptor(0, KIND_SEQ_WRITE, 0, 0, 8192);
      set_descriptor(1, KIND_LOAD, 0, 512, 8192);
      start_stream(0, accepted);
      start_stream(1, accepted);
      finish_stream(0);
      start_new_stream(2, KIND_SEQ_WRITE, 0, 256, 8192);
      finish_stream(2);
      finish_stream(1);
      wr_mode = 0;
      ld_mode = 0;

      // three reads and a write per cluster with bases in one sub-bank phase, and both index ports
      set_descriptor(5, KIND_SEQ_READ, 0, 0, 8192);
      set_descriptor(6, KIND_SEQ_READ, 1, 256, 8192);
      set_descriptor(7, KIND_SEQ_READ, 2, 512, 8192);
      set_descriptor(8, KIND_SEQ_WRITE, 0, 768, 8192);
      for (int d = 5; d <= 8; d++)
        start_stream(d, accepted);
      ix_low_line = 0;
      ix_lines = 768;
      ix_first_accept = -1;
      ix_last_accept = -1;
      ix_accepted = 0;
      ix_returned = 0;
      rd_last_cycle = -1;
      wr_last_cycle = -1;
      index_traffic(0, 1024, 0);
      ix_mode = 0;
      @(cycle_done);
      start_cycle = cycle + 1;
      for (int k = 0; k < 3; k++)
        rd_mode[k] = 1;
      wr_mode = 1;
      ix_mode = 1;
      for (int d = 5; d <= 8; d++)
        finish_stream(d);
      wait_index_idle();
      last_cycle = rd_last_cycle > wr_last_cycle ? rd_last_cycle : wr_last_cycle;
      print_figure("seq_cycles", last_cycle - start_cycle + 1);
      note($sformatf("sequential streams: last read %0d, last write %0d cycles after the start", rd_last_cycle - start_cycle,
                     wr_last_cycle - start_cycle));
      print_figure("index_cycles", ix_last_accept - ix_first_accept + 1);
      note($sformatf("index reads: %0d accepted, %0d returned, longest %0d cycles", ix_accepted, ix_returned,
                     ix_max_latency));
      all_traffic_off();
      readback(768, 256);

      // conditional write of 1,024 records with every flag set, then read back by a conditional read
      set_descriptor(3, KIND_COND_WRITE, 0, 768, 1024);
      start_stream(3, accepted);
      cw_mode = 1;
      wait_moved(3, 1024);
      cw_mode = 0;
      finish_stream(3);
      print_figure("cond_write_cycles", cw_last_cycle - cw_first_cycle + 1);

      // Requests start once the expansion buffers have had time to fill, so that the figure is the
      // steady rate. A request in the first cycle of a stream is the conditional run's case.
      cr_hold_cycles = 16;
      stall_cycles = 0;
      cr_mode = 1;
      start_new_stream(4, KIND_COND_READ, 0, 768, 1024);
      wait_moved(4, 1024);
      cr_mode = 0;
      finish_stream(4);
      print_figure("cond_read_cycles", cr_last_cycle - cr_first_cycle + 1);
      note($sformatf("conditional read: %0d records delivered, %0d stall cycles", cr_delivered, stall_cycles));
      expect_core_status();
      memory_rates();
    endtask

    // Beats per cycle of an 8,192-record load and store, alone and beside the aligned streams and
    // index reads of the seq_cycles figure. No bound is specified, so the rates are printed.
    task memory_rates();
      bit accepted;
      string names [4] = '{"load alone", "store alone", "load beside the aligned workload",
                           "store beside the aligned workload"};
      for (int n = 0; n < 4; n++) begin
        int d;
        int beats;
        int span;
        d = (n % 2 == 0) ? 9 : 10;
        if (n >= 2) begin
          set_descriptor(5, KIND_SEQ_READ, 0, 0, 8192);
          set_descriptor(6, KIND_SEQ_READ, 1, 256, 8192);
          set_descriptor(7, KIND_SEQ_READ, 2, 512, 8192);
          set_descriptor(8, KIND_SEQ_WRITE, 0, 768, 8192);
          for (int e = 5; e <= 8; e++)
            start_stream(e, accepted);
          ix_low_line = 0;
          ix_lines = 768;
          index_traffic(0, 100000, 0);
          for (int k = 0; k < 3; k++)
            rd_mode[k] = 1;
          wr_mode = 1;
        end
        if (n % 2 == 0) begin
          ld_mode = 1;
          set_descriptor(d, KIND_LOAD, 0, 0, 8192);
        end
        else begin
          st_mode = 1;
          set_descriptor(d, KIND_STORE, 0, 256, 8192);
        end
        start_stream(d, accepted);
        finish_stream(d);
        beats = (n % 2 == 0) ? ld_index : st_index;
        span = (n % 2 == 0) ? ld_last_cycle - ld_first_cycle + 1 : st_last_cycle - st_first_cycle + 1;
        $display("RATE %s: %0d beats in %0d cycles, %0.3f beats per cycle", names[n], beats, span,
                 real'(beats) / real'(span));
        if (n % 2 == 1)
          note($sformatf("%s: %0d cycles with mem_st_ready high and no beat", names[n], st_gaps));
        if (n >= 2) begin
          index_off();
          for (int e = 5; e <= 8; e++) begin
            stop_stream(e);
            finish_stream(e);
          end
        end
        all_traffic_off();
      end
    endtask

    // ------------------------------------------------------------------
    // register port, map and PLL control

    task reconfigure(logic [15:0] value, bit check_progress);
      logic [31:0] status;
      real start;
      core_reset_expected = 1;
      reg_write(ADDR_PLL_CONFIG, {16'd0, value});
      if (check_progress) begin
        reg_read(ADDR_PLL_STATUS, status);
        if (status[1] !== 1'b1)
          fail($sformatf("PLL_STATUS %h after a PLL_CONFIG write, expected a reconfiguration in progress", status));
      end
      start = $realtime;
      while ((sense.seq_ready !== 1'b0) && $realtime - start < 2000.0)
        #1;
      if (sense.seq_ready !== 1'b0)
        fail("seq_ready stayed high after a PLL_CONFIG write");

      // the relock wait alone is 32 reference cycles, so the core is still in reset here
      if (check_progress) begin
        repeat (4) @(negedge drive.reg_clk);
        reg_read(ADDR_PLL_STATUS, status);
        if (status[2:1] !== 2'b11)
          fail($sformatf("PLL_STATUS %h during a reconfiguration, expected bits 1 and 2 set", status));
        reg_read(8'h01, status);
      end
      wait_core_up(20000.0);
      core_reset_expected = 0;
      repeat (4) @(negedge drive.reg_clk);
      reg_expect(ADDR_PLL_STATUS, 32'h1);
      reg_expect(ADDR_PLL_CONFIG, {16'd0, value});
    endtask

    task test_registers();
      logic [31:0] value;
      bit accepted;
      logic [7:0] unmapped [6] = '{8'h43, 8'h44, 8'h4f, 8'h52, 8'h80, 8'hff};

      // reset values
      reg_expect(ADDR_PLL_CONFIG, 32'h9);
      reg_expect(ADDR_PLL_STATUS, 32'h1);
      reg_expect(ADDR_CORE_STATUS, 32'h0);
      for (int d = 0; d < DESCRIPTORS; d += 5)
        for (int f = 0; f < 4; f++)
          reg_expect(8'(4 * d + f), model.read_register(8'(4 * d + f)));

      // fields and unused bits
      reg_write(8'h0c, 32'hffff_ffff);
      reg_write(8'h0d, 32'hffff_ffff);
      reg_write(8'h0e, 32'hffff_ffff);
      reg_write(8'h0f, 32'hffff_ffff);
      reg_expect(8'h0c, 32'h37);
      reg_expect(8'h0d, 32'h3ff);
      reg_expect(8'h0e, 32'hffff);
      reg_expect(8'h0f, 32'h0);
      reg_write(8'h0c, 32'h12);
      reg_write(8'h0d, 32'h2a5);
      reg_write(8'h0e, 32'h1234);
      reg_expect(8'h0c, 32'h12);
      reg_expect(8'h0d, 32'h2a5);
      reg_expect(8'h0e, 32'h1234);
      reg_write(ADDR_CORE_STATUS, 32'hffff);
      reg_write(ADDR_PLL_STATUS, 32'hffff);
      reg_expect(ADDR_CORE_STATUS, 32'h0);
      reg_expect(ADDR_PLL_STATUS, 32'h1);
      reg_expect(8'h3c, 32'h0);
      reg_write(8'h3d, 32'h155);
      reg_expect(8'h3d, 32'h155);

      // addresses outside the map
      foreach (unmapped[n]) begin
        logic [31:0] read_data;
        bit error;
        bit completed;
        reg_access(1, unmapped[n], 32'hffff_ffff, read_data, error, completed);
        if (error !== 1'b1)
          fail($sformatf("write of unmapped 0x%02h without reg_err", unmapped[n]));
        reg_access(0, unmapped[n], 32'h0, read_data, error, completed);
        if (error !== 1'b1 || read_data !== 32'h0)
          fail($sformatf("read of unmapped 0x%02h gave err %b data %h", unmapped[n], error, read_data));
      end
      reg_expect(8'h0d, 32'h2a5);
      reg_expect(8'h3d, 32'h155);

      // write-only registers read without an error
      reg_read(ADDR_START, value);
      reg_read(ADDR_STOP, value);

      // kinds 0 and 7 are refused
      set_descriptor(1, 0, 0, 0, 16);
      start_stream(1, accepted, 0);
      set_descriptor(2, 7, 0, 0, 16);
      start_stream(2, accepted, 0);
      reg_expect(8'h07, 32'h4);
      reg_expect(8'h0b, 32'h4);

      // a request held high after its acknowledge is not served twice
      preload(0, 0, 16);
      set_descriptor(5, KIND_SEQ_READ, 0, 0, 512);
      void'(model.start(5));
      stream_state[5] = STARTING;
      claim_engines(5);
      @(negedge drive.reg_clk);
      drive.reg_we = 1;
      drive.reg_addr = ADDR_START;
      drive.reg_wdata = 32'd5;
      drive.reg_req = 1;
      reg_expect_ack = 1;
      while (sense.reg_ack !== 1'b1)
        @(negedge drive.reg_clk);
      reg_expect_ack = 0;
      repeat (20) @(negedge drive.reg_clk);
      if (sense.reg_ack !== 1'b1)
        fail("reg_ack fell while reg_req was still high");
      drive.reg_req = 0;
      while (sense.reg_ack !== 1'b0)
        @(negedge drive.reg_clk);
      reg_read(8'h17, value);
      if (value[2:0] !== 3'b001)
        fail($sformatf("held START changed the stream's status to %h", value));

      // STOP of an inactive descriptor changes nothing
      reg_write(ADDR_STOP, 32'd1);
      reg_expect(8'h07, 32'h4);

      // PLL reconfiguration in mid-traffic, with the core reset throughout
      rd_mode[0] = 2;
      rd_percent = 30;
      ix_low_line = 0;
      ix_lines = 16;
      index_traffic(0, 100000, 0, 60);
      cw_mode = 2;
      cw_percent = 50;
      cr_mode = 2;
      cr_percent = 50;
      wait_cycles(40);
      reconfigure(16'h0019, 1);
      wait_cycles(30);
      for (int f = 0; f < 4; f++)
        reg_expect(8'(20 + f), f == 2 ? 32'h8000 : 32'h0);
      expect_core_status();

      // the same value again still resets the core
      reconfigure(16'h0019, 0);

      // a write while a reconfiguration runs is loaded by one further sequence
      core_reset_expected = 1;
      reg_write(ADDR_PLL_CONFIG, 32'h0029);
      reg_write(ADDR_PLL_CONFIG, 32'h0039);
      #2000;
      wait_core_up(20000.0);
      core_reset_expected = 0;
      reg_expect(ADDR_PLL_CONFIG, 32'h0039);
      reg_expect(ADDR_PLL_STATUS, 32'h1);
      all_traffic_off();
      wait_index_idle();

      // traffic after the reconfigurations
      rd_mode[1] = 1;
      set_descriptor(6, KIND_SEQ_READ, 1, 0, 300);
      preload(0, 0, 16);
      start_stream(6, accepted);
      finish_stream(6);

      pll_in_long_reset(16'h0019);
    endtask

    // Loss of lock outside a reconfiguration: the reference stops, so the PLL model drops lock.
    // Loss of lock outside a reconfiguration, from a 10% step of the reference frequency
    // in mid-traffic. The core must be reset at once and come back once the PLL relocks.
    task test_lock_loss();
      logic [31:0] status;
      real start;
      bit accepted;
      preload(0, 0, 16);
      rd_mode[0] = 2;
      rd_percent = 50;
      ix_low_line = 0;
      ix_lines = 16;
      index_traffic(2, 100000, 0, 60);
      set_descriptor(7, KIND_SEQ_READ, 0, 0, 4096);
      start_stream(7, accepted);
      wait_cycles(30);
      core_reset_expected = 1;
      drive.ref_scale = 1.1;
      start = $realtime;
      while (sense.seq_ready !== 1'b0 && $realtime - start < 40.0 * ref_period)
        #1;
      if (sense.seq_ready !== 1'b0)
        fail("seq_ready stayed high for 40 reference cycles after a 10% reference step");
      else begin
        // lock and the core's reset state reach PLL_STATUS through synchronizers in clk_reg
        repeat (4) @(negedge drive.reg_clk);
        reg_read(ADDR_PLL_STATUS, status);
        if (status[2] !== 1'b1 || status[0] !== 1'b0)
          fail($sformatf("PLL_STATUS %h after lock loss, expected lock 0 and the core in reset", status));
        reg_read(8'h1c, status);
      end
      #(20.0 * ref_period);
      drive.ref_scale = 1.0;
      poll_status(20000.0);
      wait_core_up(20000.0);
      core_reset_expected = 0;
      repeat (4) @(negedge drive.reg_clk);
      reg_expect(ADDR_PLL_STATUS, 32'h1);
      all_traffic_off();
      wait_index_idle();
      if (core_resets_seen > 0)
        reg_expect(8'h1c, 32'h0);
      else begin
        stop_stream(7);
        finish_stream(7);
      end
      preload(0, 0, 4);
      index_check(0, 64);

      // A reconfiguration whose reference period moves by 6% every three cycles from the write on,
      // so that the PLL is still unlocked when the 32-cycle relock wait ends. The core stays in
      // reset until lock. A change every cycle would average out to a steady period.
      core_reset_expected = 1;
      reg_write(ADDR_PLL_CONFIG, 32'h0029);
      for (int n = 0; n < 84; n++) begin
        @(negedge drive.ref_clk);
        drive.ref_scale = (n % 6 < 3) ? 1.06 : 1.0;
      end
      reg_read(ADDR_PLL_STATUS, status);
      if (status !== 32'h6 || sense.seq_ready !== 1'b0)
        fail($sformatf("PLL_STATUS %h, seq_ready %b while the PLL cannot relock, expected 6 and 0", status,
                       sense.seq_ready));
      drive.ref_scale = 1.0;
      wait_core_up(20000.0);
      core_reset_expected = 0;
      repeat (4) @(negedge drive.reg_clk);
      reg_expect(ADDR_PLL_STATUS, 32'h1);
      reg_expect(ADDR_PLL_CONFIG, 32'h29);
      preload(0, 0, 4);
      index_check(0, 64);
    endtask

    // ------------------------------------------------------------------
    // traffic shared by the reset tests

    task background_traffic();
      bit accepted;
      // Conditional read requests wait for the expansion buffers here, since a request in a
      // stream's first cycles is the conditional run's case.
      cr_hold_cycles = 16;
      ld_mode = 2;
      ld_percent = 15;
      st_mode = 2;
      st_percent = 15;
      rd_mode[0] = 2;
      rd_mode[2] = 2;
      rd_percent = 15;
      cw_mode = 2;
      cw_percent = 40;
      cr_mode = 2;
      cr_percent = 40;
      set_descriptor(1, KIND_SEQ_READ, 0, 0, 2048);
      set_descriptor(2, KIND_STORE, 0, 0, 2048);
      set_descriptor(3, KIND_SEQ_READ, 2, 64, 4096);
      set_descriptor(4, KIND_LOAD, 0, 512, 8192);
      set_descriptor(9, KIND_COND_WRITE, 0, 256, 8192);
      set_descriptor(10, KIND_COND_READ, 1, 0, 8192);
      for (int d = 1; d <= 4; d++)
        start_stream(d, accepted);
      start_stream(9, accepted);
      start_stream(10, accepted);
      ix_low_line = 0;
      ix_lines = 64;
      index_traffic(2, 100000, 0, 70);
    endtask

    task check_table_cleared();
      for (int d = 1; d <= 10; d += 3)
        for (int f = 0; f < 4; f++)
          reg_expect(8'(4 * d + f), f == 2 ? 32'h8000 : 32'h0);
      expect_core_status();
    endtask

    // Core comes back, the first cycle takes index reads, and streams run again.
    task check_recovery();
      bit accepted;
      all_traffic_off();
      wait_index_idle();
      check_table_cleared();
      cr_mode = 1;
      set_descriptor(11, KIND_COND_READ, 2, 0, 200);
      start_stream(11, accepted);
      finish_stream(11);
      cr_mode = 0;
      wr_mode = 1;
      set_descriptor(12, KIND_SEQ_WRITE, 0, 128, 100);
      start_stream(12, accepted);
      finish_stream(12);
      wr_mode = 0;
      index_check(512, 32);
      readback(128, 4);

      // A record that a cluster presented in the first cycles with no conditional write running
      // would show here as one record too many at the front of the stream.
      set_descriptor(13, KIND_COND_WRITE, 0, 136, 77);
      start_stream(13, accepted);
      cw_mode = 1;
      wait_moved(13, 77);
      cw_mode = 0;
      finish_stream(13);
      readback(136, 4);
    endtask

    // A request that the background traffic raised after the reset started is withdrawn, since it
    // could meet the probe's first read on its sub-bank and delay every later one in order.
    task probe_core_reset();
      ix_low_line = 0;
      ix_lines = 64;
      index_traffic(0, 8, INDEX_LATENCY);
      for (int c = 0; c < 8; c++)
        for (int p = 0; p < 2; p++) begin
          ix_fixed_address[c][p] = 16 * c + 8 * p;
          ix_pending[c][p] = 0;
        end
      force_valid = 1;
      cw_mode = 1;
      cr_mode = 1;
      check_first_cycle = 1;
    endtask

    task end_probe();
      wait_cycles(12);
      force_valid = 0;
      drive.mem_ld_valid = 0;
      for (int c = 0; c < 8; c++) begin
        drive.wr_valid[c] = 0;
        for (int p = 0; p < 2; p++)
          ix_fixed_address[c][p] = -1;
      end
      cw_mode = 0;
      cr_mode = 0;
      check_first_cycle = 0;
    endtask

    task expect_register_error(logic [7:0] address);
      logic [31:0] read_data;
      bit error;
      bit completed;
      reg_access(0, address, 0, read_data, error, completed);
      if (completed && (error !== 1'b1 || read_data !== 32'h0))
        fail($sformatf("core read of 0x%02h in reset gave err %b data %h", address, error, read_data));
      reg_access(1, address, 32'h3, read_data, error, completed);
      if (completed && error !== 1'b1)
        fail($sformatf("core write of 0x%02h in reset gave no reg_err", address));
    endtask

    // ------------------------------------------------------------------
    // each reset alone in mid-traffic

    task test_reset_core();
      int checked;
      preload(0, 0, 64);
      background_traffic();
      wait_cycles(100 + $urandom % 200);
      #($urandom % 800 / 1000.0);
      core_reset_expected = 1;
      drive.rst_core_n = 0;
      #0.1;
      if (sense.seq_ready !== 1'b0)
        fail("seq_ready did not fall at once with rst_core_n");
      probe_core_reset();
      expect_register_error(8'h05);
      expect_register_error(ADDR_START);
      reg_expect(ADDR_PLL_CONFIG, 32'h9);
      reg_expect(ADDR_PLL_STATUS, 32'h5);
      #(RESET_MIN_NS);
      checked = first_cycles_checked;
      drive.rst_core_n = 1;
      wait_core_up();
      end_probe();
      core_reset_expected = 0;
      if (first_cycles_checked == checked)
        fail("first cycle after the core reset was not probed");
      check_recovery();
      pll_in_long_reset(16'h0009);
      core_reset_across_write();
      reset_after_release();
      register_at_release();
    endtask

    // Core register writes whose request is first sampled from about three reg_clk cycles before
    // seq_ready rises to two after, each following a minimum-length core reset released at a
    // different phase of reg_clk. Each is judged by the port's rule and read back.
    task register_at_release();
      int taken;
      int refused;
      int near_before;
      taken = 0;
      refused = 0;
      near_before = sampled_near_rise;
      first_access_on = 0;
      for (int k = 0; k < 48; k++) begin
        logic [7:0] address;
        logic [31:0] value;
        logic [31:0] read_data;
        bit error;
        bit completed;
        address = 8'(4 * (k % 15) + 1);
        value = 32'(k + 1);
        core_reset_expected = 1;
        @(negedge drive.reg_clk);
        #((k % 8) * 0.625);
        drive.rst_core_n = 0;
        #(RESET_MIN_NS);
        drive.rst_core_n = 1;
        repeat (9 + k / 8) @(negedge drive.reg_clk);
        reg_write(address, value);
        error = (model.read_register(address) !== {22'd0, value[9:0]});
        if (error)
          refused++;
        else
          taken++;
        wait_core_up();
        core_reset_expected = 0;
        reg_access(0, address, 0, read_data, error, completed);
        if (!completed || error || read_data !== model.read_register(address))
          fail($sformatf("DESC_BASE at 0x%02h reads %h err %b after a write near seq_ready's rise, expected %h", address,
                         read_data, error, model.read_register(address)), "register write near the release");
      end
      first_access_on = 1;
      note($sformatf("core writes around the release: %0d taken, %0d refused, %0d judged within three reg_clk cycles of seq_ready rising",
                     taken, refused, sampled_near_rise - near_before));
      if (taken == 0 || refused == 0)
        fail("core writes around the release were all taken or all refused, so the sweep missed the rise");
    endtask

    // PLL_STATUS read back to back until seq_ready has been high for 100 ns. The monitor at the
    // pins judges [2] and [1] of each read against seq_ready.
    int status_polls = 0;

    task poll_status(real timeout_ns);
      logic [31:0] read_data;
      bit error;
      bit completed;
      realtime start;
      start = $realtime;
      while ($realtime - start < timeout_ns && !(sense.seq_ready === 1'b1 && $realtime - core_up_since > 100.0)) begin
        reg_access(0, ADDR_PLL_STATUS, 0, read_data, error, completed);
        status_polls++;
        if (!completed || error)
          fail($sformatf("PLL_STATUS read while polling: done %b err %b", completed, error));
      end
    endtask

    // PLL registers while the core is held in reset for more than 1 us: never refused, and the
    // configuration can be replaced. The release is then polled through PLL_STATUS.
    task pll_in_long_reset(logic [15:0] config_value);
      logic [31:0] read_data;
      bit error;
      bit completed;
      core_reset_expected = 1;
      @(negedge drive.reg_clk);
      drive.rst_core_n = 0;
      #1200.0;
      reg_access(0, ADDR_PLL_STATUS, 0, read_data, error, completed);
      if (!completed || error !== 1'b0 || read_data[2] !== 1'b1)
        fail($sformatf("PLL_STATUS with the core held in reset: done %b err %b data %h", completed, error, read_data),
             "PLL register in a long core reset");
      reg_access(1, ADDR_PLL_CONFIG, {16'd0, config_value}, read_data, error, completed);
      if (!completed || error !== 1'b0)
        fail($sformatf("PLL_CONFIG write with the core held in reset: done %b err %b", completed, error),
             "PLL register in a long core reset");
      else
        model.pll_config = config_value;
      reg_access(0, ADDR_PLL_CONFIG, 0, read_data, error, completed);
      if (!completed || error !== 1'b0 || read_data !== {16'd0, model.pll_config})
        fail($sformatf("PLL_CONFIG read with the core held in reset: done %b err %b data %h, expected %h", completed,
                       error, read_data, model.pll_config), "PLL register in a long core reset");
      expect_register_error(8'h05);
      #1500.0;
      drive.rst_core_n = 1;
      poll_status(20000.0);
      wait_core_up();
      core_reset_expected = 0;
    endtask

    // rst_core_n asserted in 0.37 ns steps from just before S of a core write to past its
    // reg_ack, so that the fall of seq_ready meets every phase of the wait and of the crossing.
    // The monitor checks that each access completes once and by its bound.
    task core_reset_across_write();
      int taken;
      int refused;
      taken = 0;
      refused = 0;
      first_access_on = 0;
      for (int k = 0; k < 108; k++) begin
        logic [31:0] read_data;
        bit error;
        bit completed;
        realtime asserted;
        core_reset_expected = 1;
        fork
          reg_access(1, 8'(4 * (k % 15) + 1), 32'(k + 1), read_data, error, completed);
          begin
            @(posedge drive.reg_req);
            #(1.0 + k * 0.37);
            drive.rst_core_n = 0;
            asserted = $realtime;
          end
        join
        if (!completed)
          fail($sformatf("core write with rst_core_n asserted %0.2f ns after reg_req not acknowledged", 1.0 + k * 0.37),
               "reset during an access");
        else if (error)
          refused++;
        else
          taken++;
        if ($realtime - asserted < RESET_MIN_NS)
          #(RESET_MIN_NS - ($realtime - asserted));
        drive.rst_core_n = 1;
        wait_core_up();
        core_reset_expected = 0;
      end
      first_access_on = 1;
      note($sformatf("rst_core_n across a core write: %0d taken, %0d refused", taken, refused));
    endtask

    // Loss of lock in 0.37 ns steps from just before S of a core write to past its reg_ack, as
    // core_reset_across_write sweeps rst_core_n. Lock falls at the rising edge of ref_clk that ends
    // one period 5% long, so the request is raised at the time that puts that edge the step's
    // offset after it, and moved 0.2 ns where it would meet a rising edge of reg_clk. The monitor
    // checks that each access completes once and by its bound.
    task lock_loss_across_write();
      int taken;
      int refused;
      realtime period;
      taken = 0;
      refused = 0;
      first_access_on = 0;
      period = ref_period;
      for (int k = 0; k < 108; k++) begin
        logic [31:0] read_data;
        bit error;
        bit completed;
        realtime offset;
        realtime lock_edge;
        realtime raise;
        realtime reg_cycle;
        realtime phase;
        int periods;
        offset = 1.0 + k * 0.37;
        core_reset_expected = 1;
        @(negedge drive.ref_clk);

        // lock falls 1.55 reference periods after the falling edge that starts the long period
        periods = 0;
        while ((periods + 1.55) * period - offset < 0.5)
          periods++;
        lock_edge = $realtime + (periods + 1.55) * period;
        raise = lock_edge - offset;
        reg_cycle = reg_rise_last - reg_rise_before;
        phase = raise - reg_rise_last;
        while (phase >= reg_cycle)
          phase -= reg_cycle;
        if (phase < 0.1 || phase > reg_cycle - 0.1)
          raise += 0.2;
        fork
          begin
            #(raise - $realtime);
            while (reg_in_use)
              #0.1;
            reg_in_use = 1;
            reg_raw_access(1, 8'(4 * (k % 15) + 1), 32'(k + 1), read_data, error, completed, 1);
            reg_in_use = 0;
          end
          begin
            repeat (periods)
              @(negedge drive.ref_clk);
            #1;
            drive.ref_scale = 1.05;
            @(negedge drive.ref_clk);
            #1;
            drive.ref_scale = 1.0;
          end
        join
        if (!completed)
          fail($sformatf("core write with lock lost %0.2f ns after reg_req not acknowledged", offset),
               "loss of lock during an access");
        else if (error)
          refused++;
        else
          taken++;
        wait_core_up();
        core_reset_expected = 0;
      end
      first_access_on = 1;
      note($sformatf("loss of lock across a core write: %0d taken, %0d refused", taken, refused));
      if (taken == 0 || refused == 0)
        fail("core writes across a loss of lock were all taken or all refused, so the sweep missed the access");
    endtask

    // A core write first sampled just before seq_ready rises, with rst_core_n asserted again at
    // each core cycle from the rise on, up to four reg_clk cycles later. The view can then be high
    // for one look only, and the access must still end once.
    task reset_after_release();
      int taken;
      int refused;
      taken = 0;
      refused = 0;
      first_access_on = 0;
      for (int k = 0; k < 24; k++) begin
        logic [31:0] read_data;
        bit error;
        bit completed;
        realtime asserted;
        core_reset_expected = 1;
        @(negedge drive.reg_clk);
        #((k % 8) * 0.625);
        drive.rst_core_n = 0;
        #(RESET_MIN_NS);
        drive.rst_core_n = 1;
        fork
          begin
            repeat (10) @(negedge drive.reg_clk);
            reg_access(1, 8'(4 * (k % 15) + 2), 32'(k + 1), read_data, error, completed);
          end
          begin
            @(posedge sense.seq_ready);
            #(k * ref_period / 9.0 + 0.05);
            drive.rst_core_n = 0;
            asserted = $realtime;
          end
        join
        if (!completed)
          fail($sformatf("core write with rst_core_n asserted %0d core cycles after seq_ready rose not acknowledged", k),
               "reset after the release");
        else if (error)
          refused++;
        else
          taken++;
        if ($realtime - asserted < RESET_MIN_NS)
          #(RESET_MIN_NS - ($realtime - asserted));
        drive.rst_core_n = 1;
        wait_core_up();
        core_reset_expected = 0;
      end
      first_access_on = 1;
      note($sformatf("rst_core_n again just after the release, across a core write: %0d taken, %0d refused", taken, refused));
    endtask

    // Accesses in the first cycle after rst_reg_n, with the core running: a core write raised
    // during the reset is taken at the third edge after the release, and PLL_STATUS shows the
    // core out of reset. Then rst_reg_n at each edge of the wait with the core held in reset: the
    // access is dropped, and the next one is refused by the rule.
    task first_cycle_after_reg_reset();
      logic [31:0] read_data;
      bit error;
      bit completed;
      logic [7:0] address [2] = '{8'h21, ADDR_PLL_STATUS};
      for (int n = 0; n < 2; n++) begin
        realtime released;
        @(negedge drive.reg_clk);
        drive.rst_reg_n = 0;
        #(RESET_MIN_NS);
        @(negedge drive.reg_clk);
        drive.reg_we = (n == 0);
        drive.reg_addr = address[n];
        drive.reg_wdata = 32'h1a5;
        drive.reg_req = 1;
        #1.0;
        drive.rst_reg_n = 1;
        released = $realtime;
        reg_expect_ack = 1;
        model.pll_config = PLL_CONFIG_RESET;
        for (int e = 0; e < 20 && sense.reg_ack !== 1'b1; e++)
          @(negedge drive.reg_clk);
        #0.02;
        if (sense.reg_ack !== 1'b1 || sense.reg_err !== 1'b0)
          fail($sformatf("%s raised during rst_reg_n: ack %b err %b", n == 0 ? "core write" : "PLL_STATUS read",
                         sense.reg_ack, sense.reg_err), "access in the first cycle after rst_reg_n");
        else if (n == 0)
          void'(model.write_register(address[n], 32'h1a5));
        else if (sense.reg_rdata[2] !== 1'b0)
          fail($sformatf("PLL_STATUS %h in the first cycle after rst_reg_n with the core running", sense.reg_rdata),
               "access in the first cycle after rst_reg_n");
        drive.reg_req = 0;
        for (int e = 0; e < 20 && sense.reg_ack !== 1'b0; e++)
          @(negedge drive.reg_clk);
        reg_expect_ack = 0;
      end
      reg_expect(8'h21, model.read_register(8'h21));

      for (int j = 0; j < 4; j++) begin
        core_reset_expected = 1;
        @(negedge drive.reg_clk);
        drive.rst_core_n = 0;
        #200.0;
        @(negedge drive.reg_clk);
        drive.reg_we = 1;
        drive.reg_addr = 8'h05;
        drive.reg_wdata = 32'h7;
        drive.reg_req = 1;
        reg_expect_ack = 1;
        @(posedge drive.reg_clk);
        repeat (j) @(posedge drive.reg_clk);
        #0.3;
        if (sense.reg_ack === 1'b1 && j < 3)
          fail($sformatf("core write in reset acknowledged before S + %0d", j + 1), "rst_reg_n during the wait");
        drive.rst_reg_n = 0;
        #0.1;
        reg_expect_ack = 0;
        #(RESET_MIN_NS);
        drive.reg_req = 0;
        drive.rst_reg_n = 1;
        model.pll_config = PLL_CONFIG_RESET;
        repeat (4) @(negedge drive.reg_clk);
        expect_register_error(8'h05);
        drive.rst_core_n = 1;
        wait_core_up();
        core_reset_expected = 0;
        reg_expect(8'h05, 32'h0);
      end
    endtask

    // A core write to DESC_BASE(13), raised at a falling edge of reg_clk and held through
    // rst_reg_n asserted the given time later. It is dropped once the port has sampled it and
    // then done in full or not at all, and one taken after the release has its effect.
    task held_write_across_reset(logic [31:0] data, real delay);
      logic [31:0] old_value;
      logic [31:0] value;
      bit acked;
      bit held_error;
      bit error;
      bit completed;
      string held;
      old_value = model.read_register(8'h35);
      @(negedge drive.reg_clk);
      drive.reg_we = 1;
      drive.reg_addr = 8'h35;
      drive.reg_wdata = data;
      drive.reg_req = 1;
      reg_expect_ack = 1;
      #(delay);
      if (sense.reg_ack === 1'b1)
        reg_expect_ack = 0;
      drive.rst_reg_n = 0;
      #0.1;
      reg_expect_ack = 0;
      #(RESET_MIN_NS + $urandom % 10);
      drive.rst_reg_n = 1;
      model.pll_config = PLL_CONFIG_RESET;
      finish_held_request(acked, held_error);
      case (held_request)
        HELD_KEPT: held = "kept";
        HELD_DROPPED: held = "dropped";
        HELD_EITHER: held = "either";
        default: held = "not held";
      endcase
      held = {held, acked ? ", acknowledged" : ", not acknowledged"};
      note($sformatf("core write held through rst_reg_n %0.3f ns after it rose: %s", delay, held));
      repeat (3) @(negedge drive.reg_clk);
      reg_access(0, 8'h35, 32'd0, value, error, completed);
      if (!completed || error)
        fail($sformatf("read of DESC_BASE(13) after rst_reg_n: done %b err %b", completed, error));
      if (acked && !held_error && value !== data)
        fail($sformatf("DESC_BASE(13) reads %h after its write was taken after rst_reg_n, expected %h", value, data));
      if (value !== old_value && value !== data)
        fail($sformatf("DESC_BASE(13) reads %h after a reset during its write, expected %h or %h", value, old_value, data));
      model.base[13] = value[9:0];
      reg_expect(ADDR_PLL_CONFIG, 32'h9);
    endtask

    task test_reset_reg();
      logic [31:0] read_data;
      bit error;
      bit completed;
      logic [31:0] value;
      bit accepted;
      real rise;
      real half;

      // a loaded configuration other than the reset value
      preload(0, 0, 64);
      reconfigure(16'h0031, 0);
      background_traffic();
      wait_cycles(50);

      // reset during a core write, with reg_req held through it
      reg_write(8'h35, 32'h11);
      held_write_across_reset(32'h22, $urandom % 12);
      held_write_across_reset(32'h66, 1.0);

      // the same with rst_reg_n at the edge that would take the write, and just before and after it
      @(posedge drive.reg_clk);
      rise = $realtime;
      @(negedge drive.reg_clk);
      half = $realtime - rise;
      held_write_across_reset(32'h33, half - 0.02);
      held_write_across_reset(32'h44, half);
      held_write_across_reset(32'h55, half + 0.02);

      // reset with reg_req low, and an access in the first cycle after it ends
      @(negedge drive.reg_clk);
      drive.rst_reg_n = 0;
      #(RESET_MIN_NS);
      @(posedge drive.reg_clk);
      #0.3;
      drive.rst_reg_n = 1;
      reg_access(0, ADDR_PLL_STATUS, 0, read_data, error, completed);
      if (!completed || error || read_data !== 32'h1)
        fail($sformatf("first access after rst_reg_n: done %b err %b data %h", completed, error, read_data));

      // reset while a START crosses: the stream runs in full or not at all
      set_descriptor(14, KIND_SEQ_READ, 2, 16, 400);
      rd_mode[2] = 1;
      void'(model.start(14));
      stream_state[14] = STARTING;
      claim_engines(14);
      @(negedge drive.reg_clk);
      drive.reg_we = 1;
      drive.reg_addr = ADDR_START;
      drive.reg_wdata = 32'd14;
      drive.reg_req = 1;
      reg_expect_ack = 1;
      #(2 + $urandom % 6);
      reg_expect_ack = sense.reg_ack === 1'b1;
      drive.rst_reg_n = 0;
      #0.1;
      reg_expect_ack = 0;
      drive.reg_req = 0;
      #(RESET_MIN_NS);
      drive.rst_reg_n = 1;
      wait_cycles(300);
      if (stream_state[14] == STARTING) begin
        note("START crossing during rst_reg_n was not done");
        stream_state[14] = IDLE;
        release_engines(14);
        model.active[14] = 0;
        reg_expect(8'h3b, 32'h0);
      end
      else begin
        note("START crossing during rst_reg_n was done");
        finish_stream(14);
      end

      // streams and the core were untouched
      if (core_resets_seen != 1)
        fail($sformatf("%0d core resets seen, expected only the reconfiguration's", core_resets_seen));
      all_traffic_off();
      for (int d = 1; d <= 4; d++)
        if (d != 3) begin
          stop_stream(d);
          finish_stream(d);
        end
      stop_stream(3);
      finish_stream(3);
      stop_stream(9);
      finish_stream(9);
      stop_stream(10);
      finish_stream(10);
      wait_index_idle();
      readback(256, 64);
      first_cycle_after_reg_reset();
    endtask

    task test_reset_ref();
      int checked;
      real start;
      logic [31:0] read_data;
      bit error;
      bit completed;
      preload(0, 0, 64);
      background_traffic();
      wait_cycles(100 + $urandom % 200);
      #($urandom % 800 / 1000.0);
      core_reset_expected = 1;
      drive.rst_ref_n = 0;
      #1;
      if (sense.seq_ready !== 1'b0)
        fail("seq_ready did not fall with rst_ref_n");
      probe_core_reset();
      expect_register_error(8'h09);
      reg_expect(ADDR_PLL_CONFIG, 32'h9);
      #(RESET_MIN_NS);
      checked = first_cycles_checked;
      @(posedge drive.ref_clk);
      #0.5;
      drive.rst_ref_n = 1;

      // the configuration written in the first cycles after the reset is the one that stays
      reg_access(1, ADDR_PLL_CONFIG, 32'h0041, read_data, error, completed);
      if (!completed || error)
        fail("PLL_CONFIG write after rst_ref_n failed");
      model.pll_config = 16'h0041;
      start = $realtime;
      wait_core_up(20000.0);
      end_probe();
      while ($realtime - start < 3000.0 && sense.seq_ready === 1'b1)
        #10;
      wait_core_up(20000.0);
      core_reset_expected = 0;
      if (first_cycles_checked == checked)
        fail("first cycle after the reference reset was not probed");
      reg_expect(ADDR_PLL_CONFIG, 32'h41);
      reg_expect(ADDR_PLL_STATUS, 32'h1);
      check_recovery();
    endtask

    // The reference period whose rising edge follows the next falling one is 5% long.
    task one_long_reference_period();
      @(negedge drive.ref_clk);
      #1;
      drive.ref_scale = 1.05;
      @(negedge drive.ref_clk);
      #1;
      drive.ref_scale = 1.0;
    endtask

    // Loss of lock at its shortest: one reference period 5% long in mid-traffic. Lock falls at
    // the edge that ends it and returns after 20 steady periods, and the core leaves reset 64
    // cycles later with an access at every cluster in its first cycle.
    task test_lock_min();
      int checked;
      real start;
      preload(0, 0, 64);
      for (int n = 0; n < 2; n++) begin
        background_traffic();
        wait_cycles(100 + $urandom % 200);
        core_reset_expected = 1;
        checked = first_cycles_checked;
        one_long_reference_period();
        start = $realtime;
        while (sense.seq_ready !== 1'b0 && $realtime - start < 2.0 * ref_period)
          #0.1;
        if (sense.seq_ready !== 1'b0)
          fail("seq_ready stayed high after one reference period 5% long");
        probe_core_reset();
        wait_core_up();
        end_probe();
        core_reset_expected = 0;
        if (first_cycles_checked == checked)
          fail("first cycle after the loss of lock was not probed");
        reg_expect(ADDR_PLL_STATUS, 32'h1);
        reg_expect(ADDR_PLL_CONFIG, {16'd0, model.pll_config});
        check_recovery();
      end
    endtask

    // A reconfiguration alone in mid-traffic, first to the loaded value, which never drops lock
    // and so is the shortest, then to a new one, each with an access at every cluster in the first
    // cycle after the core leaves reset.
    task test_reset_pll();
      int checked;
      real start;
      logic [15:0] values [2];
      values = '{model.pll_config, model.pll_config ^ 16'h0010};
      preload(0, 0, 64);
      foreach (values[n]) begin
        background_traffic();
        wait_cycles(100 + $urandom % 200);
        core_reset_expected = 1;
        checked = first_cycles_checked;
        reg_write(ADDR_PLL_CONFIG, {16'd0, values[n]});
        start = $realtime;
        while (sense.seq_ready !== 1'b0 && $realtime - start < 2000.0)
          #0.1;
        if (sense.seq_ready !== 1'b0)
          fail($sformatf("seq_ready stayed high after a PLL_CONFIG write of %h", values[n]));
        probe_core_reset();
        wait_core_up();
        end_probe();
        core_reset_expected = 0;
        if (first_cycles_checked == checked)
          fail($sformatf("first cycle after the reconfiguration to %h was not probed", values[n]));
        repeat (4) @(negedge drive.reg_clk);
        reg_expect(ADDR_PLL_STATUS, 32'h1);
        reg_expect(ADDR_PLL_CONFIG, {16'd0, values[n]});
        check_recovery();
      end
    endtask

    // ------------------------------------------------------------------
    // minimum-length resets across every cycle of a register access

    // Resets of the chosen set at exactly the minimum length, asserted the given time after a
    // register write starts.
    task reset_during_access(bit reset_core, bit reset_reg, bit reset_ref, bit pll_access,
                                       real offset, int iteration);
      logic [7:0] address;
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] value;
      bit acked;
      bit hold_request;
      bit held_acked;
      bit held_error;
      bit held_taken;
      real start;

      address = pll_access ? ADDR_PLL_CONFIG : 8'(4 * (iteration % 16) + 1);
      old_value = model.read_register(address);
      new_value = pll_access ? 32'h0009 + 32'h10 * (iteration % 15 + 1) : 32'($urandom % 1024);
      hold_request = iteration[0];

      core_reset_expected = pll_access || reset_core || reset_ref;
      @(negedge drive.reg_clk);
      #($urandom % 4000 / 1000.0);
      drive.reg_we = 1;
      drive.reg_addr = address;
      drive.reg_wdata = new_value;
      drive.reg_req = 1;
      reg_expect_ack = 1;
      start = $realtime;
      acked = 0;
      while ($realtime - start < offset) begin
        #0.1;
        if (sense.reg_ack === 1'b1)
          acked = 1;
      end
      if (reset_reg)
        reg_expect_ack = 0;
      if (reset_core)
        drive.rst_core_n = 0;
      if (reset_reg)
        drive.rst_reg_n = 0;
      if (reset_ref)
        drive.rst_ref_n = 0;
      if (reset_reg && !hold_request)
        drive.reg_req = 0;
      #(RESET_MIN_NS);
      drive.rst_core_n = 1;
      drive.rst_reg_n = 1;
      drive.rst_ref_n = 1;

      // finish the access: served unless the register port was reset under it after sampling it
      start = $realtime;
      held_taken = 0;
      if (!reset_reg) begin
        while (sense.reg_ack !== 1'b1 && $realtime - start < 2000.0)
          #1;
        if (sense.reg_ack !== 1'b1)
          fail($sformatf("access to 0x%02h not acknowledged after resets %b%b%b at %0.1f ns", address,
                         reset_core, reset_reg, reset_ref, offset));
      end
      else if (hold_request) begin
        finish_held_request(held_acked, held_error);
        held_taken = held_acked && !held_error;
      end
      reg_expect_ack = 0;
      drive.reg_req = 0;
      start = $realtime;
      while (sense.reg_ack !== 1'b0 && $realtime - start < 200.0)
        #1;

      // the first access after the register port reset takes effect, and so does a held write
      // that the port took after the release
      if (reset_reg) begin
        logic [31:0] read_data;
        logic [31:0] expected;
        bit error;
        bit completed;
        expected = (pll_access && held_taken) ? new_value : 32'h9;
        reg_access(0, ADDR_PLL_CONFIG, 0, read_data, error, completed);
        if (!completed || error || read_data !== expected)
          fail($sformatf("first access after rst_reg_n (request %s, reset %0.1f ns into a %s access): done %b err %b data %h, expected %h",
                         hold_request ? (held_taken ? "held through the reset and taken after it" : "held through the reset")
                                      : "low during the reset", offset,
                         pll_access ? "PLL_CONFIG" : "DESC_BASE", completed, error, read_data, expected),
               hold_request ? "first access after rst_reg_n, request held" : "first access after rst_reg_n, request low");
        model.pll_config = expected[15:0];
      end

      // let any core reset or reconfiguration that was started run to its end
      #60;
      wait_settled();
      core_reset_expected = 0;

      // whole or nothing
      begin
        bit error;
        bit completed;
        reg_access(0, address, 0, value, error, completed);
        if (!completed || error)
          fail($sformatf("read of 0x%02h after resets %b%b%b failed", address, reset_core, reset_reg, reset_ref));
      end
      if (pll_access) begin
        if ((!reset_reg || held_taken) && value !== new_value)
          fail($sformatf("PLL_CONFIG reads %h after resets %b%b%b at %0.1f ns, expected %h", value,
                         reset_core, reset_reg, reset_ref, offset, new_value));
        model.pll_config = value[15:0];
      end
      else begin
        if (held_taken) begin
          if (value !== new_value)
            fail($sformatf("DESC_BASE reads %h after its write was taken after rst_reg_n (resets %b%b%b at %0.1f ns), expected %h",
                           value, reset_core, reset_reg, reset_ref, offset, new_value));
        end
        else if (reset_core || reset_ref) begin
          if (value !== 32'h0)
            fail($sformatf("DESC_BASE reads %h after a core reset, expected 0", value));
        end
        else if (value !== old_value && value !== new_value)
          fail($sformatf("DESC_BASE reads %h after resets %b%b%b at %0.1f ns, expected %h or %h", value,
                         reset_core, reset_reg, reset_ref, offset, old_value, new_value));
        model.base[address / 4] = value[9:0];
      end
    endtask

    // Waits until the core is out of reset and PLL_STATUS shows no reconfiguration.
    task wait_settled(real timeout_ns = 20000.0);
      real start;
      logic [31:0] status;
      bit error;
      bit completed;
      start = $realtime;
      forever begin
        wait_core_up(timeout_ns);
        repeat (4) @(negedge drive.reg_clk);
        reg_access(0, ADDR_PLL_STATUS, 0, status, error, completed);
        if (completed && !error && status[2:1] == 2'b00 && sense.seq_ready === 1'b1)
          break;
        if ($realtime - start > timeout_ns) begin
          fail($sformatf("PLL_STATUS %h: core still in reset after %0.0f ns", status, timeout_ns));
          break;
        end
      end
    endtask

    task test_reset_sweep();
      int iteration;
      int sets [4];
      real step;
      real window;
      iteration = 0;
      step = 0.9;
      window = 40.0;

      // seed 1 sweeps core and register resets, seed 2 the reference reset and all three
      if (seed % 2 == 1) begin
        sets[0] = 3'b100;
        sets[1] = 3'b010;
      end
      else begin
        sets[0] = 3'b001;
        sets[1] = 3'b111;
      end
      ix_low_line = 0;
      ix_lines = 16;
      preload(0, 0, 16);

      // every cluster has an access waiting whenever the core leaves reset
      force_valid = 1;
      cw_mode = 1;
      cr_mode = 1;
      check_first_cycle = 1;
      for (int s = 0; s < 2; s++)
        for (int access = 0; access < 2; access++)
          for (real offset = 0.0; offset < window; offset += step) begin
            index_traffic(2, 1000, 0, 50);
            reset_during_access(sets[s][2], sets[s][1], sets[s][0], access == 1, offset + ($urandom % 100) / 200.0,
                                iteration);
            iteration++;
          end
      probe_every_cycle(0);
      all_traffic_off();
      wait_index_idle();
      preload(0, 0, 4);
      index_check(0, 64);
      note($sformatf("%0d reset cases, %0d first cycles out of reset checked", iteration, first_cycles_checked));
      test_reset_sweep_ref();
    endtask

    // ------------------------------------------------------------------
    // resets across every phase of the reference-clock control

    // Every cluster keeps index reads, conditional writes and reads waiting, and the memory and
    // write inputs valid, so whenever the core leaves reset its first cycle is checked.
    task probe_every_cycle(bit on);
      ix_low_line = 0;
      ix_lines = 16;
      if (on)
        index_traffic(0, 100000, INDEX_LATENCY);
      else
        index_off();
      force_valid = on;
      cw_mode = on;
      cr_mode = on;
      check_first_cycle = on;
      if (!on) begin
        drive.mem_ld_valid = 0;
        for (int c = 0; c < 8; c++)
          drive.wr_valid[c] = 0;
      end
    endtask

    // Time from a PLL_CONFIG write's acknowledge to the core leaving reset once more.
    task measure_reconfiguration(output real span);
      real start;
      core_reset_expected = 1;
      reg_write(ADDR_PLL_CONFIG, 32'h0099);
      start = $realtime;
      while (sense.seq_ready !== 1'b0 && $realtime - start < 2000.0)
        #0.1;
      while (sense.seq_ready !== 1'b1 && $realtime - start < 20000.0)
        #0.1;
      span = $realtime - start;
      wait_settled();
      core_reset_expected = 0;
    endtask

    // One reset (0 rst_core_n, 1 rst_reg_n, 2 rst_ref_n, 3 a loss of lock) at the given time after
    // a PLL_CONFIG write is acknowledged, each pin reset at its minimum length.
    task reset_during_reconfiguration(int kind, real offset, int iteration);
      logic [15:0] value;
      logic [15:0] expected;
      int checked;
      value = 16'h0009 + 16'h10 * (iteration % 15 + 1);
      if (value == model.pll_config)
        value = value ^ 16'h0100;
      checked = first_cycles_checked;
      core_reset_expected = 1;
      reg_write(ADDR_PLL_CONFIG, {16'd0, value});
      #(offset);
      case (kind)
        0: drive.rst_core_n = 0;
        1: drive.rst_reg_n = 0;
        2: drive.rst_ref_n = 0;
        default: one_long_reference_period();
      endcase
      if (kind <= 2) begin
        #(RESET_MIN_NS);
        drive.rst_core_n = 1;
        drive.rst_reg_n = 1;
        drive.rst_ref_n = 1;
      end
      expected = value;
      if (kind == 1) begin
        model.pll_config = PLL_CONFIG_RESET;
        expected = PLL_CONFIG_RESET;
      end
      #60;
      wait_settled();
      core_reset_expected = 0;
      if (first_cycles_checked == checked)
        fail($sformatf("first cycle out of reset not probed (reset %0d at %0.1f ns into a reconfiguration)", kind, offset));
      reg_expect(ADDR_PLL_STATUS, 32'h1);
      reg_expect(ADDR_PLL_CONFIG, {16'd0, expected});
    endtask

    task test_reset_sweep_ref();
      string reset_names [4] = '{"rst_core_n", "rst_reg_n", "rst_ref_n", "a loss of lock"};
      real span;
      real step;
      int iteration;
      int kinds [2];

      // seed 1 sweeps the core and register resets, seed 2 the reference reset and a loss of lock
      kinds = (seed % 2 == 1) ? '{0, 1} : '{2, 3};
      preload(0, 0, 16);
      measure_reconfiguration(span);
      note($sformatf("a reconfiguration keeps the core in reset for %0.1f ns after its write", span));
      probe_every_cycle(1);
      iteration = 0;
      step = 7.3;
      foreach (kinds[k])
        for (real offset = 0.0; offset < span + 80.0; offset += step) begin
          int errors_before;
          real at;
          errors_before = errors;
          at = offset + ($urandom % 100) / 500.0;
          reset_during_reconfiguration(kinds[k], at, iteration);
          if (errors != errors_before)
            note($sformatf("the failures above: %s at %0.2f ns after a PLL_CONFIG write",
                           reset_names[kinds[k]], at));
          iteration++;
        end
      probe_every_cycle(0);
      all_traffic_off();
      preload(0, 0, 4);
      index_check(0, 64);
      note($sformatf("%0d resets across a reconfiguration, %0d first cycles out of reset checked in all", iteration,
                     first_cycles_checked));
    endtask

    // ------------------------------------------------------------------
    // index ports

    task test_index();
      bit accepted;
      preload(0, 0, 64);

      // no conflicts, every cycle and then random, at most 6 cycles
      ix_low_line = 0;
      ix_lines = 64;
      index_traffic(0, 300, INDEX_LATENCY);
      wait_index_idle();
      index_traffic(0, 200, INDEX_LATENCY, 40);
      wait_index_idle();
      note($sformatf("conflict-free index reads: longest %0d cycles", ix_max_latency));

      // both ports on one sub-bank every cycle: order and data hold, one waits
      ix_max_latency = 0;
      index_traffic(1, 200, 0);
      wait_index_idle();
      note($sformatf("same sub-bank index reads: longest %0d cycles", ix_max_latency));

      // isolated conflicts cost one cycle
      ix_max_latency = 0;
      index_traffic(1, 50, INDEX_LATENCY + 1, 15);
      wait_index_idle();
      oldest_first();
      one_sub_bank_queues();
      index_oldest_across_ports();
      index_order_beside_streams(0, 8, 96);
      index_order_beside_streams(1, 1, 192);

      // random addresses while a write stream fills other lines, then the written lines
      wr_mode = 1;
      set_descriptor(3, KIND_SEQ_WRITE, 0, 64, 2048);
      start_stream(3, accepted);
      ix_low_line = 56;
      ix_lines = 16;
      index_traffic(2, 200, 0, 70);
      finish_stream(3);
      wait_index_idle();
      wr_mode = 0;
      index_check(256, 256);

      // reads against streams on the same sub-banks
      rd_mode[0] = 1;
      rd_mode[1] = 2;
      set_descriptor(4, KIND_SEQ_READ, 0, 0, 2048);
      set_descriptor(5, KIND_SEQ_READ, 1, 64, 2048);
      start_stream(4, accepted);
      start_stream(5, accepted);
      ix_low_line = 0;
      ix_lines = 128;
      index_traffic(0, 400, 0);
      finish_stream(4);
      finish_stream(5);
      wait_index_idle();
    endtask

    // Both ports read one sub-bank in one cycle, and in the next one port reads it again. The read
    // that lost the first cycle is then the oldest, so it goes first and every read waits at most
    // one cycle, whichever port asks again. Each sub-bank is taken in turn.
    task oldest_first();
      ix_percent = 100;
      ix_latency_limit = INDEX_LATENCY + 1;
      ix_mode = 1;
      for (int n = 0; n < 32; n++) begin
        int again;
        int sub;
        again = n % 2;
        sub = (n / 2) % 4;
        for (int c = 0; c < 8; c++)
          for (int p = 0; p < 2; p++) begin
            ix_fixed_address[c][p] = 16 * ((8 * n + 3 * p + c) % 16) + 4 * sub + (n + p) % 4;
            ix_remaining[c][p] = 1;
          end
        @(cycle_done);
        for (int c = 0; c < 8; c++) begin
          ix_fixed_address[c][again] = 16 * ((8 * n + 5 + c) % 16) + 4 * sub + 2;
          ix_remaining[c][again] = 1;
        end
        @(cycle_done);
        wait_index_idle();
      end
      for (int c = 0; c < 8; c++)
        for (int p = 0; p < 2; p++)
          ix_fixed_address[c][p] = -1;
      ix_mode = 0;
      ix_latency_limit = 0;
    endtask

    // Both ports of every cluster read one sub-bank in every cycle, so each queue fills with
    // reads of that sub-bank and one read of the bank leaves each cycle. Every read returns in
    // order with its data. Each sub-bank is taken in turn.
    task one_sub_bank_queues();
      ix_low_line = 0;
      ix_lines = 64;
      for (int s = 0; s < 4; s++) begin
        ix_sub = s;
        index_traffic(5, 24, 0);
        wait_index_idle();
        index_traffic(5, 48, 0, 80);
        wait_index_idle();
      end
      ix_mode = 0;
    endtask

    // Both index ports of each cluster read one sub-bank in four consecutive cycles, with nothing
    // else on the bank, and an address of -1 leaves that port idle in that cycle. The sub-bank
    // serves one read a cycle, oldest first, and a read is at the pins 6 cycles after it is
    // served. The reads of cycle t+k therefore take the next free service cycles from t+k on,
    // and the j-th of them to return must be at the pins by the j-th of those cycles plus 6,
    // whichever port goes first. The data is checked by the port monitor.
    task index_pair_burst(int address [8][4][2]);
      int start;
      int group [8][2][$];
      int returns [8][2][$];

      wait_index_idle();
      ix_percent = 100;
      ix_latency_limit = 0;
      ix_mode = 1;
      for (int n = 0; n < 48; n++) begin
        if (n < 4)
          for (int c = 0; c < 8; c++)
            for (int p = 0; p < 2; p++)
              if (address[c][n][p] >= 0) begin
                ix_fixed_address[c][p] = address[c][n][p];
                ix_remaining[c][p] = 1;
              end
        @(cycle_done);
        if (n == 0)
          start = cycle;
        for (int c = 0; c < 8; c++)
          for (int p = 0; p < 2; p++) begin
            if (sense.ix_rvalid[c][p] === 1'b1)
              returns[c][p].push_back(cycle - start);
            if (n < 4 && address[c][n][p] >= 0) begin
              if (ix_remaining[c][p] != 0 || ix_pending[c][p])
                fail($sformatf("cl%0d_ix%0d read of record %0d not taken in cycle t+%0d", c, p,
                               address[c][n][p], n), "index burst not taken");
              group[c][p].push_back(n);
            end
          end
      end

      // deadlines of oldest-first service
      for (int c = 0; c < 8; c++) begin
        int slot;
        slot = 0;
        for (int p = 0; p < 2; p++)
          if (returns[c][p].size() != group[c][p].size())
            fail($sformatf("cl%0d_ix%0d returned %0d of %0d reads", c, p, returns[c][p].size(),
                           group[c][p].size()), "index burst reads lost");
        for (int k = 0; k < 4; k++) begin
          int arrived [$];
          int reads;
          int sub;
          reads = 0;
          for (int p = 0; p < 2; p++)
            for (int i = 0; i < group[c][p].size(); i++)
              if (group[c][p][i] == k) begin
                reads++;
                sub = sub_bank(address[c][k][p]);
                if (i < returns[c][p].size())
                  arrived.push_back(returns[c][p][i]);
              end
          if (reads == 0)
            continue;
          if (slot < k)
            slot = k;
          arrived.sort();
          for (int j = 0; j < arrived.size(); j++)
            if (arrived[j] > slot + j + INDEX_LATENCY) begin
              string seen;
              string allowed;
              seen = "";
              allowed = "";
              for (int i = 0; i < arrived.size(); i++)
                seen = {seen, (i > 0) ? " and " : "", $sformatf("t+%0d", arrived[i])};
              for (int i = 0; i < reads; i++)
                allowed = {allowed, (i > 0) ? " and " : "", $sformatf("t+%0d", slot + i + INDEX_LATENCY)};
              fail($sformatf("cl%0d index reads of cycle t+%0d on sub-bank %0d returned at %s, oldest first gives %s at the latest",
                             c, k, sub, seen, allowed), "index order across ports");
              break;
            end
          slot += reads;
        end
      end

      for (int c = 0; c < 8; c++)
        for (int p = 0; p < 2; p++)
          ix_fixed_address[c][p] = -1;
      ix_mode = 0;
    endtask

    // Two reads a cycle meet on one sub-bank for four cycles: first a fixed case on cluster 0,
    // then every cluster at once on records n and 2048+n of a sub-bank of its own, each port
    // taking the high half in turn, and last with port 1 joining a cycle late.
    task index_oldest_across_ports();
      int address [8][4][2];
      int fixed [4][2] = '{'{2653, 3823}, '{2526, 1534}, '{3388, 1774}, '{2076, 1756}};

      // records 2048 to 2111 of every bank, so that both halves are checked for data
      preload(0, 512, 16);

      foreach (address[c, k, p])
        address[c][k][p] = (c == 0) ? fixed[k][p] : -1;
      index_pair_burst(address);

      for (int high = 0; high < 2; high++) begin
        foreach (address[c, k, p])
          address[c][k][p] = 2048 * (p == high) + 16 * k + 4 * ((c + 2 * high) % 4) + (c + k + p) % 4;
        index_pair_burst(address);
      end

      foreach (address[c, k, p])
        address[c][k][p] = (p == 1 && k == 0) ? -1 : 2048 * p + 16 * ((k + c) % 4) + 4 * ((c + 1) % 4) + k;
      index_pair_burst(address);
    endtask

    // For window cycles, one index port of every cluster reads one sub-bank in every cycle and the
    // other reads it in bursts of four, four cycles in twelve, while three read streams and a
    // write stream run at full rate. Stream lines that run out of slack take the sub-bank ahead of the index reads, so
    // a read of the busy port can still wait when the other port sends its next burst eight
    // cycles later. A read is at the pins 6 cycles after it is served unless it waits for the
    // previous read of its port, so a read that returns later than a newer read of the other port
    // on the same sub-bank, and not right after the previous read of its own port, was served
    // after it. The run counts the meetings in which the newer read, at least min_gap cycles
    // younger, was the oldest of its port and the older one still waited after it was taken, and
    // fails when there were none.
    //
    // The busy port's reads nearly always return right after the previous one, so they are
    // seldom judged. The run is therefore made once with each port busy. With port 1 busy the
    // meetings are counted from a gap of one cycle, and each port must have some.
    task index_order_beside_streams(int busy, int min_gap, int window);
      int bases [3] = '{0, 16, 32};
      int meetings [2];
      meetings = '{0, 0};

      wait_index_idle();
      for (int k = 0; k < 3; k++) begin
        rd_mode[k] = 1;
        start_new_stream(4 + k, KIND_SEQ_READ, k, bases[k], 8192);
      end
      wr_mode = 1;
      start_new_stream(7, KIND_SEQ_WRITE, 0, 256, 8192);
      wait_cycles(20);

      ix_low_line = 0;
      ix_lines = 64;
      ix_pattern = 5;
      ix_percent = 100;
      ix_latency_limit = 0;
      for (int sub = 0; sub < 4; sub++) begin
        int taken [8][2][$];
        int address [8][2][$];
        int returns [8][2][$];

        ix_sub = sub;
        ix_mode = 1;
        for (int n = 0; n < window + 304; n++) begin
          int open;
          for (int c = 0; c < 8; c++) begin
            ix_remaining[c][busy] = (n < window);
            ix_remaining[c][1 - busy] = (n < window && n % 12 < 4);
          end
          @(cycle_done);
          open = 0;
          for (int c = 0; c < 8; c++)
            for (int p = 0; p < 2; p++) begin
              if (sense.ix_rvalid[c][p] === 1'b1)
                returns[c][p].push_back(cycle);
              if (drive.ix_valid[c][p] && sense.ix_ready[c][p] === 1'b1) begin
                taken[c][p].push_back(cycle);
                address[c][p].push_back(drive.ix_addr[c][p]);
              end
              open += ix_remaining[c][p] + ix_pending[c][p] + ix_outstanding[c][p].size();
            end
          if (n >= window && open == 0)
            break;
        end
        ix_mode = 0;

        // older read served after a newer one of the other port
        for (int c = 0; c < 8; c++)
          for (int p = 0; p < 2; p++)
            for (int i = 0; i < returns[c][p].size() && i < taken[c][p].size(); i++) begin
              int q;
              q = 1 - p;
              if (i > 0 && returns[c][p][i] == returns[c][p][i - 1] + 1)
                continue;
              for (int j = 0; j < returns[c][q].size() && j < taken[c][q].size(); j++) begin
                if (taken[c][q][j] <= taken[c][p][i] || sub_bank(address[c][q][j]) != sub_bank(address[c][p][i]))
                  continue;
                if (taken[c][q][j] >= taken[c][p][i] + min_gap && returns[c][p][i] - INDEX_LATENCY > taken[c][q][j]
                    && (j == 0 || returns[c][q][j - 1] - INDEX_LATENCY <= taken[c][q][j]))
                  meetings[p]++;
                if (returns[c][p][i] > returns[c][q][j])
                  fail($sformatf("cl%0d_ix%0d read of record %0d taken in cycle %0d returned in cycle %0d, after cl%0d_ix%0d's read of record %0d on the same sub-bank taken in cycle %0d and returned in cycle %0d",
                                 c, p, address[c][p][i], taken[c][p][i], returns[c][p][i], c, q, address[c][q][j],
                                 taken[c][q][j], returns[c][q][j]), "index order across ports beside streams");
              end
            end
      end

      for (int d = 4; d <= 7; d++) begin
        stop_stream(d);
        finish_stream(d);
      end
      all_traffic_off();
      note($sformatf("index reads beside streams, port %0d busy: %0d reads of port 0 and %0d of port 1 still waited after a newer read of the other port, %0d or more cycles younger, was taken",
                     busy, meetings[0], meetings[1], min_gap));
      if (meetings[0] + meetings[1] == 0)
        fail($sformatf("index reads beside streams, port %0d busy: no read waited behind a newer read of the other port, %0d or more cycles younger",
                       busy, min_gap));

      // With port 1 busy, both ports must have had an older read judged.
      if (busy == 1)
        for (int p = 0; p < 2; p++)
          if (meetings[p] == 0)
            fail($sformatf("index reads beside streams, port 1 busy: no read of port %0d waited behind a newer read of the other port",
                           p));
    endtask

    // ------------------------------------------------------------------
    // conditional streams

    task cw_script_records(int records);
      while (records > 0) begin
        logic [7:0] flags;
        flags = 8'($urandom);
        for (int c = 0; c < 8; c++)
          if (flags[c]) begin
            if (records > 0)
              records--;
            else
              flags[c] = 0;
          end
        cw_script.push_back(flags);
      end
    endtask

    task test_conditional();
      bit accepted;
      preload(0, 0, 128);

      // requests with no stream, then from the first cycle of a stream not a multiple of 8, past its end
      cr_mode = 1;
      wait_cycles(20);
      set_descriptor(1, KIND_COND_READ, 0, 0, 1005);
      stall_cycles = 0;
      start_stream(1, accepted);
      wait_moved(1, 1005);
      wait_cycles(30);
      cr_mode = 0;
      finish_stream(1);
      note($sformatf("conditional read of 1005: %0d stall cycles", stall_cycles));

      // random requests on another buffer
      cr_mode = 2;
      cr_percent = 60;
      set_descriptor(2, KIND_COND_READ, 2, 32, 777);
      start_stream(2, accepted);
      wait_moved(2, 777);
      wait_cycles(12);
      cr_mode = 0;
      finish_stream(2);

      // bursts, single clusters and gaps
      for (int n = 0; n < 300; n++) begin
        case (n % 6)
          0: cr_script.push_back(8'h01);
          1: cr_script.push_back(8'h80);
          2: cr_script.push_back(8'hff);
          3: cr_script.push_back(8'h00);
          4: cr_script.push_back(8'h5a);
          default: cr_script.push_back(8'($urandom));
        endcase
      end
      set_descriptor(3, KIND_COND_READ, 1, 64, 800);
      start_stream(3, accepted);
      wait_moved(3, 800, 400);
      cr_script.delete();
      cr_mode = 1;
      wait_moved(3, 800);
      wait_cycles(12);
      cr_mode = 0;
      finish_stream(3);

      // refill gap in mid-stream: the stream's sub-banks are shared with every other engine
      set_descriptor(4, KIND_COND_READ, 0, 0, 4096);
      set_descriptor(5, KIND_SEQ_READ, 1, 256, 8192);
      set_descriptor(6, KIND_SEQ_READ, 2, 512, 8192);
      set_descriptor(7, KIND_SEQ_WRITE, 0, 768, 8192);
      set_descriptor(8, KIND_LOAD, 0, 128, 4096);
      set_descriptor(9, KIND_STORE, 0, 384, 8192);
      rd_mode[1] = 1;
      rd_mode[2] = 1;
      wr_mode = 1;
      ld_mode = 1;
      st_mode = 1;
      for (int d = 5; d <= 9; d++)
        start_stream(d, accepted);
      ix_low_line = 0;
      ix_lines = 128;
      index_traffic(1, 100000, 0);
      cr_mode = 1;
      stall_cycles = 0;
      stall_cycles_mid = 0;
      start_stream(4, accepted);
      wait_moved(4, 4096);
      wait_cycles(12);
      cr_mode = 0;
      finish_stream(4);
      note($sformatf("conditional read under contention: %0d stall cycles, %0d in mid-stream", stall_cycles,
                     stall_cycles_mid));
      ix_mode = 0;
      for (int c = 0; c < 8; c++)
        for (int p = 0; p < 2; p++)
          ix_remaining[c][p] = 0;
      for (int d = 5; d <= 9; d++) begin
        stop_stream(d);
        finish_stream(d);
      end
      all_traffic_off();
      wait_index_idle();

      // records with no conditional write are dropped, then random flags up to the length
      preload(0, 0, 128);
      cw_mode = 1;
      wait_cycles(20);
      cw_mode = 2;
      cw_percent = 40;
      set_descriptor(10, KIND_COND_WRITE, 0, 16, 1000);
      start_stream(10, accepted);
      wait_moved(10, 1000);
      wait_cycles(10);
      cw_mode = 0;
      finish_stream(10);
      readback(16, 32);

      // a length that is not a multiple of 8 leaves the rest of its last lines alone
      cw_mode = 1;
      set_descriptor(11, KIND_COND_WRITE, 0, 48, 45);
      start_stream(11, accepted);
      wait_moved(11, 45);
      cw_mode = 0;
      finish_stream(11);
      readback(48, 4);

      // STOP after 13 records: count 13 and partial lines written by read-modify-write
      set_descriptor(12, KIND_COND_WRITE, 0, 100, 1000);
      start_stream(12, accepted);
      cw_script_records(13);
      wait_cycles(30);
      stop_stream(12);
      finish_stream(12);
      reg_expect(8'h33, {16'd13, 16'h2});
      readback(100, 4);

      // STOP while every flag is set: the records written are exactly the first ones presented
      set_descriptor(13, KIND_COND_WRITE, 0, 110, 4096);
      start_stream(13, accepted);
      cw_mode = 1;
      wait_cycles(37);
      stop_stream(13);
      cw_mode = 0;
      finish_stream(13);
      readback(110, 32);

      // STOP of a conditional read in mid-stream
      cr_mode = 2;
      cr_percent = 70;
      set_descriptor(14, KIND_COND_READ, 0, 0, 2000);
      start_stream(14, accepted);
      wait_moved(14, 300);
      stop_stream(14);
      finish_stream(14);
      cr_mode = 1;
      wait_cycles(20);
      cr_mode = 0;

      // the longest streams (DESC_LENGTH 0) fill the whole bank and read it back
      set_descriptor(15, KIND_COND_WRITE, 0, 0, 0);
      start_stream(15, accepted);
      cw_mode = 1;
      wait_moved(15, MAX_LENGTH);
      cw_mode = 0;
      finish_stream(15);
      cr_mode = 1;
      set_descriptor(15, KIND_COND_READ, 1, 0, 0);
      start_stream(15, accepted);
      wait_moved(15, MAX_LENGTH);
      wait_cycles(12);
      cr_mode = 0;
      finish_stream(15);
    endtask

    // ------------------------------------------------------------------
    // memory side

    task test_memory();
      bit accepted;

      // stores with partial last beats and random ready, from lines the clusters wrote
      preload(0, 200, 16);
      st_mode = 2;
      st_percent = 50;
      set_descriptor(2, KIND_STORE, 0, 200, 512);
      start_stream(2, accepted);
      finish_stream(2);
      set_descriptor(3, KIND_STORE, 0, 200, 1);
      start_stream(3, accepted);
      finish_stream(3);
      set_descriptor(4, KIND_STORE, 0, 201, 13);
      start_stream(4, accepted);
      finish_stream(4);

      // conditional write at full rate with both memory lanes and two reads on the same sub-banks
      ld_mode = 1;
      st_mode = 1;
      rd_mode[0] = 1;
      rd_mode[1] = 1;
      set_descriptor(9, KIND_LOAD, 0, 256, 8192);
      set_descriptor(10, KIND_STORE, 0, 512, 4096);
      set_descriptor(11, KIND_SEQ_READ, 0, 640, 4096);
      set_descriptor(12, KIND_SEQ_READ, 1, 768, 4096);
      set_descriptor(13, KIND_COND_WRITE, 0, 0, 2048);
      for (int d = 9; d <= 12; d++)
        start_stream(d, accepted);
      ix_low_line = 896;
      ix_lines = 64;
      index_traffic(0, 100000, 0);
      start_stream(13, accepted);
      cw_mode = 1;
      wait_moved(13, 2048);
      cw_mode = 0;
      finish_stream(13);
      ix_mode = 0;
      for (int d = 9; d <= 12; d++)
        finish_stream(d);
      all_traffic_off();
      wait_index_idle();
      readback(0, 64);

      // loads with partial last beats into written lines, with random valid
      ld_mode = 2;
      ld_percent = 50;
      set_descriptor(1, KIND_LOAD, 0, 200, 203);
      start_stream(1, accepted);
      finish_stream(1);
      ld_mode = 1;
      set_descriptor(5, KIND_LOAD, 0, 210, 8);
      start_stream(5, accepted);
      finish_stream(5);
      readback(200, 16);

      // load and store at once, with the store ready only now and then
      st_mode = 2;
      st_percent = 20;
      set_descriptor(7, KIND_LOAD, 0, 300, 1500);
      set_descriptor(8, KIND_STORE, 0, 200, 512);
      start_stream(7, accepted);
      start_stream(8, accepted);
      finish_stream(7);
      finish_stream(8);
      all_traffic_off();
      readback(300, 48);

      // the whole bank in and out at the longest length (DESC_LENGTH 0)
      ld_mode = 2;
      ld_percent = 80;
      st_mode = 2;
      st_percent = 80;
      set_descriptor(14, KIND_LOAD, 0, 0, 0);
      start_stream(14, accepted);
      finish_stream(14);
      set_descriptor(15, KIND_STORE, 0, 0, 0);
      start_stream(15, accepted);
      finish_stream(15);
      all_traffic_off();
    endtask

    // A load that ends on a partial line, whose merge read waits behind index reads on that line's
    // sub-bank for as long as they last, beside a conditional write at full rate. Each line of the
    // write on that sub-bank waits behind the index reads too until it runs out of slack, and must
    // then take the sub-bank ahead of the merge read and of the index reads, since the clusters
    // cannot hold a conditional write back. The readback checks every record of both streams.
    task test_merge_beside_write();
      bit accepted;
      int lengths [2] = '{8 * 41, 8 * 42 + 5};
      preload(0, 0, 64);
      foreach (lengths[n]) begin
        set_descriptor(13, KIND_COND_WRITE, 0, 512 + 64 * n, 2048);
        start_stream(13, accepted);
        cw_mode = 1;
        ld_mode = 3;
        ix_low_line = 0;
        ix_lines = 64;
        ix_lag = 0;
        index_traffic(3, 100000, 0);
        set_descriptor(3, KIND_LOAD, 0, 128 + 64 * n, lengths[n]);
        start_stream(3, accepted);
        wait_moved(13, 2048);
        cw_mode = 0;
        index_off();
        finish_stream(3);
        finish_stream(13);
        all_traffic_off();
        readback(128 + 64 * n, (lengths[n] + 31) / 32 + 1);
        readback(512 + 64 * n, 64);
      end
    endtask

    // ------------------------------------------------------------------
    // memory port handshakes, beat by beat

    task index_off();
      ix_mode = 0;
      for (int c = 0; c < 8; c++)
        for (int p = 0; p < 2; p++)
          ix_remaining[c][p] = 0;
      wait_index_idle();
    endtask

    // One store, run to its end. sample_memory compares each beat taken with the model and
    // checks mem_st_last, so a beat sent twice or skipped shows as wrong data or as a beat past
    // the end. Here the beats taken and the count must come to the whole length.
    // With nothing else running, every beat is ready in time, so ready held high takes one new
    // beat every cycle and ready toggling one every other cycle (expected_cycles; 0 for no check).
    task store_beats(int d, int base, int length, string how, int expected_cycles = 0);
      bit accepted;
      set_descriptor(d, KIND_STORE, 0, base, length);
      start_stream(d, accepted);
      finish_stream(d);
      if (st_index != (length + 7) / 8 || model.count[d] != length)
        fail($sformatf("store of %0d records, %s: %0d beats taken and count %0d, expected %0d beats", length, how,
                       st_index, model.count[d], (length + 7) / 8), "store beats");
      else begin
        note($sformatf("store of %0d records, %s: %0d beats in %0d cycles", length, how, st_index,
                       st_last_cycle - st_first_cycle + 1));
        if (expected_cycles > 0 && st_last_cycle - st_first_cycle + 1 != expected_cycles)
          fail($sformatf("store of %0d records, %s: %0d beats took %0d cycles, expected %0d", length, how, st_index,
                         st_last_cycle - st_first_cycle + 1, expected_cycles), "store rate");
      end
    endtask

    task test_store_ready();
      int lengths [4] = '{1, 8, 9, 17};

      // lines that the clusters wrote, so every record of every beat is compared
      preload(0, 320, 80);

      st_mode = 1;
      store_beats(2, 320, 2048 + 13, "ready held high", 258);
      foreach (lengths[n])
        store_beats(3, 330, lengths[n], "ready held high", (lengths[n] + 7) / 8);

      // ready toggling every cycle, from either phase of the store's first beat
      st_mode = 3;
      for (int phase = 0; phase < 2; phase++) begin
        st_phase = phase;
        store_beats(4, 321 + phase, 1024 + 5 * phase, $sformatf("ready toggling, phase %0d", phase), 2 * (128 + phase) - 1);
        foreach (lengths[n])
          store_beats(5, 331, lengths[n], $sformatf("ready toggling, phase %0d", phase), 2 * ((lengths[n] + 7) / 8) - 1);
      end

      // ready held high while index reads wait on the sub-banks of the store's next lines, so
      // that beats come out with gaps
      st_mode = 1;
      ix_low_line = 0;
      ix_lines = 64;
      for (int lag = 0; lag < 3; lag++) begin
        ix_lag = lag;
        index_traffic(4, 100000, 0);
        store_beats(6, 320, 2048, $sformatf("ready held high, index reads %0d lines ahead", lag));
        index_off();
      end
      st_mode = 3;
      ix_lag = 1;
      index_traffic(4, 100000, 0);
      store_beats(7, 322, 2040, "ready toggling, index reads 1 line ahead");
      index_off();
      all_traffic_off();
      store_stop_sweep();
    endtask

    // STOP in mid-store at eight points, with the store alone. With mem_st_ready held high the
    // beats leave one a cycle, so once mem_st_valid has fallen after the STOP no beat may follow.
    // With ready held low from three cycles before the STOP, the beat waiting at the pins is
    // dropped and the store must end without sending it. The count is checked against the beats
    // taken, no beat carries mem_st_last, and ready is then held high with no store running.
    task store_stop_sweep();
      bit accepted;
      int taken [8];
      for (int n = 0; n < 8; n++) begin
        bit ready_low;
        ready_low = n[0];
        st_mode = 1;
        set_descriptor(6, KIND_STORE, 0, 320 + n, 2048);
        start_stream(6, accepted);
        for (int k = 0; k < 2000 && st_index < 20 + 9 * n; k++)
          @(cycle_done);
        if (ready_low) begin
          st_mode = 0;
          wait_cycles(3);
        end
        st_valid_fell = 0;
        st_stop_watch = 1;
        stop_stream(6);
        finish_stream(6, 400);
        st_stop_watch = 0;
        taken[n] = st_index;
        if (st_index >= 256)
          fail($sformatf("store stopped after %0d beats, ready %s, sent all 256 beats", 20 + 9 * n,
                         ready_low ? "held low" : "held high"), "store STOP");
        st_mode = 1;
        wait_cycles(20);
        st_mode = 0;
      end
      begin
        string counts;
        counts = "";
        foreach (taken[n])
          counts = {counts, $sformatf(" %0d", taken[n])};
        note($sformatf("store STOP with ready held high and low in turn: beats taken%s", counts));
      end
    endtask

    // Loads with mem_ld_valid held high from the START on, while index reads keep waiting on the
    // sub-bank of a line that the lanes still hold, so each lane's line write loses to them until
    // it runs out of slack and the lanes fill. Every beat accepted must reach the SRAMs.
    // The index reads stop once the last beat is in.
    task load_beats(int d, int base, int length, string how);
      bit accepted;
      int low_before;
      low_before = ld_held_low;
      set_descriptor(d, KIND_LOAD, 0, base, length);
      start_stream(d, accepted);
      for (int n = 0; n < 20 * length && ld_index < (length + 7) / 8 && stream_state[d] != ENDED; n++)
        @(cycle_done);
      index_off();
      finish_stream(d);
      if (ld_index != (length + 7) / 8 || model.count[d] != length)
        fail($sformatf("load of %0d records, %s: %0d beats taken and count %0d, expected %0d beats", length, how,
                       ld_index, model.count[d], (length + 7) / 8), "load beats");
      note($sformatf("load of %0d records, %s: mem_ld_ready low for %0d cycles with a beat waiting", length, how,
                     ld_held_low - low_before));
    endtask

    task test_load_full();
      bit accepted;
      int lines;
      lines = (2048 + 3 + 31) / 32;

      // the index reads take known lines
      preload(0, 0, 64);
      ld_mode = 3;
      ld_held_low = 0;
      ix_low_line = 0;
      ix_lines = 64;

      // the index reads follow every line that a lane can hold
      for (int lag = 0; lag <= LOAD_LANE_LINES; lag++) begin
        ix_lag = lag;
        index_traffic(3, 100000, 0);
        load_beats(1, 256 + 96 * (lag % 2), 2048 + 3, $sformatf("index reads %0d lines back", lag));
        readback(256 + 96 * (lag % 2), lines);
      end

      // with three reads and a write at full rate besides, which outrank the lanes once urgent
      for (int k = 0; k < 3; k++)
        rd_mode[k] = 1;
      wr_mode = 1;
      set_descriptor(5, KIND_SEQ_READ, 0, 512, 8192);
      set_descriptor(6, KIND_SEQ_READ, 1, 640, 8192);
      set_descriptor(7, KIND_SEQ_READ, 2, 768, 8192);
      set_descriptor(8, KIND_SEQ_WRITE, 0, 896, 4096);
      for (int d = 5; d <= 8; d++)
        start_stream(d, accepted);
      ix_lag = 1;
      index_traffic(3, 100000, 0);
      load_beats(2, 256, 4096, "index reads 1 line back, three reads and a write");
      for (int d = 5; d <= 8; d++) begin
        stop_stream(d);
        finish_stream(d);
      end
      all_traffic_off();
      readback(256, 128);

      // STOP in mid-load with mem_ld_valid held high: the beat that moves in the STOP's cycle and
      // every one before it reach the banks, and the count says so
      ld_mode = 3;
      for (int n = 0; n < 4; n++) begin
        int base;
        base = 256 + 32 * n;
        ix_lag = 1;
        if (n % 2 == 1)
          index_traffic(3, 100000, 0);
        set_descriptor(3, KIND_LOAD, 0, base, 4096);
        start_stream(3, accepted);
        for (int k = 0; k < 2000 && ld_index < 40 + 37 * n; k++)
          @(cycle_done);
        stop_stream(3);
        index_off();
        finish_stream(3);
        note($sformatf("load stopped after %0d beats, count %0d", ld_index, model.count[3]));
        if (ld_index == 0)
          fail("no load beat moved before the STOP");
        readback(base, (model.count[3] + 31) / 32 + 1);
      end
      all_traffic_off();

      if (ld_held_low == 0)
        fail("mem_ld_ready never fell with a beat waiting: the lanes did not fill, so the test proves nothing");
    endtask

    // A memory line out of slack is outranked only by the write and read engines out of slack, and
    // beats index reads and every line with slack. With mem_st_ready held high, a store then sends
    // a beat every cycle beside a cluster write at full rate and random index reads, and beside a
    // load at full rate with both index ports on one sub-bank, whichever sub-bank the other
    // stream's lines meet.
    task test_store_outranks();
      bit accepted;
      preload(0, 256, 128);
      for (int load = 0; load < 2; load++)
        for (int phase = 0; phase < 4; phase++) begin
          string how;
          if (load)
            how = $sformatf("beside a load on lines %0d apart in sub-bank phase", phase);
          else
            how = $sformatf("beside a cluster write on lines %0d apart in sub-bank phase", phase);
          if (load) begin
            ld_mode = 1;
            set_descriptor(8, KIND_LOAD, 0, 512 + phase, 8192);
          end
          else begin
            wr_mode = 1;
            set_descriptor(8, KIND_SEQ_WRITE, 0, 512 + phase, 8192);
          end
          start_stream(8, accepted);
          ix_low_line = 256;
          ix_lines = 128;
          index_traffic(load ? 1 : 2, 100000, 0);
          st_mode = 1;
          set_descriptor(10, KIND_STORE, 0, 256, 4096);
          start_stream(10, accepted);
          finish_stream(10);
          if (st_gaps > 0)
            fail($sformatf("store with mem_st_ready held high %s: %0d beats in %0d cycles, first gap before beat %0d",
                           how, st_index, st_last_cycle - st_first_cycle + 1, st_first_gap), "store gap behind a line with slack");
          index_off();
          stop_stream(8);
          finish_stream(8);
          all_traffic_off();
        end
    endtask

    // Load lanes one bank at a time: index reads at one cluster alone take the sub-bank of each
    // line that its lane holds, so that bank's lane alone fills while mem_ld_valid stays high, and
    // mem_ld_ready must fall on its flag alone. The second load adds that cluster's three reads and
    // its write, which outrank the lane once they run out of slack (load_beside_streams). Where the
    // lane probes are compiled, a record written into a lane that holds its depth fails, and a cover
    // line tells whether each lane reached it.
    task test_load_one_bank();
      int lines;
      lines = (2048 + 3 + 31) / 32;
      preload(0, 0, 64);
      for (int k = 0; k < 3; k++)
        set_descriptor(5 + k, KIND_SEQ_READ, k, 512 + 128 * k, 8192);
      set_descriptor(8, KIND_SEQ_WRITE, 0, 896, 8192);
      set_descriptor(9, KIND_LOAD, 0, 256, LOCKSTEP_LOAD);
      for (int b = 0; b < 8; b++) begin
        int low_before;
        int peak [8];
        string peaks;
        foreach (srf_probe_pkg::lane_names[n])
          srf_probe_pkg::lane_peak[srf_probe_pkg::lane_names[n]] = 0;
        low_before = ld_held_low;
        ld_mode = 3;
        ix_low_line = 0;
        ix_lines = 64;
        ix_lag = 1;
        ix_cluster_mask = 8'(1 << b);
        index_traffic(3, 100000, 0);
        load_beats(1, 256 + 96 * (b % 2), 2048 + 3, $sformatf("index reads at cluster %0d alone", b));
        readback(256 + 96 * (b % 2), lines);
        all_traffic_off();
        if (ld_held_low == low_before)
          fail($sformatf("lines withheld in bank %0d: mem_ld_ready never fell with a beat waiting", b), "one full lane");
        low_before = ld_held_low;
        load_beside_streams(b);
        if (ld_held_low == low_before)
          fail($sformatf("streams and index reads in bank %0d: mem_ld_ready never fell with a beat waiting", b),
               "one full lane");
        peaks = "";
        foreach (srf_probe_pkg::lane_names[n]) begin
          string name;
          name = srf_probe_pkg::lane_names[n];
          if (srf_probe_pkg::lane_bank[name] >= 0 && srf_probe_pkg::lane_bank[name] < 8)
            peak[srf_probe_pkg::lane_bank[name]] = srf_probe_pkg::lane_peak[name];
        end
        for (int k = 0; k < 8; k++)
          peaks = {peaks, $sformatf(" %0d", peak[k])};
        if (srf_probe_pkg::lane_names.size() > 0)
          note($sformatf("lines withheld in bank %0d: highest fill of each bank's load lane%s", b, peaks));
        if (srf_probe_pkg::lane_names.size() > 0 && peak[b] >= LOAD_LANE_RECORDS)
          $display("COVER bank %0d load lane full (%0d records): reached", b, LOAD_LANE_RECORDS);
        else if (srf_probe_pkg::lane_names.size() > 0)
          $display("COVER bank %0d load lane full (%0d records): not reached, highest %0d", b, LOAD_LANE_RECORDS, peak[b]);
      end
    endtask

    // A load that fills bank b's lane to its depth, on descriptors 5 to 9 as test_load_one_bank
    // writes them. Cluster b alone takes three reads and sends a write at full rate, and its index
    // reads wait on the sub-bank of the load's line before the last. The reads, the write and the
    // load have their bases in one sub-bank phase and start moving in the same cycle, so they walk
    // the sub-banks in lockstep. The reads and the write then run out of slack behind the index
    // reads just as the load's line needs its sub-bank, and they outrank it for long enough that
    // the lane takes the whole round trip of beats after its flag falls. Engines started some
    // cycles apart leave the lane one or two records short of its depth.
    task load_beside_streams(int b);
      bit accepted;
      int length;
      length = LOCKSTEP_LOAD;
      stream_cluster_mask = 8'h00;
      for (int k = 0; k < 3; k++) begin
        rd_mode[k] = 1;
        start_stream(5 + k, accepted);
      end
      wr_mode = 1;
      start_stream(8, accepted);
      ld_mode = 0;
      start_stream(9, accepted);
      ix_low_line = 0;
      ix_lines = 64;
      ix_lag = 1;
      ix_cluster_mask = 8'(1 << b);
      index_traffic(3, 100000, 0);
      wait_cycles(20);
      stream_cluster_mask = 8'(1 << b);
      ld_mode = 3;
      for (int n = 0; n < 20 * length && ld_index < (length + 7) / 8 && stream_state[9] != ENDED; n++)
        @(cycle_done);
      index_off();
      finish_stream(9);
      for (int d = 5; d <= 8; d++) begin
        stop_stream(d);
        finish_stream(d);
      end
      all_traffic_off();
      readback(256, (length + 31) / 32);
    endtask

    // A load STOP swept over consecutive cycles of a running load, with mem_ld_valid held high,
    // toggling, and held high while one bank's lane is full. The START is written at one phase of
    // the register clock against the core clock and the STOP a fixed time after seq_active rises,
    // so the STOP reaches the core at one point, and the first beat is held back by 8 to 19 cycles
    // after seq_active rises, which is after mem_ld_ready rises.
    // Each STOP is followed at once by the START of a short load elsewhere. The model counts the
    // beats that moved, so the readback checks that each was written, that no record past them
    // was, and that the partial lines kept the records outside the stream.
    task test_load_stop_sweep();
      bit accepted;
      string modes [3] = '{"valid held high", "valid toggling", "one lane full"};
      preload(0, 0, 256);
      for (int mode = 0; mode < 3; mode++) begin
        int previous;
        string counts;
        int stop_cycle;
        int longest_wait;
        previous = -1;
        longest_wait = 0;
        counts = "";
        for (int n = 0; n < 12; n++) begin
          int base;
          base = 16 * (n % 8);
          ld_mode = (mode == 1) ? 4 : 3;
          ld_phase = 0;
          ld_delay = 8 + n;
          if (mode == 2) begin
            ix_low_line = 0;
            ix_lines = 256;
            ix_lag = 1;
            ix_cluster_mask = 8'(1 << (n % 8));
            index_traffic(3, 100000, 0);
          end
          set_descriptor(3, KIND_LOAD, 0, base, 4093);
          set_descriptor(4, KIND_LOAD, 0, 160 + base / 2, 203);

          // register clock and core clock repeat their phases every 40 ns
          do
            @(negedge drive.reg_clk);
          while ($rtoi($realtime / REG_PERIOD) % 8 != 0);
          start_stream(3, accepted);
          wait_cycles(40);
          stop_stream(3);
          stop_cycle = cycle;

          // A partial line with slack waits behind index reads for as long as they last.
          index_off();
          for (int k = 0; k < 2000 && stream_state[3] != ENDED; k++)
            @(cycle_done);
          ld_delay = 0;
          if (cycle - stop_cycle > longest_wait)
            longest_wait = cycle - stop_cycle;
          start_stream(4, accepted);
          finish_stream(3);

          // A sender whose valid falls in every cycle in which ready is high never moves its beat,
          // so a hang is reported once and the beat is then held valid.
          for (int k = 0; k < 1000 && stream_state[4] != ENDED; k++)
            @(cycle_done);
          if (stream_state[4] != ENDED) begin
            string pattern;
            pattern = "";
            for (int k = 8; k > 0; k--)
              pattern = {pattern, hist_ready[(cycle - k) % 16] ? "1" : "0"};
            fail($sformatf("load STOP, %s: the next load of 203 records hangs at %0d records with mem_ld_valid toggling (mem_ld_ready over the last 8 cycles %s)",
                           modes[mode], model.moved[4], pattern), "load hangs with valid toggling");
            ld_mode = 3;
          end
          finish_stream(4);
          counts = {counts, $sformatf(" %0d", model.count[3] / 8)};
          if (mode == 0 && previous >= 0 && model.count[3] / 8 != previous - 1)
            fail($sformatf("load STOP, %s, first beat %0d cycles after seq_active: %0d beats moved, after %0d with one cycle less",
                           modes[mode], 8 + n, model.count[3] / 8, previous), "load STOP sweep");
          previous = model.count[3] / 8;
          readback(base, (model.count[3] + 31) / 32 + 1);
          readback(160 + base / 2, 2);
          all_traffic_off();
        end
        note($sformatf("load STOP, %s: beats moved with the first beat 8 to 19 cycles after seq_active:%s", modes[mode], counts));
        note($sformatf("load STOP, %s: the next START was written at most %0d cycles after the STOP's acknowledge",
                       modes[mode], longest_wait));
      end
      ld_delay = 0;
    endtask

    // ------------------------------------------------------------------
    // sequential streams, refused STARTs and STOP

    task test_streams();
      bit accepted;
      logic [31:0] value;

      // cluster writes, not a multiple of 8, with valid held past the share
      wr_mode = 2;
      wr_percent = 60;
      wr_overdrive = 1;
      set_descriptor(1, KIND_SEQ_WRITE, 0, 10, 3001);
      start_stream(1, accepted);
      finish_stream(1);
      wr_overdrive = 0;
      wr_mode = 0;

      // reads of it on two buffers, one with random ready
      rd_mode[1] = 2;
      rd_percent = 40;
      rd_mode[2] = 1;
      set_descriptor(2, KIND_SEQ_READ, 1, 10, 3001);
      set_descriptor(3, KIND_SEQ_READ, 2, 10, 1500);
      start_stream(2, accepted);
      start_stream(3, accepted);

      // a second START on a busy engine is refused, and so is the running descriptor's own
      set_descriptor(4, KIND_SEQ_READ, 1, 0, 64);
      start_stream(4, accepted, 0);
      start_stream(2, accepted, 0);
      reg_read(8'h0b, value);
      if (value[2:0] !== 3'b101)
        fail($sformatf("running descriptor 2 after its refused START: status %h", value));

      // the switch takes one conditional read and one conditional write at a time
      set_descriptor(5, KIND_COND_READ, 0, 10, 100);
      cr_mode = 0;
      start_stream(5, accepted);
      set_descriptor(6, KIND_COND_READ, 0, 10, 100);
      start_stream(6, accepted, 0);
      wr_mode = 2;
      wr_percent = 30;
      set_descriptor(7, KIND_SEQ_WRITE, 0, 700, 8192);
      start_stream(7, accepted);
      set_descriptor(8, KIND_COND_WRITE, 0, 600, 100);
      start_stream(8, accepted, 0);
      finish_stream(7);
      wr_mode = 0;
      set_descriptor(9, KIND_COND_WRITE, 0, 600, 30);
      start_stream(9, accepted);
      set_descriptor(10, KIND_COND_WRITE, 0, 650, 30);
      start_stream(10, accepted, 0);
      cw_mode = 1;
      wait_moved(9, 30);
      cw_mode = 0;
      finish_stream(9);
      cr_mode = 1;
      wait_moved(5, 100);
      cr_mode = 0;
      finish_stream(5);
      finish_stream(2);
      finish_stream(3);

      // a taken START clears done, refused and the count
      rd_mode[1] = 0;
      start_stream(2, accepted);
      reg_expect(8'h0b, 32'h1);
      stop_stream(2);
      finish_stream(2);

      // descriptor rewritten while its stream runs
      rd_mode[0] = 2;
      rd_percent = 50;
      set_descriptor(11, KIND_SEQ_READ, 0, 10, 2000);
      start_stream(11, accepted);
      reg_write(8'h2d, 32'h155);
      reg_write(8'h2e, 32'h5);

      // STOP of a read in mid-stream: valid falls and the count holds what was taken
      wait_moved(11, 500);
      stop_stream(11);
      finish_stream(11);
      wait_cycles(20);

      // STOP of a cluster write in mid-stream
      wr_mode = 2;
      wr_percent = 50;
      set_descriptor(12, KIND_SEQ_WRITE, 0, 400, 6000);
      start_stream(12, accepted);
      wait_moved(12, 1000);
      stop_stream(12);
      finish_stream(12);
      wr_mode = 0;
      readback(400, 64);

      // short streams that leave some banks without a share
      rd_mode[0] = 1;
      set_descriptor(13, KIND_SEQ_READ, 0, 10, 3);
      start_stream(13, accepted);
      finish_stream(13);
      wr_mode = 1;
      wr_overdrive = 1;
      set_descriptor(14, KIND_SEQ_WRITE, 0, 12, 5);
      start_stream(14, accepted);
      finish_stream(14);
      wr_overdrive = 0;
      wr_mode = 0;
      set_descriptor(15, KIND_SEQ_READ, 0, 10, 64);
      start_stream(15, accepted);
      finish_stream(15);

      // the whole bank at the longest length (DESC_LENGTH 0), written and read back
      wr_mode = 1;
      set_descriptor(14, KIND_SEQ_WRITE, 0, 0, 0);
      start_stream(14, accepted);
      finish_stream(14);
      wr_mode = 0;

      // three reads with bases in one sub-bank phase beside a memory load, and no index read to
      // hold back the lines that still have slack
      ld_mode = 1;
      set_descriptor(5, KIND_SEQ_READ, 0, 0, 8192);
      set_descriptor(6, KIND_SEQ_READ, 1, 256, 8192);
      set_descriptor(7, KIND_SEQ_READ, 2, 512, 8192);
      set_descriptor(8, KIND_LOAD, 0, 768, 8192);
      for (int d = 5; d <= 8; d++)
        start_stream(d, accepted);
      for (int k = 0; k < 3; k++)
        rd_mode[k] = 1;
      for (int d = 5; d <= 8; d++)
        finish_stream(d);
      all_traffic_off();

      rd_mode[1] = 1;
      set_descriptor(15, KIND_SEQ_READ, 1, 0, 0);
      start_stream(15, accepted);
      finish_stream(15);
      rd_mode[1] = 0;
      expect_core_status();
      stop_at_end_sweep();
    endtask

    // A STOP that meets its stream's end. Descriptor 2 reads one record a bank on buffer 1, held
    // back by its clusters until a chosen cycle, and its STOP is written at one phase of reg_clk
    // against the core clock, so that over the sweep the STOP reaches the stream controller in
    // each cycle from well before the end of the stream to after it. Descriptor 1 reads on buffer 0
    // meanwhile at a low rate, and a STOP of descriptor 2 must never end it.
    task stop_at_end_sweep();
      bit accepted;
      int whole;
      int stopped;
      whole = 0;
      stopped = 0;
      rd_mode[0] = 2;
      rd_percent = 5;
      set_descriptor(1, KIND_SEQ_READ, 0, 100, 8192);
      start_stream(1, accepted);
      set_descriptor(2, KIND_SEQ_READ, 1, 200, 8);
      for (int j = 0; j < 40 && stream_state[1] == ACTIVE; j++) begin
        int release_cycle;
        rd_mode[1] = 0;
        start_stream(2, accepted);
        wait_cycles(8);

        // register clock and core clock repeat their phases every 40 ns
        do
          @(negedge drive.reg_clk);
        while ($rtoi($realtime / REG_PERIOD) % 8 != 0);
        release_cycle = cycle + j;
        fork
          begin
            while (cycle < release_cycle)
              @(cycle_done);
            rd_mode[1] = 1;
          end
          stop_stream(2);
        join
        finish_stream(2);
        if (model.count[2] == 8)
          whole++;
        else
          stopped++;
        if (stream_state[1] != ACTIVE)
          fail($sformatf("STOP of descriptor 2 with its records released %0d cycles after the aligned reg_clk edge: descriptor 1 on buffer 0 no longer runs",
                         j), "STOP at the end of a stream");
      end
      rd_mode[1] = 0;
      stop_stream(1);
      finish_stream(1);
      rd_mode[0] = 0;
      note($sformatf("STOP at the end of a stream: %0d ended whole, %0d stopped short", whole, stopped));
      if (whole == 0 || stopped == 0)
        fail("the STOP sweep did not reach both sides of the stream's end");
    endtask

    // ------------------------------------------------------------------
    // a sequential read started beside a running conditional read

    // Buffer 0 first runs a conditional read to its end, so that its last stream was conditional.
    // A conditional read on buffer 2 then runs with every cluster requesting in every cycle or in
    // every other one, and a sequential read on buffer 0 is started 0 to 60 cycles after the
    // conditional read's seq_active rises. Every record of both streams is compared with the
    // bank contents.
    task test_cond_restart();
      bit accepted;
      int reached;
      reached = 0;
      preload(0, 0, 128);
      for (int n = 0; n < 32; n++) begin
        int offset;
        offset = 4 * (n / 2);

        // buffer 0 ends on a conditional read
        cr_mode = 1;
        set_descriptor(1, KIND_COND_READ, 0, 8 * (n % 4), 64);
        start_stream(1, accepted);
        wait_moved(1, 64);
        wait_cycles(12);
        cr_mode = 0;
        finish_stream(1);

        // conditional read on buffer 2, sequential read on buffer 0 while it runs
        set_descriptor(2, KIND_COND_READ, 2, 16 + n, 2048);
        set_descriptor(3, KIND_SEQ_READ, 0, 64 + n, 512);
        rd_mode[0] = 1;
        cr_mode = (n % 2 == 0) ? 1 : 3;
        start_stream(2, accepted);
        wait_cycles(offset);
        start_stream(3, accepted);
        if (stream_state[2] == ACTIVE && model.moved[2] > 0 && model.moved[2] < 2048)
          reached++;
        else
          fail($sformatf("sequential read started %0d cycles after the conditional read: %0d of its 2048 records were requested when seq_active rose",
                         offset, model.moved[2]), "sequential START beside a conditional read not reached");
        wait_moved(2, 2048);
        wait_cycles(12);
        cr_mode = 0;
        finish_stream(2);
        finish_stream(3);
        rd_mode[0] = 0;
      end
      note($sformatf("sequential read started in mid conditional read: %0d of 32 starts", reached));
    endtask

    // A STOP ends its own stream alone. A conditional write with every flag set runs while a
    // sequential read and then a conditional read beside it are stopped, and it must still take
    // every record up to its length. Its lines are then read back.
    task test_stop_beside_cond_write();
      bit accepted;
      set_descriptor(1, KIND_SEQ_READ, 0, 600, 8192);
      set_descriptor(2, KIND_COND_READ, 1, 0, 4096);
      set_descriptor(3, KIND_COND_WRITE, 0, 300, 4096);
      rd_mode[0] = 1;
      start_stream(1, accepted);
      cr_mode = 2;
      cr_percent = 50;
      start_stream(2, accepted);
      start_stream(3, accepted);
      cw_mode = 1;
      wait_moved(3, 512);
      stop_stream(1);
      finish_stream(1);
      rd_mode[0] = 0;
      stop_stream(2);
      finish_stream(2);
      cr_mode = 0;
      if (model.moved[3] >= 4096)
        fail("the conditional write ended before both STOPs beside it", "STOP beside a conditional write not reached");
      wait_moved(3, 4096);
      cw_mode = 0;
      finish_stream(3);
      readback(300, 128);
    endtask

    // ------------------------------------------------------------------
    // PLL configuration replaced while the PLL is out of lock

    task wait_core_down(real timeout_ns, string reason);
      realtime start;
      start = $realtime;
      while (sense.seq_ready !== 1'b0 && $realtime - start < timeout_ns)
        #1;
      if (sense.seq_ready !== 1'b0)
        fail($sformatf("seq_ready stayed high for %0.0f ns after %s", timeout_ns, reason));
    endtask

    // The core must leave reset within timeout_ns of the last PLL_CONFIG write, with PLL_STATUS
    // reading lock alone, and take streams and index reads again.
    task expect_relock(logic [15:0] value, real timeout_ns, string how, output bit up);
      logic [31:0] status;
      realtime start;
      start = $realtime;
      while (sense.seq_ready !== 1'b1 && $realtime - start < timeout_ns)
        #1;
      up = (sense.seq_ready === 1'b1);
      if (!up) begin
        reg_read(ADDR_PLL_STATUS, status);
        fail($sformatf("%s: seq_ready still low %0.0f ns after PLL_CONFIG = %h was written, PLL_STATUS %h", how,
                       timeout_ns, value, status), "PLL configuration not replaced");
        return;
      end
      note($sformatf("%s: seq_ready rose %0.0f ns after PLL_CONFIG = %h was written", how, $realtime - start, value));
      wait_core_up(100.0);
      core_reset_expected = 0;
      repeat (4) @(negedge drive.reg_clk);
      reg_expect(ADDR_PLL_STATUS, 32'h1);
      reg_expect(ADDR_PLL_CONFIG, {16'd0, value});
      preload(0, 0, 4);
      index_check(0, 64);
    endtask

    // After a failed replacement rst_ref_n makes PLL control load PLL_CONFIG again, so that the
    // run goes on to its next case.
    task recover_by_reference_reset();
      core_reset_expected = 1;
      drive.rst_ref_n = 0;
      #(RESET_MIN_NS);
      @(posedge drive.ref_clk);
      #0.5;
      drive.rst_ref_n = 1;
      wait_core_up(20000.0);
      core_reset_expected = 0;
      repeat (4) @(negedge drive.reg_clk);
    endtask

    // The reference moves by 5% and stays there, so lock falls and cannot return before the next
    // reconfiguration. A write of the value already on the configuration bus changes nothing at the
    // PLL, and a newer value written 2 us later must still be loaded and bring the core back.
    // Then a new value relocks the PLL at 8.4 ns, and the reference moves back to 8.0 ns as soon
    // as PLL_STATUS shows that lock, while the relock wait still runs. A value written 1 us later
    // must again be loaded by one further sequence.
    task test_pll_replace();
      logic [31:0] status;
      realtime start;
      realtime write_time;
      bit up;
      bit unlocked;
      bit relocked;

      // settled on the power-up configuration, also after earlier tests of the run
      wait_settled();
      reg_read(ADDR_PLL_CONFIG, status);
      if (status[15:0] !== 16'h0009) begin
        core_reset_expected = 1;
        reg_write(ADDR_PLL_CONFIG, 32'h0009);
        wait_settled();
        core_reset_expected = 0;
      end
      #2000.0;

      // value already loaded, then a new one
      preload(0, 0, 16);
      core_reset_expected = 1;
      drive.ref_scale = 1.05;
      wait_core_down(40.0 * ref_period, "the reference moved to 8.4 ns");
      #1000.0;
      reg_write(ADDR_PLL_CONFIG, 32'h0009);
      #2000.0;
      reg_read(ADDR_PLL_STATUS, status);
      note($sformatf("PLL_STATUS %h 2 us after PLL_CONFIG was written with the value already loaded", status));
      reg_write(ADDR_PLL_CONFIG, 32'h000a);
      expect_relock(16'h000a, 5000.0, "value already loaded, then a new one", up);
      if (!up)
        recover_by_reference_reset();

      // new value locks, then the reference moves back during the relock wait
      core_reset_expected = 1;
      reg_write(ADDR_PLL_CONFIG, 32'h0029);
      write_time = $realtime;
      unlocked = 0;
      relocked = 0;
      start = $realtime;
      while (!relocked && $realtime - start < 3000.0) begin
        reg_read(ADDR_PLL_STATUS, status);
        if (status[0] === 1'b0)
          unlocked = 1;
        else if (unlocked && status[1] === 1'b1)
          relocked = 1;
      end
      drive.ref_scale = 1.0;

      // PLL_STATUS[1] still set shows that the sequence had not ended when lock was lost
      #1000.0;
      reg_read(ADDR_PLL_STATUS, status);
      note($sformatf("PLL_STATUS %h 1 us after the reference moved back during the relock wait", status));
      if (!relocked || core_up_since > write_time || status[1] !== 1'b1)
        fail($sformatf("the reference did not move back during the relock wait (lock seen again %b, seq_ready rose %b, PLL_STATUS %h)",
                       relocked, core_up_since > write_time, status), "reference move during the relock wait not reached");
      reg_write(ADDR_PLL_CONFIG, 32'h002a);
      expect_relock(16'h002a, 5000.0, "reference moved during the relock wait, then a new value", up);
      if (!up)
        recover_by_reference_reset();
    endtask

    // ------------------------------------------------------------------
    // the last lines of a closed write stream against index reads

    localparam int TAIL_LIMIT = 200;
    int tail_worst = -1;

    // Both index ports of every cluster read, in every cycle, records of one line in the sub-bank
    // of the cluster's last line of a stream at base. They read lines 700 to 703, which no stream
    // of the run writes, so that every read is checked.
    task tail_index_reads(int base, int length);
      ix_percent = 100;
      ix_latency_limit = 0;
      for (int c = 0; c < 8; c++) begin
        int sub;
        sub = (base + (share(length, c) - 1) / 4) % 4;
        for (int p = 0; p < 2; p++) begin
          ix_fixed_address[c][p] = 4 * (700 + sub) + (c + 2 * p) % 4;
          ix_remaining[c][p] = 1000000;
        end
      end
      ix_mode = 1;
    endtask

    // Waits for the end of descriptor d, counting from the cycle that took its last record.
    task tail_done(int d, string what, int last);
      int span;
      while (stream_state[d] == ACTIVE && cycle - last < TAIL_LIMIT)
        @(cycle_done);
      span = cycle - last;
      if (stream_state[d] == ACTIVE)
        fail($sformatf("%s: not done %0d cycles after its last record, with index reads on its last lines' sub-bank",
                       what, span), $sformatf("kind %0d tail behind index reads", model.run_kind[d]));
      else begin
        note($sformatf("%s: done %0d cycles after its last record", what, span));
        if (span > tail_worst)
          tail_worst = span;
      end
    endtask

    // A stream of 8 x (4m + 1) records leaves one record in the last line of every bank, in
    // sub-bank (base + m) mod 4. The index reads start in the cycle before the last records are
    // taken and go on until the stream is done or TAIL_LIMIT cycles have passed. The lines are then
    // read back, the three records of each last line outside the stream included.
    task write_tail(int d, int kind, int base, int m);
      bit accepted;
      int length;
      string what;
      length = 8 * (4 * m + 1);
      what = $sformatf("kind %0d of %0d records at line %0d", kind, length, base);
      case (kind)
        KIND_SEQ_WRITE: wr_mode = 1;
        KIND_LOAD: ld_mode = 1;
        default: ;
      endcase
      set_descriptor(d, kind, 0, base, length);
      start_stream(d, accepted);
      if (kind == KIND_COND_WRITE)
        cw_mode = 1;
      while (stream_state[d] == ACTIVE && model.moved[d] < length - 16)
        @(cycle_done);
      tail_index_reads(base, length);
      while (stream_state[d] == ACTIVE && model.moved[d] < length)
        @(cycle_done);
      cw_mode = 0;
      wr_mode = 0;
      ld_mode = 0;
      tail_done(d, what, cycle);
      index_off();
      finish_stream(d);
      readback(base, m + 1);
    endtask

    // Cluster b's reads and write run beside a load on descriptors 5 to 9 as in
    // load_beside_streams, so that bank b's load lane fills to its depth. Meanwhile cluster b's
    // index port 0 reads the sub-bank of the load's line one line back in every cycle, and port 1
    // does so while mem_ld_ready is low with a beat waiting. Once that has lasted FULL_LANE_WAIT
    // cycles, every beat taken has reached the lanes, and a full lane holds the last three lines
    // of them. Both ports then read the sub-bank of the oldest of those lines in every cycle. A
    // full lane has no slack left, so that line must still be written and mem_ld_ready rise again
    // within TAIL_LIMIT cycles. From the last beat on, every cluster reads the sub-bank of its
    // bank's last line, and the load must be done within TAIL_LIMIT cycles.
    localparam int FULL_LANE_WAIT = 10;

    task load_full_tail(int b);
      bit accepted;
      int length;
      int run;
      int longest;
      int low;
      int held_off;
      string what;
      length = LOCKSTEP_LOAD;
      what = $sformatf("load of %0d records beside cluster %0d's streams", length, b);
      for (int k = 0; k < 3; k++)
        set_descriptor(5 + k, KIND_SEQ_READ, k, 512 + 128 * k, 8192);
      set_descriptor(8, KIND_SEQ_WRITE, 0, 896, 8192);
      set_descriptor(9, KIND_LOAD, 0, 256, length);
      stream_cluster_mask = 8'h00;
      for (int k = 0; k < 3; k++) begin
        rd_mode[k] = 1;
        start_stream(5 + k, accepted);
      end
      wr_mode = 1;
      start_stream(8, accepted);
      ld_mode = 0;
      start_stream(9, accepted);
      ix_low_line = 0;
      ix_lines = 64;
      ix_lag = 1;
      ix_cluster_mask = 8'(1 << b);
      index_traffic(3, 1000000, 0);
      ix_remaining[b][1] = 0;
      wait_cycles(20);
      foreach (srf_probe_pkg::lane_names[n])
        srf_probe_pkg::lane_peak[srf_probe_pkg::lane_names[n]] = 0;
      stream_cluster_mask = 8'(1 << b);
      ld_mode = 3;
      run = 0;
      longest = 0;
      held_off = 0;
      low = ld_held_low;
      while (ld_index < (length + 7) / 8 && stream_state[9] == ACTIVE && run < TAIL_LIMIT) begin
        @(cycle_done);
        run = (ld_held_low != low) ? run + 1 : 0;
        low = ld_held_low;
        if (run > longest)
          longest = run;
        if (run >= FULL_LANE_WAIT) begin
          held_off++;
          for (int p = 0; p < 2; p++)
            ix_fixed_address[b][p] = 4 * (32 + 16 * p + (256 + ld_index / 4 - LOAD_LANE_LINES) % 4) + run % 4;
        end
        else begin
          ix_fixed_address[b][0] = -1;
          ix_fixed_address[b][1] = 4 * (48 + (256 + ld_index / 4 - 1) % 4) + run % 4;
        end
        ix_remaining[b][1] = (run > 0) ? 1 : 0;
      end
      for (int p = 0; p < 2; p++)
        ix_fixed_address[b][p] = -1;
      note($sformatf("%s: mem_ld_ready low with a beat waiting for %0d cycles at most, %0d cycles of index reads on the oldest line's sub-bank",
                     what, longest, held_off));
      foreach (srf_probe_pkg::lane_names[n])
        if (srf_probe_pkg::lane_bank[srf_probe_pkg::lane_names[n]] == b)
          note($sformatf("%s: highest fill of bank %0d's load lane %0d of %0d", what, b,
                         srf_probe_pkg::lane_peak[srf_probe_pkg::lane_names[n]], LOAD_LANE_RECORDS));
      if (run >= TAIL_LIMIT)
        fail($sformatf("%s: mem_ld_ready low with a beat waiting for %0d cycles after %0d of %0d beats", what, run,
                       ld_index, (length + 7) / 8), "full load lane behind index reads");
      else begin
        if (held_off == 0)
          fail($sformatf("%s: mem_ld_ready never stayed low for %0d cycles, so no full lane met the index reads", what,
                         FULL_LANE_WAIT), "full load lane not reached");
        ix_cluster_mask = 8'hff;
        tail_index_reads(256, length);
        tail_done(9, what, ld_last_cycle);
      end
      index_off();
      finish_stream(9);
      for (int d = 5; d <= 8; d++) begin
        stop_stream(d);
        finish_stream(d);
      end
      all_traffic_off();
      readback(256, (length + 31) / 32);
    endtask

    task test_write_tail();
      int kinds [3] = '{KIND_SEQ_WRITE, KIND_COND_WRITE, KIND_LOAD};
      int bases [4] = '{0, 38, 101, 500};
      int sizes [4] = '{2, 5, 12, 20};
      preload(0, 0, 1024);
      for (int k = 0; k < 3; k++)
        for (int n = 0; n < 4; n++)
          write_tail(1 + 4 * k + n, kinds[k], bases[n], sizes[n]);
      for (int b = 0; b < 8; b += 3)
        load_full_tail(b);
      note($sformatf("write tails: longest %0d cycles from the last record to done", tail_worst));
    endtask

    // ------------------------------------------------------------------

    task run_test(string name);
      case (name)
        "workload": test_workload();
        "registers": test_registers();
        "lock_loss": begin
          test_lock_loss();
          test_lock_min();
          test_reset_pll();
          lock_loss_across_write();
          test_pll_replace();
        end
        "reset_core": test_reset_core();
        "reset_reg": test_reset_reg();
        "reset_ref": test_reset_ref();
        "reset_sweep": test_reset_sweep();
        "index": begin
          test_index();
          test_write_tail();
        end
        "conditional": begin
          test_conditional();
          test_cond_restart();
          test_stop_beside_cond_write();
        end
        "memory": begin
          ld_ready_model_on = 1;
          test_memory();
          test_merge_beside_write();
          test_store_ready();
          test_load_full();
          test_load_one_bank();
          test_load_stop_sweep();
          test_store_outranks();
          if (srf_probe_pkg::part_probes > 0)
            note($sformatf("mem_ld_ready compared with the interface's rule in %0d cycles, %0d differed",
                           ld_ready_compared, ld_ready_mismatches));
          else
            note($sformatf("mem_ld_ready held to the beat count of the interface's rule in %0d cycles (no partition probes), %0d differed",
                           ld_ready_compared, ld_ready_mismatches));
        end
        "streams": test_streams();
        "store_ready": test_store_ready();
        "lock_min": test_lock_min();
        "reset_sweep_ref": test_reset_sweep_ref();
        "reset_pll": test_reset_pll();
        "load_full": test_load_full();
        "load_ready": begin
          ld_ready_model_on = 1;
          test_load_full();
        end
        "load_one_bank": test_load_one_bank();
        "load_stop_sweep": begin
          ld_ready_model_on = 1;
          test_load_stop_sweep();
        end
        "store_outranks": test_store_outranks();
        "lock_loss_across_write": lock_loss_across_write();
        "merge_beside_write": test_merge_beside_write();
        "stop_at_end": stop_at_end_sweep();
        "cond_restart": test_cond_restart();
        "stop_beside_cond_write": test_stop_beside_cond_write();
        "pll_replace": test_pll_replace();
        "write_tail": test_write_tail();
        "store_stop": begin
          preload(0, 320, 80);
          store_stop_sweep();
        end
        default: fail($sformatf("unknown test %s", name));
      endcase
    endtask

  endclass

  srf_bench bench;
  real ref_period = 8.0;
  real reg_phase = 1.3;
  real reg_period = srf_bench::REG_PERIOD;
  string test_name = "workload";
  int seed = 1;

  // Register port rules at the pins
  // S is the edge that takes an access. Every access completes once, by its latency bound, and a
  // core register is taken or refused as seq_ready decides. The lists below count the cases.
  localparam real REG_WINDOW = 0.05;
  int reg_edges = 0;
  realtime reg_edge_time = -1.0;
  bit reg_seen_low = 0;
  bit reg_req_last = 0;
  bit reg_held_either = 0;
  int reg_first_edge = 0;
  bit reg_first_uncertain = 0;
  bit acc_active = 0;
  bit acc_acked = 0;
  bit acc_core = 0;
  bit acc_we = 0;
  logic [7:0] acc_addr;
  int acc_s_edge;
  realtime acc_s_time;
  bit acc_s_uncertain;
  bit acc_optional;
  bit acc_seq_at_s;
  bit acc_seq_moved_at_s;
  realtime acc_rise_after_s;
  realtime acc_fall_after_s;
  int acc_fall_edge;
  bit acc_hang_reported;
  realtime seq_rise_time = -1.0e9;
  realtime seq_fall_time = -1.0e9;
  int rule_accesses = 0;
  int rule_core = 0;
  int rule_dropped = 0;
  int rule_kept = 0;
  int rule_either = 0;
  int either_answered = 0;
  int rule_first_after_reg_reset = 0;
  int rule_first_core_after_reg_reset = 0;
  int window_taken = 0;
  int window_refused = 0;
  realtime window_taken_latest = -1.0;
  realtime window_refused_earliest = 1.0e9;
  int fall_taken = 0;
  int fall_refused = 0;
  int taken_last_look = 0;
  int short_view = 0;
  int pll_in_long_reset = 0;
  int pll_in_window = 0;
  int status_core_down = 0;
  int status_core_up = 0;
  int status_either = 0;
  int status_busy_judged = 0;
  realtime pll_write_time = -1.0;
  realtime pll_done_rise = -1.0;
  bit pll_write_clean = 0;
  realtime busy_read_times [$];
  bit busy_read_values [$];
  int latency_worst [string];

  function automatic void rule_fail(string message);
    if (bench != null)
      bench.fail(message, "register port rule");
  endfunction

  // The refusal edge is exact only when the view has shown the core in reset since before S
  function automatic bit rise_clear(realtime s_time);
    return seq_fall_time < s_time - 15.0 && seq_rise_time < seq_fall_time;
  endfunction

  function automatic string acc_name();
    return $sformatf("%s of 0x%02h with S at %0.3f ns", acc_we ? "write" : "read", acc_addr, acc_s_time);
  endfunction

  always @(sense.seq_ready) begin
    if (sense.seq_ready === 1'b1) begin
      seq_rise_time = $realtime;
      if (acc_active && !acc_acked && acc_rise_after_s < 0.0 && $realtime > acc_s_time)
        acc_rise_after_s = $realtime;
      judge_busy_reads();
    end else begin
      seq_fall_time = $realtime;
      if (acc_active && !acc_acked && $realtime > acc_s_time) begin
        if (acc_fall_after_s < 0.0)
          acc_fall_after_s = $realtime;
        acc_fall_edge = reg_edges;
      end
    end
    if (acc_active && !acc_acked && $realtime == acc_s_time)
      acc_seq_moved_at_s = 1;
  end

  // The reconfiguration's flag is judged when seq_ready rises at its end: 1 up to 80 ns before.
  function automatic void judge_busy_reads();
    if (pll_write_time < 0.0 || pll_done_rise > pll_write_time || seq_fall_time < pll_write_time)
      return;
    pll_done_rise = $realtime;
    if (pll_write_clean)
      foreach (busy_read_times[n]) begin
        status_busy_judged++;
        if (busy_read_times[n] < $realtime - 80.0 && busy_read_values[n] !== 1'b1)
          rule_fail($sformatf("PLL_STATUS[1] read 0 at %0.3f ns, %0.1f ns before seq_ready rose at the end of the reconfiguration",
                              busy_read_times[n], $realtime - busy_read_times[n]));
      end
    busy_read_times.delete();
    busy_read_values.delete();
  endfunction

  always @(negedge drive.rst_core_n or negedge drive.rst_ref_n or negedge drive.rst_reg_n or drive.ref_scale)
    pll_write_clean = 0;

  // rst_reg_n drops an access that the port has taken, and the master must lower its request
  // before the next one counts. A request that was low at the last edge has been seen low, so it
  // is kept and taken at S after the release. Where the assertion falls within a flop's window of
  // the edge that decides, the port may do either, and the access taken after the release need
  // not be answered.
  always @(negedge drive.rst_reg_n) begin
    bit near_last;
    bit near_next;
    bit took_last;
    bit could_take_last;
    int held;
    near_last = $realtime - reg_edge_time < REG_WINDOW;
    near_next = reg_edge_time + reg_period - $realtime < REG_WINDOW;
    took_last = acc_active && !acc_acked && acc_s_edge == reg_edges;

    // S passed up at the last edge only because the reset asserted in the same time step
    could_take_last = !acc_active && reg_req_last && reg_seen_low && reg_edges >= reg_first_edge;

    if (near_last && (took_last || could_take_last)) begin
      reg_seen_low = 1;
      reg_held_either = 1;
      rule_either++;
      held = srf_bench::HELD_EITHER;
    end else if (acc_active && !acc_acked) begin
      rule_dropped++;
      held = srf_bench::HELD_DROPPED;
    end else if (drive.reg_req === 1'b1 && reg_seen_low && near_next && reg_edges + 1 >= reg_first_edge) begin
      reg_held_either = 1;
      rule_either++;
      held = srf_bench::HELD_EITHER;
    end else if (drive.reg_req === 1'b1 && reg_seen_low) begin
      rule_kept++;
      held = srf_bench::HELD_KEPT;
    end else
      held = (drive.reg_req === 1'b1) ? srf_bench::HELD_DROPPED : srf_bench::HELD_NONE;
    acc_active = 0;
    if (bench != null) begin
      bench.held_request = held;
      bench.reg_reset_fell = $realtime;
    end
  end

  always @(posedge drive.rst_reg_n) begin
    reg_first_edge = reg_edges + 3;
    reg_first_uncertain = ($realtime - reg_edge_time < REG_WINDOW) || ($realtime - reg_edge_time > reg_period - REG_WINDOW);
    if (bench != null)
      bench.reg_reset_rose = $realtime;
  end

  always @(posedge drive.reg_clk) begin
    int bound;
    reg_edges++;
    reg_edge_time = $realtime;
    reg_req_last = (reg_req_pin === 1'b1);

    // S
    if (!acc_active && reg_req_pin === 1'b1 && reg_seen_low && rst_reg_n_pin === 1'b1 && drive.rst_reg_n === 1'b1
        && reg_edges >= reg_first_edge) begin
      acc_active = 1;
      acc_acked = 0;
      acc_optional = reg_held_either;
      reg_held_either = 0;
      acc_addr = reg_addr_pin;
      acc_we = reg_we_pin;
      acc_core = (reg_addr_pin <= 8'h42);
      acc_s_edge = reg_edges;
      acc_s_time = $realtime;
      acc_s_uncertain = reg_first_uncertain && reg_edges == reg_first_edge;
      acc_seq_at_s = (sense.seq_ready === 1'b1);
      acc_seq_moved_at_s = (seq_rise_time == $realtime || seq_fall_time == $realtime);
      acc_rise_after_s = -1.0;
      acc_fall_after_s = -1.0;
      acc_fall_edge = 0;
      acc_hang_reported = 0;
      reg_seen_low = 0;
      rule_accesses++;
      if (acc_core)
        rule_core++;
      if (reg_edges == reg_first_edge) begin
        rule_first_after_reg_reset++;
        if (acc_core)
          rule_first_core_after_reg_reset++;
      end
      if (!acc_core && sense.seq_ready === 1'b0 && $realtime - seq_fall_time >= 1000.0)
        pll_in_long_reset++;
      if (!acc_core && ($realtime - seq_rise_time < 10.0 || (sense.seq_ready === 1'b0 && $realtime - seq_fall_time < 15.0)))
        pll_in_window++;
    end
    if (reg_req_pin !== 1'b1) begin
      reg_seen_low = 1;
      reg_held_either = 0;
    end

    // a hang is reported once the largest bound has passed
    if (acc_active && !acc_acked && !acc_hang_reported) begin
      bound = acc_core ? 8 : 0;
      if (acc_fall_after_s >= 0.0 && acc_fall_edge + 4 > acc_s_edge + bound)
        bound = acc_fall_edge + 4 - acc_s_edge;
      if (acc_s_uncertain)
        bound++;
      if (reg_edges - acc_s_edge > bound && acc_optional)
        acc_active = 0;
      else if (reg_edges - acc_s_edge > bound) begin
        rule_fail($sformatf("%s: no reg_ack by edge S + %0d", acc_name(), bound));
        acc_hang_reported = 1;
      end
    end
  end

  always @(posedge sense.reg_ack) begin
    int latency;
    int bound;
    string what;
    if (!acc_active || acc_acked) begin
      if (rst_reg_n_pin === 1'b1 && drive.rst_reg_n === 1'b1 && bench != null && bench.reg_monitor_on)
        rule_fail($sformatf("reg_ack rose at %0.3f ns with no access taken since the last one completed", $realtime));
    end else begin
      acc_acked = 1;
      if (acc_optional)
        either_answered++;
      latency = reg_edges - acc_s_edge;
      #0.001;
      if (!acc_core) begin
        what = "PLL_CONFIG, PLL_STATUS or unmapped";
        bound = 0;
        if ((acc_addr == 8'h50 || acc_addr == 8'h51) && sense.reg_err !== 1'b0)
          rule_fail($sformatf("%s: reg_err %b for a PLL register", acc_name(), sense.reg_err));
        if (acc_addr != 8'h50 && acc_addr != 8'h51 && sense.reg_err !== 1'b1)
          rule_fail($sformatf("%s: unmapped address answered with reg_err %b", acc_name(), sense.reg_err));
        if (acc_addr == 8'h51 && !acc_we)
          judge_status(sense.reg_rdata);
        if (acc_addr == 8'h50 && acc_we && sense.reg_err === 1'b0) begin
          pll_write_time = $realtime;
          pll_write_clean = (drive.rst_core_n === 1'b1 && drive.rst_ref_n === 1'b1);
          busy_read_times.delete();
          busy_read_values.delete();
        end
      end else if (acc_fall_after_s >= 0.0) begin
        what = "core, seq_ready falls after S";
        bound = 8;
        if (acc_fall_edge + 4 > acc_s_edge + bound)
          bound = acc_fall_edge + 4 - acc_s_edge;
        if (sense.reg_err === 1'b1)
          fall_refused++;
        else
          fall_taken++;
        if (acc_fall_after_s - seq_rise_time < 5.0)
          short_view++;
      end else if (acc_seq_at_s && !acc_seq_moved_at_s) begin
        what = "core, taken";
        bound = 8;
        if (sense.reg_err !== 1'b0)
          rule_fail($sformatf("%s: seq_ready high from S to reg_ack, but reg_err %b", acc_name(), sense.reg_err));
      end else if (!acc_seq_at_s && !acc_seq_moved_at_s && (acc_rise_after_s < 0.0 || acc_rise_after_s > acc_s_time + 10.0)) begin
        what = "core, refused";
        bound = 3;
        if (sense.reg_err !== 1'b1)
          rule_fail($sformatf("%s: seq_ready low from S to 10 ns after it, but reg_err %b", acc_name(), sense.reg_err));
        else if (latency != 3 && !acc_s_uncertain && rise_clear(acc_s_time))
          rule_fail($sformatf("%s: refused with reg_ack at S + %0d, where the plan's wait refuses right after S + 3",
                              acc_name(), latency));
      end else begin
        realtime offset;
        offset = (acc_rise_after_s >= 0.0) ? acc_rise_after_s - acc_s_time : 0.0;
        what = "core, seq_ready rises within 10 ns of S";
        bound = (sense.reg_err === 1'b1) ? 3 : 8;
        // The plan's wait looks at S + 1 to S + 3, which puts the boundary 5.9 ns after S.
        if (offset > 0.0 && offset < 5.6 && sense.reg_err === 1'b1)
          rule_fail($sformatf("%s: refused with seq_ready rising %0.3f ns after S, where the plan's wait takes it",
                              acc_name(), offset));
        if (offset > 6.2 && sense.reg_err !== 1'b1)
          rule_fail($sformatf("%s: taken with seq_ready rising %0.3f ns after S, where the plan's wait refuses it",
                              acc_name(), offset));
        if (sense.reg_err === 1'b1) begin
          window_refused++;
          if (offset < window_refused_earliest)
            window_refused_earliest = offset;
        end else begin
          window_taken++;
          if (offset > window_taken_latest)
            window_taken_latest = offset;
          if (latency >= 4)
            taken_last_look++;
        end
      end
      if (acc_s_uncertain)
        bound++;
      if (!latency_worst.exists(what) || latency > latency_worst[what])
        latency_worst[what] = latency;
      if (latency > bound)
        rule_fail($sformatf("%s: reg_ack at S + %0d, bound S + %0d (%s)", acc_name(), latency, bound, what));
      if (sense.reg_err === 1'b1 && sense.reg_rdata !== 32'd0)
        rule_fail($sformatf("%s: reg_rdata %h with reg_err", acc_name(), sense.reg_rdata));
    end
  end

  always @(negedge sense.reg_ack)
    if (acc_active && acc_acked)
      acc_active = 0;

  // PLL_STATUS[2] against seq_ready over the 15 ns before S, and [1] kept for the rise
  function automatic void judge_status(logic [31:0] value);
    bit low_before;
    bit high_before;
    low_before = !acc_seq_at_s && seq_rise_time < acc_s_time - 15.0 && seq_fall_time < acc_s_time - 15.0;
    high_before = acc_seq_at_s && seq_fall_time < acc_s_time - 15.0 && seq_rise_time < acc_s_time - 15.0;
    if (low_before) begin
      status_core_down++;
      if (value[2] !== 1'b1)
        rule_fail($sformatf("%s: PLL_STATUS[2] reads %b with seq_ready low since %0.3f ns", acc_name(), value[2], seq_fall_time));
    end else if (high_before) begin
      status_core_up++;
      if (value[2] !== 1'b0)
        rule_fail($sformatf("%s: PLL_STATUS[2] reads %b with seq_ready high since %0.3f ns", acc_name(), value[2], seq_rise_time));
    end else
      status_either++;
    if (pll_write_time >= 0.0 && pll_write_clean && acc_s_time > pll_write_time) begin
      if (pll_done_rise > pll_write_time && acc_s_time >= pll_done_rise) begin
        status_busy_judged++;
        if (value[1] !== 1'b0)
          rule_fail($sformatf("%s: PLL_STATUS[1] reads 1 after seq_ready rose at the end of the reconfiguration (%0.3f ns)",
                              acc_name(), seq_rise_time));
      end else begin
        busy_read_times.push_back(acc_s_time);
        busy_read_values.push_back(value[1]);
      end
    end
  endfunction

  function automatic void reg_rule_summary();
    string worst;
    worst = "";
    foreach (latency_worst[what])
      worst = {worst, $sformatf("; %s S + %0d", what, latency_worst[what])};
    $display("[%0.1f ns] register port rule: %0d accesses (%0d core), %0d dropped by rst_reg_n, %0d kept through it, %0d within a flop's window of its edge (%0d answered), %0d taken at the first edge after rst_reg_n (%0d core)%s",
             $realtime, rule_accesses, rule_core, rule_dropped, rule_kept, rule_either, either_answered, rule_first_after_reg_reset,
             rule_first_core_after_reg_reset, worst);
    $display("[%0.1f ns] PLL_STATUS reads: [2] judged %0d with the core down, %0d up, %0d either; [1] judged %0d",
             $realtime, status_core_down, status_core_up, status_either, status_busy_judged);
    $display("COVER core access inside the window taken: %0d (seq_ready rising up to %0.3f ns after S)", window_taken, window_taken_latest);
    $display("COVER core access inside the window refused: %0d (seq_ready rising from %0.3f ns after S)", window_refused,
             window_refused < 1 ? 0.0 : window_refused_earliest);
    $display("COVER core access taken on the wait's last look (reg_ack at S + 4 or later, seq_ready low at S): %0d", taken_last_look);
    $display("COVER core access with seq_ready falling after S: %0d taken, %0d refused", fall_taken, fall_refused);
    $display("COVER core access with seq_ready high for less than one reg_clk cycle after S: %0d", short_view);
    $display("COVER PLL register access with the core in reset 1 us or more: %0d, inside the window: %0d",
             pll_in_long_reset, pll_in_window);
  endfunction

  // clocks
  initial begin
    if ($value$plusargs("period_ns=%f", ref_period))
      ;
    forever begin
      #(ref_period * drive.ref_scale / 2.0);
      drive.ref_clk = ~drive.ref_clk;
    end
  end

  // The register and reset runs give reg_clk a period 8 ps long, so that its phase against the
  // core clock moves by 8 ps a cycle. At 5.000 ns only eight alignments occur, one of them with
  // both edges at the same time.
  initial begin
    string name;
    if ($value$plusargs("test=%s", name))
      ;
    case (name)
      "registers", "reset_core", "reset_reg", "reset_ref", "lock_loss", "reset_sweep": reg_period = srf_bench::REG_PERIOD + 0.008;
      default: ;
    endcase
    #(reg_phase);
    forever #(reg_period / 2.0) drive.reg_clk = ~drive.reg_clk;
  end

  initial forever #(srf_bench::TEST_PERIOD / 2.0) drive.test_clk = ~drive.test_clk;

  // monitors
  always @(negedge sense.seq_ready)
    if (bench != null) begin
      bench.seq_ready_low();
      bench.seq_ready_fell();
    end

  always @(posedge sense.core_clk_out)
    if (bench != null)
      bench.core_edge();

  always @(posedge drive.rst_core_n)
    if (bench != null)
      bench.rst_core_rose();

  always @(negedge drive.rst_ref_n)
    if (bench != null)
      bench.rst_ref_fell();

  always @(negedge drive.rst_reg_n)
    if (bench != null)
      bench.reg_resets++;

  always @(posedge drive.reg_clk)
    if (bench != null)
      bench.reg_clock_rose();

  always @(posedge drive.reg_req)
    if (bench != null)
      bench.reg_request_rose();

  always @(posedge sense.seq_ready)
    if (bench != null)
      fork
        bench.seq_ready_rose();
        bench.first_cycle_access();
      join_none

  always @(drive.reg_req or sense.reg_ack or drive.rst_reg_n)
    if (bench != null && bench.trace)
      bench.note($sformatf("reg_req %b reg_ack %b rst_reg_n %b", drive.reg_req, sense.reg_ack, drive.rst_reg_n));

  always @(posedge sense.seq_ready)
    if (bench != null)
      bench.core_up_since = $realtime;

  always @(negedge sense.seq_ready)
    if (bench != null)
      bench.core_down_since = $realtime;

  always @(sense.seq_ready)
    if (bench != null && bench.trace)
      bench.note($sformatf("seq_ready %b", sense.seq_ready));

  // A request is held low for a whole cycle before the next one, so that the port sees it low.
  always @(negedge drive.reg_req)
    if (bench != null)
      bench.reg_req_fell = $realtime;

  always @(posedge sense.reg_ack)
    if (bench != null)
      bench.reg_ack_rose();

  // The core clock either runs at nine times the reference or is gated off, never faster.
  realtime last_rise = -1.0;
  always @(posedge sense.core_clk_out) begin
    if (bench != null && last_rise >= 0.0 && $realtime - last_rise < 0.97 * ref_period / 9.0)
      bench.fail($sformatf("core_clk_out period %0.3f ns", $realtime - last_rise), "core clock");
    last_rise = $realtime;
  end

  always @(negedge sense.core_clk_out)
    if (bench != null && $realtime - last_rise < 0.45 * ref_period / 9.0)
      bench.fail($sformatf("core_clk_out high for %0.3f ns", $realtime - last_rise), "core clock");

  always @(sense.core_clk_out)
    if (bench != null && $isunknown(sense.core_clk_out))
      bench.fail("core_clk_out unknown");

  initial begin
    real limit_ns;
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    void'($urandom(seed));
    reg_phase = 0.5 + ($urandom % 40) / 10.0;
    bench = new(drive, sense);
    bench.seed = seed;
    bench.ref_period = ref_period;
    bench.trace = $test$plusargs("trace");
    // about twice each run's length, so that a hang ends the run early
    case (test_name)
      "reset_sweep", "reset_sweep_ref": limit_ns = 600000.0;
      "workload", "cond_restart", "index": limit_ns = 60000.0;
      "conditional": limit_ns = 100000.0;
      "memory": limit_ns = 250000.0;
      "reset_core": limit_ns = 80000.0;
      "lock_loss": limit_ns = 120000.0;
      default: limit_ns = 40000.0;
    endcase
    fork
      forever bench.core_cycle();
      begin
        #(limit_ns);
        bench.fail($sformatf("watchdog: %s did not finish within %0.0f ns", test_name, limit_ns));
        bench.fail_summary();
        $display("BENCH FAIL %0d errors", bench.errors);
        $finish;
      end
    join_none
    bench.note($sformatf("test %s seed %0d reference period %0.3f ns", test_name, seed, ref_period));
    bench.power_up();
    bench.run_test(test_name);
    bench.wait_cycles(20);
    bench.reset_summary();
    reg_rule_summary();
    bench.probe_summary();
    bench.fail_summary();
    if (bench.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", bench.errors);
    $finish;
  end

endmodule
