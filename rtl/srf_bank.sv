// One SRF bank: four sub-bank SRAMs, six stream engines, two index ports and the arbiter.
// Every SRAM access takes four cycles from grant to data: the grant cycle loads the SRAM
// input registers, the SRAM reads in the next, rd_out is captured in the third and is
// steered to its engine or index port in the fourth.
module srf_bank #(
    parameter int STREAM_DEPTH = 3
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [2:0]   bank_index,

    // command, registered by the partition
    input  logic         cmd_valid,
    input  logic         cmd_start,
    input  logic [2:0]   cmd_engine,
    input  logic         cmd_cond,
    input  logic [9:0]   cmd_base,
    input  logic [15:0]  cmd_length,
    output logic [5:0]   busy,

    // read streams; ready comes straight from the pin
    output logic [31:0]  rd_data [3],
    output logic [2:0]   rd_valid,
    input  logic [2:0]   rd_ready,

    // write stream, inputs registered by the partition
    input  logic [31:0]  wr_data,
    input  logic         wr_valid,
    output logic         wr_ready,

    // index ports, inputs registered by the partition
    input  logic [11:0]  ix_addr [2],
    input  logic [1:0]   ix_valid,
    output logic [1:0]   ix_ready,
    output logic [31:0]  ix_rdata [2],
    output logic [1:0]   ix_rvalid,

    // switch side, inputs registered by the partition
    input  logic [31:0]  wb_data,
    input  logic         wb_valid,
    output logic [31:0]  ex_data,
    output logic         ex_valid,
    input  logic         ex_pop,

    // memory lane, inputs registered by the partition
    input  logic [31:0]  ld_data,
    input  logic         ld_valid,
    output logic         ld_ready,
    output logic [31:0]  st_data,
    output logic         st_valid,
    input  logic         st_ready
);

    localparam int WR = 3;
    localparam int LD = 4;
    localparam int ST = 5;

    // command decode and share of this bank
    logic [5:0]  arriving;
    logic [5:0]  start;
    logic [5:0]  stop;
    logic [16:0] length;
    logic [16:0] share_sum;
    logic [12:0] share;
    logic [9:0]  base;
    logic        cond;

    always_comb begin
        for (int e = 0; e < 6; e++) begin
            arriving[e] = cmd_valid && cmd_start && cmd_engine == 3'(e);
        end
    end

    assign length = (cmd_length == '0) ? 17'h08000 : {1'b0, cmd_length};
    assign share_sum = length + 17'(3'd7 - bank_index);

    // The engines take the command one cycle after the busy flag, so that the share sum and
    // the decode do not feed their counters directly.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            start <= '0;
            stop <= '0;
        end else begin
            for (int e = 0; e < 6; e++) begin
                start[e] <= cmd_valid && cmd_start && cmd_engine == 3'(e);
                stop[e] <= cmd_valid && !cmd_start && cmd_engine == 3'(e);
            end
        end
    end

    always_ff @(posedge clk) begin
        share <= share_sum[15:3];
        base <= cmd_base;
        cond <= cmd_cond;
    end

    // engine requests
    logic [5:0]   request;
    logic [5:0]   urgent;
    logic [5:0]   write;
    logic [9:0]   address [6];
    logic [1:0]   sub [6];
    logic [5:0]   next;
    logic [5:0]   next_urgent;
    logic [5:0]   next_write;
    logic [5:0]   grant;
    logic [5:0]   grant_last;
    logic [5:0]   fill;
    logic [5:0]   idle;
    logic [127:0] line_bus;

    always_comb begin
        for (int e = 0; e < 6; e++) begin
            sub[e] = address[e][1:0];
        end
    end

    // The deadline arbitration keeps each conditional read refill within the switch's bound of
    // 11 cycles only with three lines in every stream buffer, so no other depth elaborates.
    if (STREAM_DEPTH != 3) begin : g_depth_refused
        $fatal(1, "srf_bank: STREAM_DEPTH is %0d; the stream buffers hold 3 lines", STREAM_DEPTH);
    end

    // read engines
    logic [2:0]  read_cond;
    logic [2:0]  head_valid;
    logic [31:0] head_data [3];
    logic [2:0]  head_pop;

    for (genvar k = 0; k < 3; k++) begin : g_read
        srf_read_buffer #(.DEPTH(STREAM_DEPTH), .TAIL(1'b1)) u_buffer (
            .clk          (clk),
            .rst_n        (rst_n),
            .start        (start[k]),
            .stop         (stop[k]),
            .base         (base),
            .share        (share),
            .idle         (idle[k]),
            .line_request (request[k]),
            .line_next    (next[k]),
            .line_next_urgent (next_urgent[k]),
            .line_address (address[k]),
            .line_grant   (grant_last[k]),
            .line_fill    (fill[k]),
            .line_data    (line_bus),
            .head_valid   (head_valid[k]),
            .head_data    (head_data[k]),
            .pop          (head_pop[k])
        );
        assign write[k] = 1'b0;
        assign next_write[k] = 1'b0;
    end

    // Cluster side of the read engines. The ready pin is used in the cycle it arrives,
    // because a sender with a registered output must know whether its record moved to send
    // one record a cycle. It only loads the output register and pops the buffer.
    logic [2:0] rd_load;
    logic [2:0] cluster_pop;

    always_comb begin
        for (int k = 0; k < 3; k++) begin
            rd_load[k] = !rd_valid[k] || rd_ready[k];
            cluster_pop[k] = rd_load[k] && head_valid[k] && !read_cond[k];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rd_valid <= '0;
            read_cond <= '0;
        end else begin
            for (int k = 0; k < 3; k++) begin
                if (start[k]) begin
                    read_cond[k] <= cond;
                end
                if (stop[k] || start[k]) begin
                    rd_valid[k] <= 1'b0;
                end else if (rd_load[k]) begin
                    rd_valid[k] <= cluster_pop[k];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < 3; k++) begin
            if (cluster_pop[k]) begin
                rd_data[k] <= head_data[k];
            end
        end
    end

    // switch side of the read engines: one refill for each pop, in order. An engine serves the
    // switch while it runs a conditional read. In a START's cycle busy is already set while
    // read_cond and the buffer still hold the previous stream, so that cycle is left out; only
    // a head that is valid adds its record.
    logic [3:0]  pops_waiting;
    logic [2:0]  switch_engine;
    logic        switch_head_valid;
    logic [31:0] switch_head;
    logic        switch_serve;
    logic [2:0]  switch_pop;

    always_comb begin
        switch_head_valid = 1'b0;
        switch_head = '0;
        for (int k = 0; k < 3; k++) begin
            switch_engine[k] = read_cond[k] && busy[k] && !start[k];
            if (switch_engine[k] && head_valid[k]) begin
                switch_head_valid = 1'b1;
                switch_head = switch_head | head_data[k];
            end
        end
        switch_serve = switch_head_valid && (pops_waiting != '0 || ex_pop);
        for (int k = 0; k < 3; k++) begin
            switch_pop[k] = switch_serve && switch_engine[k] && head_valid[k];
            head_pop[k] = cluster_pop[k] || switch_pop[k];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pops_waiting <= '0;
            ex_valid <= 1'b0;
        end else begin
            if ((stop[2:0] & read_cond) != '0) begin
                pops_waiting <= '0;
            end else begin
                pops_waiting <= pops_waiting + 4'(ex_pop) - 4'(switch_serve);
            end
            ex_valid <= switch_serve;
        end
    end

    always_ff @(posedge clk) begin
        ex_data <= switch_head;
    end

    // write engine
    logic        write_cond;
    logic        write_open;
    logic [4:0]  write_free;
    logic [12:0] write_left;
    logic        write_take;
    logic [31:0] write_record;
    logic        write_flush;
    logic        write_draining;
    logic [3:0]  drain_count;
    logic [127:0] write_line;
    logic        wr_ready_last;
    logic        wr_accept;

    assign wr_accept = wr_valid && wr_ready_last;
    assign write_take = write_open && !write_flush && (write_cond ? wb_valid : wr_accept);
    assign write_record = write_cond ? wb_data : wr_data;

    srf_write_buffer #(.DEPTH(STREAM_DEPTH)) u_write (
        .clk          (clk),
        .rst_n        (rst_n),
        .start        (start[WR]),
        .flush        (write_flush),
        .base         (base),
        .share        (share),
        .open         (write_open),
        .idle         (idle[WR]),
        .push         (write_cond ? wb_valid : wr_accept),
        .push_data    (write_record),
        .free         (write_free),
        .line_request (request[WR]),
        .line_write   (write[WR]),
        .line_next    (next[WR]),
        .line_next_urgent (next_urgent[WR]),
        .line_next_write  (next_write[WR]),
        .line_address (address[WR]),
        .line_grant   (grant_last[WR]),
        .line_out     (write_line),
        .line_fill    (fill[WR]),
        .line_data    (line_bus)
    );

    // records left to take, for the registered ready flag
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_left <= '0;
        end else if (start[WR]) begin
            write_left <= share;
        end else if (write_take) begin
            write_left <= write_left - 1'b1;
        end
    end

    // A STOP lets records already on their way land for 8 cycles, then the partial line
    // is merged and written.
    assign write_flush = write_draining && (drain_count == 4'd7);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_cond <= 1'b0;
            write_draining <= 1'b0;
            drain_count <= '0;
        end else begin
            if (start[WR]) begin
                write_cond <= cond;
                write_draining <= 1'b0;
            end else if (stop[WR] && write_open) begin
                write_draining <= 1'b1;
                drain_count <= '0;
            end else if (write_flush) begin
                write_draining <= 1'b0;
            end else if (write_draining) begin
                drain_count <= drain_count + 1'b1;
            end
        end
    end

    // The ready flag is registered, so it assumes a record arrives in this cycle and keeps
    // room for one more.
    logic [4:0]  write_free_next;
    logic [12:0] write_left_next;
    assign write_free_next = write_free - 5'(write_take) + ((grant_last[WR] && write[WR]) ? 5'd4 : 5'd0);
    assign write_left_next = write_left - 13'(write_take);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            wr_ready <= 1'b0;
            wr_ready_last <= 1'b0;
        end else begin
            wr_ready_last <= wr_ready;
            wr_ready <= write_open && !write_cond && !write_draining && !start[WR] && !stop[WR] &&
                        (write_left_next > 13'(wr_ready)) && (write_free_next > 5'(wr_ready));
        end
    end

    // memory lane
    logic [127:0] load_line;

    srf_mem_lane u_mem (
        .clk           (clk),
        .rst_n         (rst_n),
        .load_start    (start[LD]),
        .load_stop     (stop[LD]),
        .store_start   (start[ST]),
        .store_stop    (stop[ST]),
        .base          (base),
        .share         (share),
        .load_idle     (idle[LD]),
        .store_idle    (idle[ST]),
        .load_valid    (ld_valid),
        .load_data     (ld_data),
        .load_ready    (ld_ready),
        .store_ready   (st_ready),
        .store_valid   (st_valid),
        .store_data    (st_data),
        .load_request  (request[LD]),
        .load_write    (write[LD]),
        .load_next     (next[LD]),
        .load_next_urgent (next_urgent[LD]),
        .load_next_write  (next_write[LD]),
        .load_address  (address[LD]),
        .load_grant    (grant_last[LD]),
        .load_line     (load_line),
        .load_fill     (fill[LD]),
        .store_request (request[ST]),
        .store_next    (next[ST]),
        .store_next_urgent (next_urgent[ST]),
        .store_address (address[ST]),
        .store_grant   (grant_last[ST]),
        .store_fill    (fill[ST]),
        .line_data     (line_bus)
    );
    assign write[ST] = 1'b0;
    assign next_write[ST] = 1'b0;

    // busy flags, rising the cycle after the command arrives
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            busy <= '0;
        end else begin
            for (int e = 0; e < 6; e++) begin
                if (arriving[e] || start[e]) begin
                    busy[e] <= 1'b1;
                end else if (idle[e]) begin
                    busy[e] <= (e < 3) ? rd_valid[e] : (e == WR) ? write_draining : 1'b0;
                end
            end
        end
    end

    // index ports
    logic [1:0]  ix_ready_last;
    logic [3:0]  candidate_valid [2];
    logic [4:0]  candidate_select [2][4];
    logic [3:0]  entry_allocate [2];
    logic [7:0]  candidate_row [2][4];
    logic [2:0]  candidate_tag [2][4];
    logic [1:0]  candidate_record [2][4];
    logic [3:0]  index_grant [2];
    logic [3:0]  return_valid [2];
    logic [2:0]  return_tag [4];
    logic [31:0] return_data [4];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ix_ready_last <= '0;
        end else begin
            ix_ready_last <= ix_ready;
        end
    end

    for (genvar p = 0; p < 2; p++) begin : g_index
        srf_index_port u_port (
            .clk              (clk),
            .rst_n            (rst_n),
            .request_valid    (ix_valid[p] && ix_ready_last[p]),
            .request_address  (ix_addr[p]),
            .ready            (ix_ready[p]),
            .candidate_valid  (candidate_valid[p]),
            .candidate_select (candidate_select[p]),
            .entry_allocate   (entry_allocate[p]),
            .candidate_row    (candidate_row[p]),
            .candidate_tag    (candidate_tag[p]),
            .candidate_record (candidate_record[p]),
            .grant            (index_grant[p]),
            .return_valid     (return_valid[p]),
            .return_tag       (return_tag),
            .return_data      (return_data),
            .read_valid       (ix_rvalid[p]),
            .read_data        (ix_rdata[p])
        );
    end

    // arbitration
    logic        write_is_load;
    logic [3:0]  sub_write;
    logic [3:0]  sub_read;
    logic [5:0]  read_engine;

    srf_arbiter u_arbiter (
        .clk            (clk),
        .rst_n          (rst_n),
        .engine_request (request),
        .engine_urgent  (urgent),
        .engine_write   (write),
        .engine_sub     (sub),
        .engine_next    (next),
        .engine_next_urgent (next_urgent),
        .engine_next_write  (next_write),
        .engine_granted (grant_last),
        .index_valid    (candidate_valid),
        .index_select   (candidate_select),
        .index_allocate (entry_allocate),
        .engine_grant   (grant),
        .write_is_load  (write_is_load),
        .sub_write      (sub_write),
        .sub_read       (sub_read),
        .read_engine    (read_engine),
        .index_grant    (index_grant)
    );

    // Engines see their grant a cycle late and their urgency is taken from last cycle's
    // forecast, which keeps the engine counters off the arbiter path.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            grant_last <= '0;
            urgent <= '0;
        end else begin
            grant_last <= grant;
            urgent <= next_urgent;
        end
    end

    // SRAM inputs
    logic [7:0]   write_row;
    logic [7:0]   read_row;
    logic [3:0]   sram_enable;
    logic [3:0]   sram_write;
    logic [7:0]   sram_row [4];
    logic [127:0] sram_data;
    logic [127:0] sram_out [4];

    assign write_row = write_is_load ? address[LD][9:2] : address[WR][9:2];

    always_comb begin
        read_row = '0;
        for (int e = 0; e < 6; e++) begin
            if (read_engine[e]) begin
                read_row = read_row | address[e][9:2];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sram_enable <= '0;
            sram_write <= '0;
        end else begin
            sram_enable <= sub_write | sub_read | index_grant[0] | index_grant[1];
            sram_write <= sub_write;
        end
    end

    // Row and write data are don't-care while the SRAM is disabled, so they load every cycle.
    always_ff @(posedge clk) begin
        for (int s = 0; s < 4; s++) begin
            if (sub_write[s]) begin
                sram_row[s] <= write_row;
            end else if (sub_read[s]) begin
                sram_row[s] <= read_row;
            end else if (index_grant[0][s]) begin
                sram_row[s] <= candidate_row[0][s];
            end else begin
                sram_row[s] <= candidate_row[1][s];
            end
        end
        sram_data <= write_is_load ? load_line : write_line;
    end

    for (genvar s = 0; s < 4; s++) begin : g_sram
        srf_sram u_sram (
            .clk        (clk),
            .enable     (sram_enable[s]),
            .write      (sram_write[s]),
            .row        (sram_row[s]),
            .write_data (sram_data),
            .read_data  (sram_out[s])
        );
    end

    // read tags follow the access for three cycles
    logic [2:0]  line_valid;
    logic [3:0]  line_sub [3];
    logic [5:0]  line_engine [3];
    logic [1:0]  index_port [3][4];
    logic [2:0]  index_tag [3][4];
    logic [1:0]  index_record [3][4];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            line_valid <= '0;
            for (int i = 0; i < 3; i++) begin
                for (int s = 0; s < 4; s++) begin
                    index_port[i][s] <= '0;
                end
            end
        end else begin
            line_valid <= {line_valid[1:0], sub_read != '0};
            for (int s = 0; s < 4; s++) begin
                index_port[0][s] <= {index_grant[1][s], index_grant[0][s]};
            end
            for (int i = 1; i < 3; i++) begin
                index_port[i] <= index_port[i-1];
            end
        end
    end

    always_ff @(posedge clk) begin
        line_sub[0] <= sub_read;
        line_engine[0] <= read_engine;
        for (int s = 0; s < 4; s++) begin
            index_tag[0][s] <= index_grant[0][s] ? candidate_tag[0][s] : candidate_tag[1][s];
            index_record[0][s] <= index_grant[0][s] ? candidate_record[0][s] : candidate_record[1][s];
        end
        for (int i = 1; i < 3; i++) begin
            line_sub[i] <= line_sub[i-1];
            line_engine[i] <= line_engine[i-1];
            index_tag[i] <= index_tag[i-1];
            index_record[i] <= index_record[i-1];
        end
    end

    // capture register between the SRAMs and every wide mux
    logic [127:0] captured [4];

    always_ff @(posedge clk) begin
        for (int s = 0; s < 4; s++) begin
            captured[s] <= sram_out[s];
        end
    end

    // steering
    always_comb begin
        line_bus = '0;
        for (int s = 0; s < 4; s++) begin
            if (line_sub[2][s]) begin
                line_bus = line_bus | captured[s];
            end
        end
        for (int e = 0; e < 6; e++) begin
            fill[e] = line_valid[2] && line_engine[2][e];
        end
        for (int s = 0; s < 4; s++) begin
            return_data[s] = captured[s][32*index_record[2][s] +: 32];
            return_tag[s] = index_tag[2][s];
            return_valid[0][s] = index_port[2][s][0];
            return_valid[1][s] = index_port[2][s][1];
        end
    end

endmodule
