// Read stream buffer, used for rd0 to rd2 and for the memory store lane.
// It holds DEPTH lines of the bank's share of a stream and hands out one record a cycle.
// With TAIL set, the upper half of the head line is copied into a tail register, so a line
// slot is free once its second record is taken, two cycles earlier than without it. A line
// is requested as soon as a slot is free, and the request turns urgent when the records held
// or in flight no longer cover the SRAM round trip. The grant arrives registered, so the
// counts move one cycle after it and the request is held off for that cycle. The forecast
// for the next cycle takes the head record as popped.
module srf_read_buffer #(
    parameter int DEPTH = 2,
    parameter bit TAIL = 1'b0
) (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         start,
    input  logic         stop,
    input  logic [9:0]   base,
    input  logic [12:0]  share,
    output logic         idle,

    output logic         line_request,
    output logic         line_next,
    output logic         line_next_urgent,
    output logic [9:0]   line_address,
    input  logic         line_grant,
    input  logic         line_fill,
    input  logic [127:0] line_data,

    output logic         head_valid,
    output logic [31:0]  head_data,
    input  logic         pop
);

    localparam int SW = (DEPTH > 2) ? 2 : 1;
    localparam int CW = $clog2(DEPTH + 1);
    localparam int HW = $clog2(4 * DEPTH + 5);

    // record whose pop frees the head slot
    localparam logic [1:0] LAST = TAIL ? 2'd1 : 2'd3;

    // The three read buffers share one line read a cycle, and aligned streams free their
    // lines in the same cycle, so with the tail a buffer turns urgent two records early.
    localparam int URGENT = TAIL ? 7 : 5;

    logic [127:0]     slot_data [DEPTH];
    logic [DEPTH-1:0] slot_full;
    logic [SW-1:0]    fill_slot;
    logic [SW-1:0]    pop_slot;
    logic [1:0]       record_index;
    logic [9:0]       address;
    logic [12:0]      to_request;
    logic             more_lines;
    logic [12:0]      to_pop;
    logic             has_records;
    logic [CW-1:0]    reserved;
    logic [CW-1:0]    in_flight;
    logic [HW-1:0]    held;
    logic             head_full;

    function automatic logic [SW-1:0] next_slot(input logic [SW-1:0] slot);
        next_slot = (slot == SW'(DEPTH - 1)) ? '0 : slot + 1'b1;
    endfunction

    // head record
    logic [127:0] head_line;
    logic [127:0] head_view;
    assign head_line = slot_data[pop_slot];
    assign head_data = head_view[32*record_index +: 32];

    // Records 2 and 3 come from the tail, loaded while record 0 or 1 is at the head, since
    // the slot may be refilled once record 1 is taken.
    if (TAIL) begin : g_tail
        logic [63:0] tail;

        always_ff @(posedge clk) begin
            if (!record_index[1]) begin
                tail <= head_line[127:64];
            end
        end

        assign head_view = {tail, head_line[63:0]};
        assign head_valid = (head_full || record_index[1]) && has_records;
    end else begin : g_line
        assign head_view = head_line;
        assign head_valid = head_full && has_records;
    end

    assign idle = !has_records && (in_flight == '0);

    logic slot_done;
    assign slot_done = pop && (record_index == LAST);

    // requests
    assign line_request = more_lines && (reserved != CW'(DEPTH)) && !line_grant;
    assign line_address = address;

    // forecast
    logic           last_line;
    logic           slot_ending;
    logic [CW:0]    reserved_after;
    logic [HW-1:0]  held_after;

    assign last_line = line_grant && (to_request <= 13'd4);
    assign slot_ending = head_valid && (record_index == LAST);
    assign reserved_after = (CW+1)'(reserved) + (CW+1)'(line_grant) - (CW+1)'(slot_ending);
    assign held_after = held + (line_grant ? HW'(4) : '0);
    assign line_next = more_lines && !last_line && (reserved_after < (CW+1)'(DEPTH));
    assign line_next_urgent = (held_after <= HW'(URGENT));

    // Slot state of the next cycle. The head slot's flag is kept in its own register, so
    // that the forecast does not wait for a DEPTH-way select on pop_slot.
    logic [DEPTH-1:0] slot_full_next;
    logic [SW-1:0]    pop_slot_next;

    assign pop_slot_next = slot_done ? next_slot(pop_slot) : pop_slot;

    always_comb begin
        for (int i = 0; i < DEPTH; i++) begin
            if (line_fill && fill_slot == SW'(i)) begin
                slot_full_next[i] = 1'b1;
            end else if (slot_done && pop_slot == SW'(i)) begin
                slot_full_next[i] = 1'b0;
            end else begin
                slot_full_next[i] = slot_full[i];
            end
        end
    end

    // line slots
    always_ff @(posedge clk) begin
        if (line_fill) begin
            slot_data[fill_slot] <= line_data;
        end
    end

    // pointers and counts
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_full <= '0;
            head_full <= 1'b0;
            fill_slot <= '0;
            pop_slot <= '0;
            record_index <= '0;
            address <= '0;
            to_request <= '0;
            more_lines <= 1'b0;
            to_pop <= '0;
            has_records <= 1'b0;
            reserved <= '0;
            in_flight <= '0;
            held <= '0;
        end else if (start) begin
            slot_full <= '0;
            head_full <= 1'b0;
            fill_slot <= '0;
            pop_slot <= '0;
            record_index <= '0;
            address <= base;
            to_request <= share;
            more_lines <= (share != '0);
            to_pop <= share;
            has_records <= (share != '0);
            reserved <= '0;
            held <= '0;
        end else begin
            if (line_grant) begin
                address <= address + 1'b1;
                to_request <= last_line ? '0 : to_request - 13'd4;
                if (last_line) begin
                    more_lines <= 1'b0;
                end
            end
            if (stop) begin
                more_lines <= 1'b0;
                to_pop <= '0;
                has_records <= 1'b0;
            end else if (pop) begin
                to_pop <= to_pop - 1'b1;
                if (to_pop == 13'd1) begin
                    has_records <= 1'b0;
                end
            end

            in_flight <= in_flight + CW'(line_grant) - CW'(line_fill);
            reserved <= reserved + CW'(line_grant) - CW'(slot_done);
            held <= held + (line_grant ? HW'(4) : '0) - HW'(pop);

            if (line_fill) begin
                fill_slot <= next_slot(fill_slot);
            end
            if (pop) begin
                record_index <= record_index + 1'b1;
            end
            pop_slot <= pop_slot_next;
            slot_full <= slot_full_next;
            head_full <= slot_full_next[pop_slot_next];
        end
    end

`ifndef SYNTHESIS
    // The reset stages start at random in simulation and clear at the first core edge, so rst_n
    // is random until then. Assertions start once rst_n has been low for eight edges in a row.
    logic [7:0] reset_history = '1;
    logic       reset_seen = 1'b0;

    always @(posedge clk) begin
        reset_history <= {reset_history[6:0], rst_n};
        reset_seen <= reset_seen || (reset_history == '0);
    end

    always @(posedge clk) begin
        if (rst_n && reset_seen) begin
            a_head_full: assert (head_full == slot_full[pop_slot]);
        end
    end
`endif

endmodule
