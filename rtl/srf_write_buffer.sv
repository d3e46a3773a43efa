// Write stream buffer, used for the wr engine and for the memory load lane.
// Records are packed into DEPTH line slots and each full line is written in one SRAM cycle.
// When the stream closes on a partial line, that line is read back and merged before its
// write, so the records of the line outside the stream keep their values. The grant arrives
// registered, so the slots move one cycle after it and the request is held off meanwhile.
module srf_write_buffer #(
    parameter int DEPTH = 2,
    parameter int URGENT_FREE = 4
) (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         start,
    input  logic         flush,
    input  logic [9:0]   base,
    input  logic [12:0]  share,
    output logic         open,
    output logic         idle,

    input  logic         push,
    input  logic [31:0]  push_data,
    output logic [4:0]   free,

    output logic         line_request,
    output logic         line_write,
    output logic         line_next,
    output logic         line_next_urgent,
    output logic         line_next_write,
    output logic [9:0]   line_address,
    input  logic         line_grant,
    output logic [127:0] line_out,
    input  logic         line_fill,
    input  logic [127:0] line_data
);

    localparam int SW = (DEPTH > 2) ? 2 : 1;

    logic [127:0]     slot_data [DEPTH];
    logic [DEPTH-1:0] slot_complete;
    logic [SW-1:0]    push_slot;
    logic [SW-1:0]    out_slot;
    logic [1:0]       record_index;
    logic [9:0]       address;
    logic [12:0]      to_push;
    logic             closed;
    logic             merge_pending;
    logic             merge_reading;
    logic [SW-1:0]    tail_slot;
    logic [1:0]       tail_count;
    logic             out_complete;

    function automatic logic [SW-1:0] next_slot(input logic [SW-1:0] slot);
        next_slot = (slot == SW'(DEPTH - 1)) ? '0 : slot + 1'b1;
    endfunction

    assign idle = closed && (slot_complete == '0) && !merge_pending;

    logic take;
    assign take = push && open && !flush;

    // requests
    logic write_ready;
    logic merge_ready;
    assign write_ready = out_complete;
    assign merge_ready = merge_pending && !merge_reading && (out_slot == tail_slot) && !write_ready;
    assign line_request = (write_ready || merge_ready) && !line_grant;
    assign line_write = write_ready;

    assign line_address = address;
    assign line_out = slot_data[out_slot];

    logic write_grant;
    assign write_grant = line_grant && write_ready;

    // Forecast for the next cycle, taking a record as pushed while open. A full line turns
    // urgent when one line of room is left (URGENT_FREE of 4), which covers the cycle in which
    // the line path is handed over and the cycle of the registered grant, so a conditional
    // write, which cannot be held off, never overruns the buffer. Once the buffer has closed no
    // record frees or fills a place, so its remaining lines and its merge read are urgent, and
    // index reads cannot hold them off without bound. The room is compared without a
    // subtraction, which would wrap on a full open buffer and take its urgency away.
    logic [DEPTH-1:0] complete_after;

    always_comb begin
        complete_after = slot_complete;
        for (int i = 0; i < DEPTH; i++) begin
            if (write_grant && out_slot == SW'(i)) begin
                complete_after[i] = 1'b0;
            end
            if (open && record_index == 2'd3 && push_slot == SW'(i)) begin
                complete_after[i] = 1'b1;
            end
        end
    end

    assign line_next = (complete_after != '0) || (merge_pending && !merge_reading && !line_grant);
    assign line_next_urgent = !open ||
        ({1'b0, free} + (write_grant ? 6'd4 : 6'd0) <= 6'(URGENT_FREE) + 6'(open));
    assign line_next_write = (complete_after != '0);

    // Slot state of the next cycle. The output slot's flag is kept in its own register, so
    // that the request does not wait for a DEPTH-way select on out_slot.
    logic [DEPTH-1:0] complete_next;
    logic [SW-1:0]    out_slot_next;

    assign out_slot_next = write_grant ? next_slot(out_slot) : out_slot;

    always_comb begin
        for (int i = 0; i < DEPTH; i++) begin
            if ((take && record_index == 2'd3 && push_slot == SW'(i)) ||
                (line_fill && tail_slot == SW'(i))) begin
                complete_next[i] = 1'b1;
            end else if (write_grant && out_slot == SW'(i)) begin
                complete_next[i] = 1'b0;
            end else begin
                complete_next[i] = slot_complete[i];
            end
        end
    end

    // line slots
    always_ff @(posedge clk) begin
        for (int i = 0; i < DEPTH; i++) begin
            for (int r = 0; r < 4; r++) begin
                if (take && push_slot == SW'(i) && record_index == 2'(r)) begin
                    slot_data[i][32*r +: 32] <= push_data;
                end else if (line_fill && tail_slot == SW'(i) && 2'(r) >= tail_count) begin
                    slot_data[i][32*r +: 32] <= line_data[32*r +: 32];
                end
            end
        end
    end

    // pointers and counts
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_complete <= '0;
            out_complete <= 1'b0;
            push_slot <= '0;
            out_slot <= '0;
            record_index <= '0;
            address <= '0;
            to_push <= '0;
            closed <= 1'b1;
            merge_pending <= 1'b0;
            merge_reading <= 1'b0;
            tail_slot <= '0;
            tail_count <= '0;
            open <= 1'b0;
            free <= 5'(4 * DEPTH);
        end else if (start) begin
            slot_complete <= '0;
            out_complete <= 1'b0;
            push_slot <= '0;
            out_slot <= '0;
            record_index <= '0;
            address <= base;
            to_push <= share;
            open <= (share != '0);
            closed <= 1'b0;
            merge_pending <= 1'b0;
            merge_reading <= 1'b0;
            free <= 5'(4 * DEPTH);
        end else begin
            free <= free - 5'(take) + (write_grant ? 5'd4 : 5'd0);

            if (take) begin
                to_push <= to_push - 1'b1;
                record_index <= record_index + 1'b1;
                if (record_index == 2'd3) begin
                    push_slot <= next_slot(push_slot);
                end
            end

            // close on the length or on a flush, keeping a partial line for merge
            if ((take && to_push == 13'd1) || flush) begin
                open <= 1'b0;
            end
            if (!closed && !open) begin
                closed <= 1'b1;
                if (record_index != '0) begin
                    merge_pending <= 1'b1;
                    tail_slot <= push_slot;
                    tail_count <= record_index;
                end
            end

            if (line_grant && !write_ready) begin
                merge_reading <= 1'b1;
            end
            if (line_fill) begin
                merge_reading <= 1'b0;
                merge_pending <= 1'b0;
            end

            if (write_grant) begin
                address <= address + 1'b1;
            end
            out_slot <= out_slot_next;
            slot_complete <= complete_next;
            out_complete <= complete_next[out_slot_next];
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
            a_out_complete: assert (out_complete == slot_complete[out_slot]);
        end
    end
`endif

endmodule
