// Memory-side load and store ports. A load beat is taken into a register beside its pins, split
// into one 32-bit record per bank and passed to the partitions through two slice registers.
// mem_ld_ready rises only while every bank's credit flag is high, and a bank may see up to five
// more records after it drops its flag. Store records queue in one lane per bank, a beat leaves
// the lanes once every bank that owes a record to it has one, and a two-entry output stage under
// the pins holds it for the memory engine. The handshake pins only select between next states
// computed from registers, and every 32-bit slice of the output stage has its own copy of the
// stage's valid bits, so its load enables and selects never cross the die.
module srf_mem_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   slice_rst_n,

  input  logic         cmd_valid,
  input  logic         cmd_start,
  input  logic [2:0]   cmd_engine,
  input  logic [15:0]  cmd_length,

  input  logic [255:0] mem_ld_data,
  input  logic         mem_ld_valid,
  output logic         mem_ld_ready,
  output logic [255:0] mem_st_data,
  output logic         mem_st_valid,
  input  logic         mem_st_ready,
  output logic         mem_st_last,

  output logic [31:0]  lane_ld_data  [8],
  output logic [7:0]   lane_ld_valid,
  input  logic [7:0]   lane_ld_ready,
  input  logic [31:0]  lane_st_data  [8],
  input  logic [7:0]   lane_st_valid,
  output logic [7:0]   lane_st_ready,

  output logic         store_busy,
  output logic [15:0]  load_records,
  output logic [15:0]  store_records
);

  localparam logic [2:0] ENGINE_LOAD  = 3'd4;
  localparam logic [2:0] ENGINE_STORE = 3'd5;

  // Stream shape from the command
  logic [12:0] beats_total;
  logic [7:0]  last_mask;
  logic [3:0]  last_count;
  logic        load_start;
  logic        load_stop;
  logic        store_start;
  logic        store_stop;

  assign beats_total = (cmd_length == 16'd0) ? 13'd4096 : 13'((17'(cmd_length) + 17'd7) >> 3);
  assign last_mask   = (cmd_length[2:0] == 3'd0) ? 8'hff : 8'((9'd1 << cmd_length[2:0]) - 9'd1);
  assign last_count  = (cmd_length[2:0] == 3'd0) ? 4'd8 : {1'b0, cmd_length[2:0]};
  assign load_start  = cmd_valid && cmd_start && cmd_engine == ENGINE_LOAD;
  assign load_stop   = cmd_valid && !cmd_start && cmd_engine == ENGINE_LOAD;
  assign store_start = cmd_valid && cmd_start && cmd_engine == ENGINE_STORE;
  assign store_stop  = cmd_valid && !cmd_start && cmd_engine == ENGINE_STORE;

  // Load beat control
  // mem_ld_valid ends in two registers beside its pin: the beat, which the counts below see one
  // cycle after it moves, and ready. Ready takes the beat of its own cycle only as a select
  // between two next states computed from registers, so it never lets a beat past the end.
  logic        ld_active_q;
  logic [12:0] ld_left_q;
  logic [7:0]  ld_mask_q;
  logic [3:0]  ld_pair_q;
  logic        ld_all_q;
  logic [7:0]  ld_credit;
  logic        ld_beat_q;
  logic        ld_ready_q;
  logic [7:0]  ld_last_mask_q;
  logic [3:0]  ld_last_count_q;
  logic [15:0] ld_records_q;
  logic        ld_fire;
  logic        ld_ready_keep;
  logic        ld_ready_move;

  // Load credit flags, gathered over two stages across the die. A bank that the next counted
  // beat does not reach is left out: past the end of a stream that is not a multiple of 8, the
  // banks outside the last beat have their whole share and drop their flag for good.
  assign ld_credit = lane_ld_ready | ~ld_mask_q;

  // A START drops the gathered flags for two cycles, so that a new load waits for flags that its
  // own lanes raised. The pair stages stand above the banks and are not cleared.
  logic ld_started_q;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      ld_pair_q[p] <= ld_credit[2*p] & ld_credit[2*p+1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_all_q     <= 1'b0;
      ld_started_q <= 1'b0;
    end else begin
      ld_all_q     <= &ld_pair_q && !load_start && !ld_started_q;
      ld_started_q <= load_start;
    end
  end

  // Beat and ready at the pin. ld_left_q counts the beats before ld_beat_q's, so the beats
  // still to come are ld_left_q less ld_beat_q, less one more if a beat moves now.
  assign ld_fire       = mem_ld_valid & ld_ready_q;
  assign ld_ready_keep = !load_start && !load_stop && ld_active_q && ld_all_q &&
                         (ld_left_q > 13'(ld_beat_q));
  assign ld_ready_move = !load_start && !load_stop && ld_active_q && ld_all_q &&
                         (ld_left_q > 13'(ld_beat_q) + 13'd1);

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_beat_q  <= 1'b0;
      ld_ready_q <= 1'b0;
    end else begin
      ld_beat_q  <= ld_fire;
      ld_ready_q <= ld_fire ? ld_ready_move : ld_ready_keep;
    end
  end

  // Counts. A beat that moves in the cycle of a STOP still reaches its bank, so it is counted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_active_q  <= 1'b0;
      ld_left_q    <= '0;
      ld_mask_q    <= '0;
      ld_records_q <= '0;
    end else if (load_start) begin
      ld_active_q  <= 1'b1;
      ld_left_q    <= beats_total;
      ld_mask_q    <= (beats_total == 13'd1) ? last_mask : 8'hff;
      ld_records_q <= '0;
    end else begin
      if (load_stop) begin
        ld_active_q <= 1'b0;
      end
      if (ld_beat_q) begin
        ld_records_q <= ld_records_q + ((ld_left_q == 13'd1) ? 16'(ld_last_count_q) : 16'd8);
        ld_left_q    <= ld_left_q - 13'd1;
        if (ld_left_q == 13'd1) begin
          ld_active_q <= 1'b0;
        end
        if (ld_left_q == 13'd2) begin
          ld_mask_q <= ld_last_mask_q;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_start) begin
      ld_last_mask_q  <= last_mask;
      ld_last_count_q <= last_count;
    end
  end

  // Load slices. The first register stands under the data pins, the second passes the record
  // and its valid to the partition.
  for (genvar l = 0; l < 8; l++) begin : g_load_lane
    logic [31:0] data_q;
    logic [31:0] lane_data_q;
    logic        valid_q;

    always_ff @(posedge clk) begin
      data_q      <= mem_ld_data[32*l +: 32];
      lane_data_q <= data_q;
    end

    always_ff @(posedge clk) begin
      if (!slice_rst_n[l/2]) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= ld_beat_q & ld_mask_q[l];
      end
    end

    assign lane_ld_data[l]  = lane_data_q;
    assign lane_ld_valid[l] = valid_q;
  end

  // Store beat control
  logic        st_active_q;
  logic [12:0] st_beats_q;
  logic [7:0]  st_mask_q;
  logic        st_valid_q;
  logic        st_valid_next;
  logic        st_last_q;
  logic [7:0]  st_last_mask_q;
  logic [3:0]  st_last_count_q;
  logic [15:0] st_records_q;
  logic [3:0]  st_avail_q [8];
  logic        st_move;

  logic [3:0]  avail_keep [8];
  logic [3:0]  avail_move [8];
  logic [3:0]  avail_next [8];
  logic [12:0] beats_move;
  logic [12:0] beats_next;
  logic [7:0]  mask_keep;
  logic [7:0]  mask_move;
  logic [7:0]  mask_next;
  logic        valid_keep;
  logic        valid_move;

  // Flags of the counts' next values, so that the beat valid's cone starts at them
  logic [7:0]  avail_zero_q;
  logic [7:0]  avail_one_q;
  logic [7:0]  avail_full_q;
  logic        beats_zero_q;
  logic        beats_one_q;
  logic        beats_two_q;
  logic [7:0]  keep_ready;
  logic [7:0]  move_ready;
  logic [7:0]  slice_mask;

  // Output stage under the pins
  logic         out_valid_q;
  logic         out_last_q;
  logic         skid_valid_q;
  logic         skid_last_q;
  logic         out_take;
  logic         out_fill;
  logic         taken_q;
  logic         taken_last_q;
  logic [255:0] beat_data;

  // Store lanes
  logic        st_clear_q;
  logic [7:0]  st_push;
  logic [7:0]  st_push_q;
  logic [7:0]  st_pop;
  logic [31:0] st_lane_data [8];

  for (genvar l = 0; l < 8; l++) begin : g_store_lane
    srf_store_lane u_lane (
      .clk      (clk),
      .rst_n    (slice_rst_n[l/2]),
      .clear    (st_clear_q),
      .in_data  (lane_st_data[l]),
      .in_valid (lane_st_valid[l]),
      .in_ready (lane_st_ready[l]),
      .push     (st_push[l]),
      .pop      (st_pop[l]),
      .out_data (st_lane_data[l])
    );

    assign beat_data[32*l +: 32] = st_lane_data[l] & {32{slice_mask[l]}};
  end

  // A beat leaves the lanes whenever the skid entry is free, which is a
  // register, so the lanes and counters never see mem_st_ready.
  assign st_move    = st_valid_q & !skid_valid_q;
  assign beats_move = st_beats_q - 13'd1;
  assign mask_keep  = beats_one_q ? st_last_mask_q : 8'hff;
  assign mask_move  = beats_two_q ? st_last_mask_q : 8'hff;

  // A lane can give a record when its count, with this cycle's push and less this beat's pop, is
  // not zero. A count of 15 wraps to zero with a push, as the adder does.
  always_comb begin
    for (int l = 0; l < 8; l++) begin
      avail_keep[l] = st_avail_q[l] + 4'(st_push_q[l]);
      avail_move[l] = avail_keep[l] - 4'(st_mask_q[l]);
      keep_ready[l] = st_push_q[l] ? !avail_full_q[l] : !avail_zero_q[l];
      if (!st_mask_q[l]) begin
        move_ready[l] = keep_ready[l];
      end else begin
        move_ready[l] = st_push_q[l] ? !avail_zero_q[l] : !avail_one_q[l];
      end
    end
    valid_keep = st_active_q && !beats_zero_q && &(~mask_keep | keep_ready);
    valid_move = st_active_q && !beats_one_q && &(~mask_move | move_ready);
  end

  // Next state of the beat control
  always_comb begin
    beats_next = st_beats_q;
    mask_next  = st_mask_q;
    for (int l = 0; l < 8; l++) begin
      avail_next[l] = st_move ? avail_move[l] : avail_keep[l];
    end
    if (!rst_n) begin
      beats_next = '0;
      mask_next  = '0;
      for (int l = 0; l < 8; l++) begin
        avail_next[l] = '0;
      end
    end else if (store_start) begin
      beats_next = beats_total;
      mask_next  = (beats_total == 13'd1) ? last_mask : 8'hff;
      for (int l = 0; l < 8; l++) begin
        avail_next[l] = '0;
      end
    end else if (store_stop) begin
      mask_next = st_mask_q;
    end else if (st_move) begin
      beats_next = beats_move;
      mask_next  = mask_move;
    end else begin
      mask_next = mask_keep;
    end
  end

  always_ff @(posedge clk) begin
    st_beats_q   <= beats_next;
    beats_zero_q <= beats_next == 13'd0;
    beats_one_q  <= beats_next == 13'd1;
    beats_two_q  <= beats_next == 13'd2;
    for (int l = 0; l < 8; l++) begin
      st_avail_q[l]   <= avail_next[l];
      avail_zero_q[l] <= avail_next[l] == 4'd0;
      avail_one_q[l]  <= avail_next[l] == 4'd1;
      avail_full_q[l] <= avail_next[l] == 4'd15;
    end
  end

  // The beat control's own mask, which the beat valid's cone reads. Each output slice keeps a
  // copy with the same next state, so this one is marked keep as well, to stay with the beat
  // control rather than be merged into a slice's copy across the die.
  (* keep *)
  always_ff @(posedge clk) begin
    st_mask_q <= mask_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_push_q <= '0;
    end else begin
      st_push_q <= st_push;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_active_q  <= 1'b0;
      st_last_q    <= 1'b0;
      st_records_q <= '0;
      st_clear_q   <= 1'b0;
    end else if (store_start) begin
      st_active_q  <= 1'b1;
      st_last_q    <= 1'b0;
      st_records_q <= '0;
      st_clear_q   <= 1'b1;
    end else begin
      st_clear_q <= 1'b0;
      // Counted a cycle after the memory engine takes the beat, a beat taken in the cycle of a
      // STOP included. store_busy covers that cycle.
      if (taken_q) begin
        st_records_q <= st_records_q + (taken_last_q ? 16'(st_last_count_q) : 16'd8);
      end
      if (store_stop) begin
        st_active_q <= 1'b0;
        st_last_q   <= 1'b0;
      end else if (st_move) begin
        st_last_q <= valid_move && beats_two_q;
        if (beats_one_q) begin
          st_active_q <= 1'b0;
        end
      end else begin
        st_last_q <= valid_keep && beats_one_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store_start) begin
      st_last_mask_q  <= last_mask;
      st_last_count_q <= last_count;
    end
  end

  // Beat valid. The slice copies share its next state, so it is marked keep
  // as well to stay with the beat control.
  assign st_valid_next = !store_start && !store_stop && (st_move ? valid_move : valid_keep);

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_valid_q <= 1'b0;
    end else begin
      st_valid_q <= st_valid_next;
    end
  end

  // Output stage. The output register loads when it is empty or its beat is
  // taken, from the skid entry first, and a STOP drops both entries. Only
  // these loads, the valid bits and taken_q see mem_st_ready.
  assign out_take = !out_valid_q || mem_st_ready;
  assign out_fill = skid_valid_q || st_move;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q  <= 1'b0;
      out_last_q   <= 1'b0;
      skid_valid_q <= 1'b0;
      taken_q      <= 1'b0;
    end else begin
      taken_q <= out_valid_q && mem_st_ready;
      if (store_stop) begin
        out_valid_q  <= 1'b0;
        out_last_q   <= 1'b0;
        skid_valid_q <= 1'b0;
      end else begin
        skid_valid_q <= !out_take && out_fill;
        if (out_take) begin
          out_valid_q <= out_fill;
          out_last_q  <= skid_valid_q ? skid_last_q : (st_move && st_last_q);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    taken_last_q <= out_last_q;
    if (st_move) begin
      skid_last_q <= st_last_q;
    end
  end

  // Copies of the output stage's valid and last that drive the pins alone
  logic out_valid_pin_q;
  logic out_last_pin_q;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_pin_q <= 1'b0;
      out_last_pin_q  <= 1'b0;
    end else if (store_stop) begin
      out_valid_pin_q <= 1'b0;
      out_last_pin_q  <= 1'b0;
    end else if (out_take) begin
      out_valid_pin_q <= out_fill;
      out_last_pin_q  <= skid_valid_q ? skid_last_q : (st_move && st_last_q);
    end
  end

  // Output stage slices, one above each bank. Every slice updates its own
  // copy of the beat, output and skid valid bits exactly like the registers
  // above, so mem_st_ready meets no enable tree across the die: in a slice it
  // drives the valid bits' gates and the last two-way select in front of each
  // output bit. The copies are marked keep because synthesis merges identical
  // registers.
  for (genvar s = 0; s < 8; s++) begin : g_out_slice
    logic        copy_st_valid_q;
    logic        copy_mask_q;
    logic        copy_out_valid_q;
    logic        copy_skid_valid_q;
    logic        move;
    logic        fill;
    logic        fill_empty;
    logic        take;
    logic [31:0] skid_q;
    logic [31:0] out_q;

    assign move       = copy_st_valid_q && !copy_skid_valid_q;
    assign fill       = copy_skid_valid_q || move;
    assign fill_empty = !copy_out_valid_q && fill;
    assign take       = !copy_out_valid_q || mem_st_ready;
    assign st_pop[s]  = move && copy_mask_q;
    assign slice_mask[s] = copy_mask_q;

    // The lane's mask bit, so that the beat control's own bits stay with its cone
    (* keep *)
    always_ff @(posedge clk) begin
      copy_mask_q <= mask_next[s];
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (!slice_rst_n[s/2]) begin
        copy_st_valid_q   <= 1'b0;
        copy_out_valid_q  <= 1'b0;
        copy_skid_valid_q <= 1'b0;
      end else begin
        copy_st_valid_q <= st_valid_next;
        if (store_stop) begin
          copy_out_valid_q  <= 1'b0;
          copy_skid_valid_q <= 1'b0;
        end else begin
          copy_skid_valid_q <= !take && fill;
          if (take) begin
            copy_out_valid_q <= fill;
          end
        end
      end
    end

    // The output register's next value is chosen last by mem_st_ready, so that the port reaches
    // only a two-way select in front of each bit: taken or not, the slice's own state has
    // already chosen between the new beat and the held one.
    logic [31:0] out_new;
    (* keep *) logic [31:0] out_if_taken;
    (* keep *) logic [31:0] out_if_held;
    assign out_new      = copy_skid_valid_q ? skid_q : beat_data[32*s +: 32];
    assign out_if_taken = fill ? out_new : out_q;
    assign out_if_held  = fill_empty ? out_new : out_q;

    always_ff @(posedge clk) begin
      if (move) begin
        skid_q <= beat_data[32*s +: 32];
      end
      out_q <= mem_st_ready ? out_if_taken : out_if_held;
    end

    assign mem_st_data[32*s +: 32] = out_q;
  end

  assign mem_ld_ready  = ld_ready_q;
  assign mem_st_valid  = out_valid_pin_q;
  assign mem_st_last   = out_last_pin_q;
  assign store_busy    = st_active_q || out_valid_q || skid_valid_q || taken_q;
  assign load_records  = ld_records_q;
  assign store_records = st_records_q;

endmodule
