// Memory-side lane of one bank: a load line and a store line, each with room behind it, and the
// credit flags to the memory port of the top. A raised load flag promises room for five more
// records, which covers the round trip through the top's pin register.
module srf_mem_lane (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         load_start,
    input  logic         load_stop,
    input  logic         store_start,
    input  logic         store_stop,
    input  logic [9:0]   base,
    input  logic [12:0]  share,
    output logic         load_idle,
    output logic         store_idle,

    // memory port, inputs registered by the partition
    input  logic         load_valid,
    input  logic [31:0]  load_data,
    output logic         load_ready,
    input  logic         store_ready,
    output logic         store_valid,
    output logic [31:0]  store_data,

    // load engine requests, granted a cycle late
    output logic         load_request,
    output logic         load_write,
    output logic         load_next,
    output logic         load_next_urgent,
    output logic         load_next_write,
    output logic [9:0]   load_address,
    input  logic         load_grant,
    output logic [127:0] load_line,
    input  logic         load_fill,

    // store engine requests, granted a cycle late
    output logic         store_request,
    output logic         store_next,
    output logic         store_next_urgent,
    output logic [9:0]   store_address,
    input  logic         store_grant,
    input  logic         store_fill,

    input  logic [127:0] line_data
);

    // load
    logic       load_open;
    logic       load_stop_q;
    logic [4:0] load_free;
    logic [4:0] load_free_next;

    // A STOP is applied a cycle late. The top registers a load beat at its pin, so the records of
    // a beat taken in the STOP's cycle reach the lane together with the STOP, and they are written
    // before the partial line is closed.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            load_stop_q <= 1'b0;
        end else begin
            load_stop_q <= load_stop;
        end
    end

    // Three lines, because the ready rule below needs seven free places, and a sender that stops
    // at three records of a partial line still leaves nine. The line turns urgent at five free
    // places, one more than a stream write's, since the flag needs one place more.
    srf_write_buffer #(.DEPTH(3), .URGENT_FREE(5)) u_load (
        .clk          (clk),
        .rst_n        (rst_n),
        .start        (load_start),
        .flush        (load_stop_q),
        .base         (base),
        .share        (share),
        .open         (load_open),
        .idle         (load_idle),
        .push         (load_valid),
        .push_data    (load_data),
        .free         (load_free),
        .line_request (load_request),
        .line_write   (load_write),
        .line_next    (load_next),
        .line_next_urgent (load_next_urgent),
        .line_next_write  (load_next_write),
        .line_address (load_address),
        .line_grant   (load_grant),
        .line_out     (load_line),
        .line_fill    (load_fill),
        .line_data    (line_data)
    );

    assign load_free_next = load_free - 5'(load_valid && load_open) + ((load_grant && load_write) ? 5'd4 : 5'd0);

    // A flag that is high at the pin in cycle t lets the top send records that reach the pin up
    // to cycle t+5, and the records at the pin in cycles t-1 and t are not yet counted, so seven
    // free places are required.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            load_ready <= 1'b0;
        end else begin
            load_ready <= load_open && !load_start && (load_free_next >= 5'd7);
        end
    end

    // store
    logic        store_head_valid;
    logic [31:0] store_head;
    logic        store_pop;

    srf_read_buffer #(.DEPTH(2)) u_store (
        .clk          (clk),
        .rst_n        (rst_n),
        .start        (store_start),
        .stop         (store_stop),
        .base         (base),
        .share        (share),
        .idle         (store_idle),
        .line_request (store_request),
        .line_next    (store_next),
        .line_next_urgent (store_next_urgent),
        .line_address (store_address),
        .line_grant   (store_grant),
        .line_fill    (store_fill),
        .line_data    (line_data),
        .head_valid   (store_head_valid),
        .head_data    (store_head),
        .pop          (store_pop)
    );

    assign store_pop = store_ready && store_head_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            store_valid <= 1'b0;
        end else begin
            store_valid <= store_pop;
        end
    end

    always_ff @(posedge clk) begin
        store_data <= store_head;
    end

endmodule
