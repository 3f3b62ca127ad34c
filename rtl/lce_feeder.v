// Feeder of one slice: sends each context's line as 8-byte beats, against the slice's credits.
// A context holds its line's page, the beat position within the page, the beats left and the byte count
// of the last beat. Each cycle one context with a credit is picked round-robin and its beat's word and
// lane are requested from the line buffer. After the last beat of a page the context waits for the next
// page from the link table before it is picked again.
module lce_feeder #(
    parameter CONTEXTS = 8
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    // Line start from the dealer
    input  wire         start_valid,
    input  wire [3:0]   start_context,
    input  wire [6:0]   start_page,
    input  wire [10:0]  start_length,

    // Line buffer read
    output reg          read_valid,
    output reg  [8:0]   read_address,
    output reg  [1:0]   read_lane,
    input  wire         read_ready,
    input  wire [63:0]  read_data_even,
    input  wire [63:0]  read_data_odd,

    // Next page
    output reg          link_valid,
    output reg  [6:0]   link_page,
    input  wire         link_return,
    input  wire [6:0]   link_next,

    // Credits returned by the slice
    input  wire         credit_valid,
    input  wire [3:0]   credit_context,

    // Beats to the slice
    output reg          feed_valid,
    output reg  [3:0]   feed_context,
    output reg          feed_first,
    output reg          feed_last,
    output reg  [3:0]   feed_count,
    output wire [63:0]  feed_data
);

    reg  [CONTEXTS-1:0]    active;
    reg  [CONTEXTS-1:0]    link_wait;
    reg  [CONTEXTS-1:0]    first;
    reg  [CONTEXTS-1:0]    last_beat;
    reg  [2*CONTEXTS-1:0]  credits;
    reg  [7*CONTEXTS-1:0]  page;
    reg  [4*CONTEXTS-1:0]  position;
    reg  [8*CONTEXTS-1:0]  beats_left;
    reg  [4*CONTEXTS-1:0]  tail_count;

    wire [CONTEXTS-1:0] eligible;
    wire [CONTEXTS-1:0] eligible_upper;
    reg  [CONTEXTS-1:0] turn_mask;
    wire [CONTEXTS-1:0] pick_from;
    wire [CONTEXTS-1:0] pick;
    wire                found;
    wire                request_free;
    wire                select;
    wire [7:0]          start_beats;
    wire [3:0]          start_tail;

    reg  [3:0]   pick_context;
    reg  [6:0]   pick_page;
    reg  [3:0]   pick_position;
    reg          pick_first;
    reg          pick_last;
    reg  [3:0]   pick_count;

    reg  [3:0]   request_context;
    reg          request_first;
    reg          request_last;
    reg  [3:0]   request_count;
    wire         granted;
    reg          return_valid;
    reg  [3:0]   return_context;
    reg          return_first;
    reg          return_last;
    reg  [3:0]   return_count;
    reg          return_bank;
    wire         data_clk;
    reg  [63:0]  beat_data;

    reg  [3:0]   link_context;
    reg  [3:0]   waiting;
    reg          waiting_found;
    integer      index;

    // Round-robin pick of a context with a beat and a credit, starting above the last one picked
    genvar c;
    generate
        for (c = 0; c < CONTEXTS; c = c + 1) begin : eligibility
            assign eligible[c] = active[c] & ~link_wait[c] & (credits[2 * c +: 2] != 2'd0);
        end
    endgenerate

    assign eligible_upper = eligible & turn_mask;
    assign pick_from = (eligible_upper != {CONTEXTS{1'b0}}) ? eligible_upper : eligible;
    assign pick = pick_from & (~pick_from + {{(CONTEXTS-1){1'b0}}, 1'b1});
    assign found = eligible != {CONTEXTS{1'b0}};
    assign request_free = ~read_valid | read_ready;
    assign select = request_free & found;

    always @(posedge clk) begin
        if (rst)
            turn_mask <= {CONTEXTS{1'b1}};
        else if (select)
            turn_mask <= ~((pick << 1) - {{(CONTEXTS-1){1'b0}}, 1'b1});
    end

    // The picked context's beat
    always @* begin
        pick_context = 4'd0;
        pick_page = 7'd0;
        pick_position = 4'd0;
        pick_first = 1'b0;
        pick_last = 1'b0;
        pick_count = 4'd0;
        for (index = 0; index < CONTEXTS; index = index + 1) begin
            pick_context = pick_context | ({4{pick[index]}} & index[3:0]);
            pick_page = pick_page | ({7{pick[index]}} & page[7 * index +: 7]);
            pick_position = pick_position | ({4{pick[index]}} & position[4 * index +: 4]);
            pick_first = pick_first | (pick[index] & first[index]);
            pick_last = pick_last | (pick[index] & last_beat[index]);
            pick_count = pick_count | ({4{pick[index]}} & (last_beat[index] ? tail_count[4 * index +: 4] : 4'd8));
        end
    end

    // A line of L bytes is max(1, ceil(L / 8)) beats, the last one holding the rest
    assign start_beats = (start_length == 11'd0) ? 8'd1 : start_length[10:3] + {7'd0, start_length[2:0] != 3'd0};
    assign start_tail = (start_length[2:0] != 3'd0) ? {1'b0, start_length[2:0]} : ((start_length == 11'd0) ? 4'd0 : 4'd8);

    // Context state
    generate
        for (c = 0; c < CONTEXTS; c = c + 1) begin : contexts
            wire picked;
            wire started;
            wire linked;
            wire credit_back;

            assign picked = select & pick[c];
            assign started = start_valid & (start_context == c);
            assign linked = link_return & (link_context == c);
            assign credit_back = credit_valid & (credit_context == c);

            always @(posedge clk) begin
                if (rst) begin
                    active[c] <= 1'b0;
                    link_wait[c] <= 1'b0;
                    credits[2 * c +: 2] <= 2'd2;
                end else begin
                    if (started)
                        active[c] <= 1'b1;
                    else if (picked && last_beat[c])
                        active[c] <= 1'b0;
                    if (picked && !last_beat[c] && position[4 * c +: 4] == 4'd15)
                        link_wait[c] <= 1'b1;
                    else if (linked)
                        link_wait[c] <= 1'b0;
                    credits[2 * c +: 2] <= credits[2 * c +: 2] - {1'b0, picked} + {1'b0, credit_back};
                end
            end

            always @(posedge clk) begin
                if (started) begin
                    first[c] <= 1'b1;
                    last_beat[c] <= start_beats == 8'd1;
                    position[4 * c +: 4] <= 4'd0;
                    beats_left[8 * c +: 8] <= start_beats;
                    tail_count[4 * c +: 4] <= start_tail;
                end else if (picked) begin
                    first[c] <= 1'b0;
                    last_beat[c] <= beats_left[8 * c +: 8] == 8'd2;
                    position[4 * c +: 4] <= position[4 * c +: 4] + 4'd1;
                    beats_left[8 * c +: 8] <= beats_left[8 * c +: 8] - 8'd1;
                end
            end

            always @(posedge clk) begin
                if (started)
                    page[7 * c +: 7] <= start_page;
                else if (linked)
                    page[7 * c +: 7] <= link_next;
            end
        end
    endgenerate

    // Line buffer request
    always @(posedge clk) begin
        if (rst)
            read_valid <= 1'b0;
        else if (request_free)
            read_valid <= found;
    end

    always @(posedge clk) begin
        if (select) begin
            read_address <= {pick_page, pick_position[3:2]};
            read_lane <= pick_position[1:0];
            request_context <= pick_context;
            request_first <= pick_first;
            request_last <= pick_last;
            request_count <= pick_count;
        end
    end

    // Read return, one cycle after the grant
    assign granted = read_valid & read_ready;

    always @(posedge clk) begin
        if (rst)
            return_valid <= 1'b0;
        else
            return_valid <= granted;
    end

    always @(posedge clk) begin
        if (granted) begin
            return_context <= request_context;
            return_first <= request_first;
            return_last <= request_last;
            return_count <= request_count;
            return_bank <= read_address[0];
        end
    end

    // Beat out
    always @(posedge clk) begin
        if (rst)
            feed_valid <= 1'b0;
        else
            feed_valid <= return_valid;
    end

    always @(posedge clk) begin
        if (return_valid) begin
            feed_context <= return_context;
            feed_first <= return_first;
            feed_last <= return_last;
            feed_count <= return_count;
        end
    end

    lce_clock_gate u_data_gate (
        .clk       (clk),
        .enable    (return_valid),
        .scan_en   (scan_en),
        .gated_clk (data_clk)
    );

    always @(posedge data_clk)
        beat_data <= return_bank ? read_data_odd : read_data_even;

    assign feed_data = beat_data;

    // Next page lookup, one context at a time. The request stays up until the page returns.
    always @* begin
        waiting = 4'd0;
        waiting_found = 1'b0;
        for (index = CONTEXTS - 1; index >= 0; index = index - 1) begin
            if (link_wait[index]) begin
                waiting = index[3:0];
                waiting_found = 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (rst)
            link_valid <= 1'b0;
        else if (!link_valid)
            link_valid <= waiting_found;
        else if (link_return)
            link_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (!link_valid) begin
            link_context <= waiting;
            link_page <= page[7 * waiting +: 7];
        end
    end

`ifndef SYNTHESIS
    // Checks start once a reset has been seen, since the state before it is arbitrary.
    reg reset_seen = 1'b0;

    always @(posedge clk)
        if (rst)
            reset_seen <= 1'b1;

    // Start and credit checks
    always @(posedge clk) begin
        if (!rst && reset_seen && start_valid)
            assert (!active[start_context]) else $error("line started on busy context %0d", start_context);
        if (!rst && reset_seen && credit_valid)
            assert (credits[2 * credit_context +: 2] != 2'd2 || (select && pick[credit_context])) else $error("credit overflow on context %0d", credit_context);
    end
`endif

endmodule
