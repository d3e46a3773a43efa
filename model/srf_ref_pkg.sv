// Kangaroo-SRF transaction-level reference model, used by the top-level testbench as its scoreboard
`timescale 1ns/1ps
package srf_ref_pkg;

  localparam int BANKS = 8;
  localparam int BANK_RECORDS = 4096;
  localparam int BANK_LINES = 1024;
  localparam int DESCRIPTORS = 16;
  localparam int MAX_LENGTH = 32768;

  // memory port: a partition's load lane holds three lines
  localparam int LOAD_LANE_RECORDS = 12;
  localparam int LOAD_LANE_LINES = LOAD_LANE_RECORDS / 4;

  // register map
  localparam logic [7:0] ADDR_START = 8'h40;
  localparam logic [7:0] ADDR_STOP = 8'h41;
  localparam logic [7:0] ADDR_CORE_STATUS = 8'h42;
  localparam logic [7:0] ADDR_PLL_CONFIG = 8'h50;
  localparam logic [7:0] ADDR_PLL_STATUS = 8'h51;
  localparam logic [15:0] PLL_CONFIG_RESET = 16'h0009;

  // stream kinds
  localparam int KIND_SEQ_READ = 1;
  localparam int KIND_SEQ_WRITE = 2;
  localparam int KIND_COND_READ = 3;
  localparam int KIND_COND_WRITE = 4;
  localparam int KIND_LOAD = 5;
  localparam int KIND_STORE = 6;

  // engines of a bank
  localparam int ENGINE_NONE = -1;
  localparam int ENGINE_WRITE = 3;
  localparam int ENGINE_LOAD = 4;
  localparam int ENGINE_STORE = 5;

  function automatic int decoded_length(logic [15:0] raw);
    return (raw == 16'd0) ? MAX_LENGTH : int'(raw);
  endfunction

  function automatic int share(int length, int bank);
    return (length > bank) ? (length - bank + 7) / 8 : 0;
  endfunction

  function automatic int record_bank(int index);
    return index % BANKS;
  endfunction

  // Bank-local record numbers wrap at the bank size, as a 12-bit address does.
  function automatic int record_local(int base, int index);
    return (4 * base + index / BANKS) % BANK_RECORDS;
  endfunction

  function automatic int sub_bank(int local_record);
    return (local_record / 4) % 4;
  endfunction

  function automatic int kind_engine(int kind, int buffer);
    case (kind)
      KIND_SEQ_READ, KIND_COND_READ: return (buffer <= 2) ? buffer : ENGINE_NONE;
      KIND_SEQ_WRITE, KIND_COND_WRITE: return ENGINE_WRITE;
      KIND_LOAD: return ENGINE_LOAD;
      KIND_STORE: return ENGINE_STORE;
      default: return ENGINE_NONE;
    endcase
  endfunction

  function automatic bit kind_writes_memory(int kind);
    return kind == KIND_SEQ_WRITE || kind == KIND_COND_WRITE || kind == KIND_LOAD;
  endfunction

  // One written record of a running stream, kept so that an abort can forget it
  typedef struct {
    int bank;
    int local_record;
  } location_t;

  class srf_ref_model;

    // bank memory
    logic [31:0] memory [BANKS][BANK_RECORDS];
    bit known [BANKS][BANK_RECORDS];

    // descriptor table as written
    logic [2:0] kind [DESCRIPTORS];
    logic [1:0] buffer [DESCRIPTORS];
    logic [9:0] base [DESCRIPTORS];
    logic [15:0] length [DESCRIPTORS];

    // descriptor status
    bit active [DESCRIPTORS];
    bit done [DESCRIPTORS];
    bit refused [DESCRIPTORS];
    int count [DESCRIPTORS];

    // stream parameters latched at START
    int run_kind [DESCRIPTORS];
    int run_buffer [DESCRIPTORS];
    int run_base [DESCRIPTORS];
    int run_length [DESCRIPTORS];
    int moved [DESCRIPTORS];
    int bank_moved [DESCRIPTORS][BANKS];
    location_t written [DESCRIPTORS][$];

    logic [15:0] pll_config;

    function new();
      foreach (known[b, j]) begin
        known[b][j] = 0;
        memory[b][j] = 'x;
      end
      pll_config = PLL_CONFIG_RESET;
      reset_core();
    endfunction

    // memory

    function void write_record(int bank, int local_record, logic [31:0] value);
      memory[bank][local_record] = value;
      known[bank][local_record] = 1;
    endfunction

    function void forget_record(int bank, int local_record);
      known[bank][local_record] = 0;
    endfunction

    function bit is_known(int bank, int local_record);
      return known[bank][local_record];
    endfunction

    function logic [31:0] read_record(int bank, int local_record);
      return memory[bank][local_record];
    endfunction

    // Records of a stream that is written while another stream reads them are free
    // to be old or new, so the region is forgotten.
    function void forget_stream_region(int start_base, int records);
      for (int i = 0; i < records; i++)
        forget_record(record_bank(i), record_local(start_base, i));
    endfunction

    // resets

    // Every stream is aborted. A write stream's records may or may not have reached the
    // SRAMs, so each one it sent becomes unknown.
    function void reset_core();
      for (int d = 0; d < DESCRIPTORS; d++) begin
        if (active[d] && kind_writes_memory(run_kind[d]))
          foreach (written[d][n])
            forget_record(written[d][n].bank, written[d][n].local_record);
        written[d].delete();
        kind[d] = 0;
        buffer[d] = 0;
        base[d] = 0;
        length[d] = 0;
        active[d] = 0;
        done[d] = 0;
        refused[d] = 0;
        count[d] = 0;
        run_kind[d] = 0;
        run_buffer[d] = 0;
        run_base[d] = 0;
        run_length[d] = 0;
        moved[d] = 0;
        for (int b = 0; b < BANKS; b++)
          bank_moved[d][b] = 0;
      end
    endfunction

    function void reset_register_port();
      pll_config = PLL_CONFIG_RESET;
    endfunction

    // register map

    function bit is_core_register(logic [7:0] address);
      return address < 8'h40 || address == ADDR_START || address == ADDR_STOP || address == ADDR_CORE_STATUS;
    endfunction

    function bit is_mapped(logic [7:0] address);
      return is_core_register(address) || address == ADDR_PLL_CONFIG || address == ADDR_PLL_STATUS;
    endfunction

    // Fields that do not move with the traffic, for exact comparison
    function bit read_is_static(logic [7:0] address);
      return address < 8'h40 ? address[1:0] != 2'd3 : address == ADDR_PLL_CONFIG;
    endfunction

    function logic [31:0] status_word(int d);
      return {count[d][15:0], 13'd0, refused[d], done[d], active[d]};
    endfunction

    function logic [31:0] read_register(logic [7:0] address);
      int d;
      d = address / 4;
      if (address < 8'h40) begin
        case (address[1:0])
          2'd0: return {26'd0, buffer[d], 1'b0, kind[d]};
          2'd1: return {22'd0, base[d]};
          2'd2: return {16'd0, decoded_length(length[d]) == MAX_LENGTH ? 16'h8000 : length[d]};
          default: return status_word(d);
        endcase
      end
      if (address == ADDR_CORE_STATUS) begin
        logic [15:0] running;
        for (int n = 0; n < DESCRIPTORS; n++)
          running[n] = active[n];
        return {16'd0, running};
      end
      if (address == ADDR_PLL_CONFIG)
        return {16'd0, pll_config};
      return 32'd0;
    endfunction

    // Returns 1 for a START that the model accepts.
    function bit write_register(logic [7:0] address, logic [31:0] data);
      int d;
      d = address / 4;
      if (address < 8'h40) begin
        case (address[1:0])
          2'd0: begin
            kind[d] = data[2:0];
            buffer[d] = data[5:4];
          end
          2'd1: base[d] = data[9:0];
          2'd2: length[d] = data[15:0];
          default: ;
        endcase
        return 0;
      end
      if (address == ADDR_START)
        return start(int'(data[3:0]));
      if (address == ADDR_STOP)
        return 0;
      if (address == ADDR_PLL_CONFIG)
        pll_config = data[15:0];
      return 0;
    endfunction

    // stream control

    function bit engine_busy(int engine, int stream_kind);
      for (int n = 0; n < DESCRIPTORS; n++) begin
        if (!active[n])
          continue;
        if (kind_engine(run_kind[n], run_buffer[n]) == engine)
          return 1;
        if (stream_kind == KIND_COND_READ && run_kind[n] == KIND_COND_READ)
          return 1;
        if (stream_kind == KIND_COND_WRITE && run_kind[n] == KIND_COND_WRITE)
          return 1;
      end
      return 0;
    endfunction

    function bit start_would_be_accepted(int d);
      int engine;
      engine = kind_engine(kind[d], buffer[d]);
      if (engine == ENGINE_NONE)
        return 0;
      return !engine_busy(engine, kind[d]);
    endfunction

    function bit start(int d);
      if (!start_would_be_accepted(d)) begin
        refused[d] = 1;
        return 0;
      end
      active[d] = 1;
      done[d] = 0;
      refused[d] = 0;
      count[d] = 0;
      run_kind[d] = kind[d];
      run_buffer[d] = buffer[d];
      run_base[d] = base[d];
      run_length[d] = decoded_length(length[d]);
      moved[d] = 0;
      for (int b = 0; b < BANKS; b++)
        bank_moved[d][b] = 0;
      written[d].delete();
      return 1;
    endfunction

    // Every record that the stream has written so far becomes unknown.
    function void forget_stream_writes(int d);
      foreach (written[d][n])
        forget_record(written[d][n].bank, written[d][n].local_record);
    endfunction

    // The stream has ended with the given record count.
    function void finish(int d, int records);
      active[d] = 0;
      done[d] = 1;
      count[d] = records;
      written[d].delete();
    endfunction

    function int stream_engine(int d);
      return kind_engine(run_kind[d], run_buffer[d]);
    endfunction

    function bit all_moved(int d);
      return moved[d] >= run_length[d];
    endfunction

    // per-bank sequential streams

    function int bank_share(int d, int bank);
      return share(run_length[d], bank);
    endfunction

    function int bank_location(int d, int bank, int position);
      return record_local(run_base[d], bank + BANKS * position);
    endfunction

    function void record_written(int d, int bank, int local_record, logic [31:0] value);
      location_t location;
      write_record(bank, local_record, value);
      location.bank = bank;
      location.local_record = local_record;
      written[d].push_back(location);
    endfunction

    // Sequential write record from a cluster, in its bank's order
    function bit seq_write(int d, int bank, logic [31:0] value);
      int position;
      position = bank_moved[d][bank];
      if (position >= bank_share(d, bank))
        return 0;
      record_written(d, bank, bank_location(d, bank, position), value);
      bank_moved[d][bank]++;
      moved[d]++;
      return 1;
    endfunction

    function void seq_read_taken(int d, int bank);
      bank_moved[d][bank]++;
      moved[d]++;
    endfunction

    // conditional streams

    // Appends one compacted record; returns 0 once the stream has its length.
    function bit cond_write_append(int d, logic [31:0] value);
      int index;
      index = moved[d];
      if (index >= run_length[d])
        return 0;
      record_written(d, record_bank(index), record_local(run_base[d], index), value);
      moved[d]++;
      return 1;
    endfunction

    // Next record for a conditional read request; valid is 0 past the end.
    function void cond_read_next(int d, output bit valid, output logic [31:0] value, output bit value_known);
      int index;
      int bank;
      int local_record;
      index = moved[d];
      valid = 0;
      value = '0;
      value_known = 0;
      if (index >= run_length[d])
        return;
      bank = record_bank(index);
      local_record = record_local(run_base[d], index);
      valid = 1;
      value = memory[bank][local_record];
      value_known = known[bank][local_record];
      moved[d]++;
    endfunction

    // memory streams

    function int beats(int d);
      return (run_length[d] + 7) / 8;
    endfunction

    function void load_beat(int d, int beat, logic [255:0] data);
      for (int b = 0; b < BANKS; b++) begin
        int index;
        index = 8 * beat + b;
        if (index < run_length[d]) begin
          record_written(d, b, record_local(run_base[d], index), data[32*b +: 32]);
          moved[d]++;
        end
      end
    endfunction

    // Expected store beat: known_mask has a 1 for each record that can be compared.
    function void store_beat(int d, int beat, output logic [255:0] data, output logic [7:0] known_mask);
      for (int b = 0; b < BANKS; b++) begin
        int index;
        int local_record;
        index = 8 * beat + b;
        data[32*b +: 32] = '0;
        known_mask[b] = 1;
        if (index < run_length[d]) begin
          local_record = record_local(run_base[d], index);
          data[32*b +: 32] = memory[b][local_record];
          known_mask[b] = known[b][local_record];
        end
      end
    endfunction

    function void store_taken(int d, int beat);
      for (int b = 0; b < BANKS; b++)
        if (8 * beat + b < run_length[d])
          moved[d]++;
    endfunction

  endclass

endpackage
