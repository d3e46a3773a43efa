// Index read port of one bank.
// A request waits in a four-entry queue until its sub-bank is granted, and every sub-bank
// can take the oldest request of its own in the same cycle. Each request carries a three-bit
// tag that names its slot in an eight-record return buffer, which restores request order.
// The port shows the arbiter which entry it allocates, so that the arbiter can keep the age
// of the two ports' entries against each other.
module srf_index_port (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         request_valid,
    input  logic [11:0]  request_address,
    output logic         ready,

    output logic [3:0]   candidate_valid,
    output logic [4:0]   candidate_select [4],
    output logic [3:0]   entry_allocate,
    output logic [7:0]   candidate_row [4],
    output logic [2:0]   candidate_tag [4],
    output logic [1:0]   candidate_record [4],
    input  logic [3:0]   grant,

    input  logic [3:0]   return_valid,
    input  logic [2:0]   return_tag [4],
    input  logic [31:0]  return_data [4],

    output logic         read_valid,
    output logic [31:0]  read_data
);

    // queue entries
    logic [3:0]  entry_valid;
    logic [1:0]  entry_sub [4];
    logic [7:0]  entry_row [4];
    logic [1:0]  entry_record [4];
    logic [2:0]  entry_tag [4];
    // younger[e] holds the entries allocated after entry e
    logic [3:0]  younger [4];

    logic [2:0]  next_tag;
    logic [2:0]  out_tag;
    logic [2:0]  queued;
    logic [3:0]  outstanding;

    logic [31:0] slot_data [8];
    logic [7:0]  slot_valid;

    // oldest request of each sub-bank
    logic [3:0] select [4];
    logic [3:0] incoming_select;

    always_comb begin
        for (int s = 0; s < 4; s++) begin
            logic [3:0] match;
            for (int e = 0; e < 4; e++) begin
                match[e] = entry_valid[e] && (entry_sub[e] == 2'(s));
            end
            // entry e is selected when no matching entry f was allocated before it
            for (int e = 0; e < 4; e++) begin
                logic has_older;
                has_older = 1'b0;
                for (int f = 0; f < 4; f++) begin
                    has_older = has_older || (match[f] && younger[f][e]);
                end
                select[s][e] = match[e] && !has_older;
            end
            incoming_select[s] = request_valid && (request_address[3:2] == 2'(s)) && (match == '0);

            candidate_valid[s] = (match != '0) || (request_valid && request_address[3:2] == 2'(s));
            candidate_select[s] = {incoming_select[s], select[s]};
            candidate_row[s] = incoming_select[s] ? request_address[11:4] : '0;
            candidate_record[s] = incoming_select[s] ? request_address[1:0] : '0;
            candidate_tag[s] = incoming_select[s] ? next_tag : '0;
            for (int e = 0; e < 4; e++) begin
                if (select[s][e]) begin
                    candidate_row[s] = candidate_row[s] | entry_row[e];
                    candidate_record[s] = candidate_record[s] | entry_record[e];
                    candidate_tag[s] = candidate_tag[s] | entry_tag[e];
                end
            end
        end
    end

    // issue and allocation
    logic [3:0] issued;
    logic       incoming_issued;
    logic [3:0] allocate_onehot;

    always_comb begin
        issued = '0;
        for (int s = 0; s < 4; s++) begin
            if (grant[s]) begin
                issued = issued | select[s];
            end
        end
        incoming_issued = (incoming_select & grant) != '0;
        allocate_onehot = '0;
        for (int e = 3; e >= 0; e--) begin
            if (!entry_valid[e]) begin
                allocate_onehot = 4'b0001 << e;
            end
        end
        if (!request_valid) begin
            allocate_onehot = '0;
        end
    end

    always_ff @(posedge clk) begin
        for (int e = 0; e < 4; e++) begin
            if (allocate_onehot[e]) begin
                entry_sub[e] <= request_address[3:2];
                entry_row[e] <= request_address[11:4];
                entry_record[e] <= request_address[1:0];
                entry_tag[e] <= next_tag;
            end
        end
    end

    // An incoming request always takes a free entry, so that the entry fields do not wait
    // for the grant, and the entry stays empty when the request was issued at once.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            entry_valid <= '0;
            for (int e = 0; e < 4; e++) begin
                younger[e] <= '0;
            end
        end else begin
            entry_valid <= (entry_valid & ~issued) | (incoming_issued ? '0 : allocate_onehot);
            for (int e = 0; e < 4; e++) begin
                if (allocate_onehot[e]) begin
                    younger[e] <= '0;
                end else begin
                    younger[e] <= younger[e] | allocate_onehot;
                end
            end
        end
    end

    assign entry_allocate = allocate_onehot;

    // return buffer
    logic pop;
    assign pop = slot_valid[out_tag];

    always_ff @(posedge clk) begin
        for (int t = 0; t < 8; t++) begin
            for (int s = 0; s < 4; s++) begin
                if (return_valid[s] && return_tag[s] == 3'(t)) begin
                    slot_data[t] <= return_data[s];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_valid <= '0;
            read_valid <= 1'b0;
            next_tag <= '0;
            out_tag <= '0;
        end else begin
            for (int t = 0; t < 8; t++) begin
                if (pop && out_tag == 3'(t)) begin
                    slot_valid[t] <= 1'b0;
                end
                for (int s = 0; s < 4; s++) begin
                    if (return_valid[s] && return_tag[s] == 3'(t)) begin
                        slot_valid[t] <= 1'b1;
                    end
                end
            end
            read_valid <= pop;
            if (request_valid) begin
                next_tag <= next_tag + 1'b1;
            end
            if (pop) begin
                out_tag <= out_tag + 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        read_data <= slot_data[out_tag];
    end

    // The ready flag is registered, so it assumes the request of this cycle is taken and
    // keeps room for one more in both the queue and the tag space. Entries issued in this
    // cycle are not counted free until the next, to keep the grant off this path.
    logic [3:0] outstanding_next;
    assign queued = 3'(entry_valid[0]) + 3'(entry_valid[1]) + 3'(entry_valid[2]) + 3'(entry_valid[3]);
    assign outstanding_next = outstanding + 4'(request_valid) - 4'(pop);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            outstanding <= '0;
            ready <= 1'b0;
        end else begin
            outstanding <= outstanding_next;
            ready <= (queued + 3'(request_valid) + 3'(ready) <= 3'd3) && (outstanding_next + 4'(ready) <= 4'd7);
        end
    end

endmodule
