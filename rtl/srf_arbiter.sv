// Sub-bank arbiter of one bank.
// A bank moves at most one line write (wr or ld) and one line read (any engine) a cycle.
// The engines that own these two line paths are chosen a cycle ahead from the engines'
// forecasts, so that the grant of each sub-bank only weighs the two owners against the
// index reads: an engine out of slack (wr, then the read engines, then the memory lane),
// then the oldest index read, then an engine with slack.
module srf_arbiter (
    input  logic        clk,
    input  logic        rst_n,

    // engines: 0 to 2 rd, 3 wr, 4 ld, 5 st
    input  logic [5:0]  engine_request,
    input  logic [5:0]  engine_urgent,
    input  logic [5:0]  engine_write,
    input  logic [1:0]  engine_sub [6],
    input  logic [5:0]  engine_next,
    input  logic [5:0]  engine_next_urgent,
    input  logic [5:0]  engine_next_write,
    input  logic [5:0]  engine_granted,

    // index candidates: entries 0 to 3 and the incoming request (bit 4)
    input  logic [3:0]  index_valid [2],
    input  logic [4:0]  index_select [2][4],
    input  logic [3:0]  index_allocate [2],

    output logic [5:0]  engine_grant,
    output logic        write_is_load,
    output logic [3:0]  sub_write,
    output logic [3:0]  sub_read,
    output logic [5:0]  read_engine,
    output logic [3:0]  index_grant [2]
);

    localparam int WR = 3;
    localparam int LD = 4;

    logic [3:0] index_any;
    assign index_any = index_valid[0] | index_valid[1];

    // owners chosen in the previous cycle
    logic [5:0] read_owner;
    logic       load_owns_write;
    logic       wr_claimed;

    // line write of the cycle
    logic       write_valid;
    logic       write_urgent;
    logic [1:0] write_sub;
    logic [2:0] write_rank;

    assign write_is_load = load_owns_write;
    assign write_valid = load_owns_write ? (engine_request[LD] && engine_write[LD]) :
                                           (engine_request[WR] && engine_write[WR]);
    assign write_urgent = load_owns_write ? engine_urgent[LD] : engine_urgent[WR];
    assign write_sub = load_owns_write ? engine_sub[LD] : engine_sub[WR];
    assign write_rank = load_owns_write ? (write_urgent ? 3'd3 : 3'd7) : (write_urgent ? 3'd1 : 3'd5);

    // line read of the cycle
    logic [5:0] reader;
    logic       read_valid;
    logic       read_urgent;
    logic [1:0] read_sub;
    logic [2:0] read_rank;

    always_comb begin
        reader = engine_request & ~engine_write;
        read_valid = (read_owner & reader) != '0;
        read_urgent = (read_owner & engine_urgent) != '0;
        read_sub = '0;
        for (int e = 0; e < 6; e++) begin
            if (read_owner[e]) begin
                read_sub = read_sub | engine_sub[e];
            end
        end
        if (read_owner[WR]) begin
            read_rank = read_urgent ? 3'd1 : 3'd5;
        end else if (read_owner[2:0] != '0) begin
            read_rank = read_urgent ? 3'd2 : 3'd6;
        end else begin
            read_rank = read_urgent ? 3'd3 : 3'd7;
        end
    end

    logic write_first;
    assign write_first = write_rank <= read_rank;

    // Age between the two ports' candidates. A queued entry is older than any incoming
    // request, and two incoming requests tie, which goes to port 0. For two queued entries,
    // first[i][j] holds whether port 0's entry i was allocated before port 1's entry j, or in
    // the same cycle: an allocation in port 1 marks its entry younger than every entry of
    // port 0, and one in port 0 marks its entry younger than every entry of port 1 except one
    // allocated in the same cycle. Bits of entries that are not queued are never read.
    logic [3:0] first [4];
    logic [4:0] port0_older [5];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int i = 0; i < 4; i++) begin
                first[i] <= '0;
            end
        end else begin
            for (int i = 0; i < 4; i++) begin
                for (int j = 0; j < 4; j++) begin
                    if (index_allocate[1][j]) begin
                        first[i][j] <= 1'b1;
                    end else if (index_allocate[0][i]) begin
                        first[i][j] <= 1'b0;
                    end
                end
            end
        end
    end

    always_comb begin
        for (int i = 0; i < 5; i++) begin
            for (int j = 0; j < 5; j++) begin
                if (i == 4) begin
                    port0_older[i][j] = (j == 4);
                end else if (j == 4) begin
                    port0_older[i][j] = 1'b1;
                end else begin
                    port0_older[i][j] = first[i][j];
                end
            end
        end
    end

    // per sub-bank grants
    always_comb begin
        for (int s = 0; s < 4; s++) begin
            logic write_here;
            logic read_here;
            logic index_wins;
            logic older_zero;

            write_here = write_valid && write_sub == 2'(s);
            read_here = read_valid && read_sub == 2'(s);
            sub_write[s] = write_here && (write_urgent || !index_any[s]) && (!read_here || write_first);
            sub_read[s] = read_here && (read_urgent || !index_any[s]) && (!write_here || !write_first);
            index_wins = index_any[s] && !(write_here && write_urgent) && !(read_here && read_urgent);

            older_zero = 1'b0;
            for (int i = 0; i < 5; i++) begin
                for (int j = 0; j < 5; j++) begin
                    older_zero = older_zero ||
                                 (index_select[0][s][i] && index_select[1][s][j] && port0_older[i][j]);
                end
            end
            index_grant[0][s] = index_wins && index_valid[0][s] && (!index_valid[1][s] || older_zero);
            index_grant[1][s] = index_wins && index_valid[1][s] && !(index_valid[0][s] && older_zero);
        end
    end

    assign read_engine = (sub_read != '0) ? read_owner : '0;

    always_comb begin
        engine_grant = read_engine;
        if (sub_write != '0) begin
            engine_grant[WR] = engine_grant[WR] || !load_owns_write;
            engine_grant[LD] = engine_grant[LD] || load_owns_write;
        end
    end

    // Owners for the next cycle, in the order wr, rd0, rd1, rd2, ld, st. The owners of this
    // cycle and the last step aside for another engine, since their own lines were most likely
    // just granted. Stepping aside for two cycles also rotates three waiting read buffers,
    // where a single cycle would leave the third one out.
    function automatic logic [5:0] first_reader(input logic [5:0] candidates);
        first_reader = '0;
        if (candidates[WR]) begin
            first_reader[WR] = 1'b1;
        end else if (candidates[0]) begin
            first_reader[0] = 1'b1;
        end else if (candidates[1]) begin
            first_reader[1] = 1'b1;
        end else if (candidates[2]) begin
            first_reader[2] = 1'b1;
        end else if (candidates[LD]) begin
            first_reader[LD] = 1'b1;
        end else if (candidates[5]) begin
            first_reader[5] = 1'b1;
        end
    endfunction

    logic [5:0] next_readers;
    logic [5:0] urgent_readers;
    logic [5:0] free_readers;
    logic [5:0] next_read_owner;
    logic [5:0] last_owner;
    logic [5:0] recent_owner;
    logic [5:0] idle_owner;
    logic [5:0] stale;

    assign recent_owner = read_owner | last_owner;

    // A forecast counts the head record as taken, so a buffer whose consumer has stopped
    // forecasts a line every cycle and never asks for it. An owner that neither asks nor
    // waits for its registered grant while some engine asks is marked stale, and a stale
    // engine takes no part in the owner choice until it asks, stops forecasting or no engine
    // asks. The marks clear when nobody asks, so that buffers that all wait for their
    // consumers keep their forecasts for the moment the consumers resume. The mark is
    // registered, which keeps the request logic off the owner choice.
    assign idle_owner = read_owner & ~reader & ~engine_granted;

    always_comb begin
        next_readers = engine_next & ~engine_next_write & ~stale;
        urgent_readers = next_readers & engine_next_urgent;
        for (int e = 0; e < 6; e++) begin
            free_readers[e] = next_readers[e] && !index_any[engine_sub[e]];
        end
        // A recent owner keeps the path only when no other reader forecasts a line. The
        // owner just granted is held off by its registered grant in the next cycle, so keeping
        // it for an urgent forecast left the path idle one cycle in four with three aligned
        // readers, and their buffers never regained the slack that lets index reads go first.
        if ((urgent_readers & ~recent_owner) != '0) begin
            next_read_owner = first_reader(urgent_readers & ~recent_owner);
        end else if ((free_readers & ~recent_owner) != '0) begin
            next_read_owner = first_reader(free_readers & ~recent_owner);
        end else if ((next_readers & ~recent_owner) != '0) begin
            next_read_owner = first_reader(next_readers & ~recent_owner);
        end else if (urgent_readers != '0) begin
            next_read_owner = read_owner;
        end else begin
            next_read_owner = next_readers & read_owner;
        end
    end

    // The write path changes hands by the same rule, since a write forecast also counts on a
    // record that may not come.
    logic wr_next;
    logic ld_next;
    logic wr_idle;
    logic ld_idle;
    logic wr_wins;
    assign wr_next = engine_next[WR] && engine_next_write[WR];
    assign ld_next = engine_next[LD] && engine_next_write[LD];
    assign wr_idle = wr_claimed && !write_valid && !engine_granted[WR];
    assign ld_idle = load_owns_write && !write_valid && !engine_granted[LD];
    assign wr_wins = wr_next && !wr_idle && (engine_next_urgent[WR] || !engine_next_urgent[LD] || ld_idle);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_owner <= '0;
            last_owner <= '0;
            stale <= '0;
            load_owns_write <= 1'b0;
            wr_claimed <= 1'b0;
        end else begin
            read_owner <= next_read_owner;
            last_owner <= read_owner;
            stale <= (reader != '0) ? (stale | idle_owner) & ~reader & engine_next : '0;
            load_owns_write <= ld_next && !wr_wins;
            wr_claimed <= wr_wins;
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

    // idle ownership while another engine asks
    logic [5:0] read_idle_waiting;
    logic [5:0] read_idle_history [2];
    logic       write_idle_waiting;
    logic       write_idle_history;

    assign read_idle_waiting = ((reader & ~read_owner) != '0) ? idle_owner : '0;
    assign write_idle_waiting = (wr_idle && engine_request[LD] && engine_write[LD]) ||
                                (ld_idle && engine_request[WR] && engine_write[WR]);

    always @(posedge clk) begin
        if (!rst_n) begin
            read_idle_history[0] <= '0;
            read_idle_history[1] <= '0;
            write_idle_history <= 1'b0;
        end else begin
            read_idle_history[0] <= read_idle_waiting;
            read_idle_history[1] <= read_idle_history[0];
            write_idle_history <= write_idle_waiting;
        end
    end

    always @(posedge clk) begin
        if (rst_n && reset_seen) begin
            // An owner that does not use its path hands it over within two cycles (read)
            // or one (write) while another engine asks for it
            a_read_owner_yields: assert ((read_idle_waiting & read_idle_history[0] & read_idle_history[1]) == '0);
            a_write_owner_yields: assert (!(write_idle_waiting && write_idle_history));
        end
    end
`endif

endmodule
