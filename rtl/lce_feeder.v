// Feeder of one slice: sends each context's line as 8-byte beats, against the slice's credits.
// A context holds its line's page, the beat position within the page and the bytes left. Each cycle one
// context with a credit is picked round-robin and its beat's word is requested from the line buffer;
// the beat's lane is cut from the word when it returns. After the last beat of a page the context waits
// for the next page from the link table before it is picked again.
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
    input  wire         read_ready,
    input  wire [255:0] read_data_even,
    input  wire [255:0] read_data_odd,

    // Next page
    output reg          link_valid,
    output reg  [6:0]   link_page,
    input  wire         link_grant,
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
    reg  [2*CONTEXTS-1:0]  credits;
    reg  [7*CONTEXTS-1:0]  page;
    reg  [4*CONTEXTS-1:0]  position;
    reg  [11*CONTEXTS-1:0] bytes_left;

    wire [CONTEXTS-1:0] eligible;
    wire [CONTEXTS-1:0] eligible_upper;
    reg  [3:0]   select_turn;
    reg  [3:0]   chosen;
    reg  [3:0]   chosen_upper;
    reg          found_upper;
    wire         found;
    wire         request_free;
    wire         select;
    wire [6:0]   chosen_page;
    wire [3:0]   chosen_position;
    wire [10:0]  chosen_bytes;
    wire         chosen_last;
    wire [3:0]   chosen_count;

    reg  [3:0]   request_context;
    reg          request_first;
    reg          request_last;
    reg  [3:0]   request_count;
    reg  [1:0]   request_lane;
    wire         granted;
    reg          return_valid;
    reg  [3:0]   return_context;
    reg          return_first;
    reg          return_last;
    reg  [3:0]   return_count;
    reg  [1:0]   return_lane;
    reg          return_bank;
    wire [255:0] return_word;
    wire         data_clk;
    reg  [63:0]  beat_data;

    reg  [3:0]   link_context;
    reg  [3:0]   waiting;
    reg          waiting_found;
    integer      index;

    // Round-robin pick of a context with a beat and a credit
    genvar c;
    generate
        for (c = 0; c < CONTEXTS; c = c + 1) begin : eligibility
            assign eligible[c] = active[c] & ~link_wait[c] & (credits[2 * c +: 2] != 2'd0);
            assign eligible_upper[c] = eligible[c] & (c >= select_turn);
        end
    endgenerate

    always @* begin
        chosen = 4'd0;
        chosen_upper = 4'd0;
        found_upper = 1'b0;
        for (index = CONTEXTS - 1; index >= 0; index = index - 1) begin
            if (eligible[index])
                chosen = index;
            if (eligible_upper[index]) begin
                chosen_upper = index;
                found_upper = 1'b1;
            end
        end
        if (found_upper)
            chosen = chosen_upper;
    end

    assign found = |eligible;
    assign request_free = ~read_valid | read_ready;
    assign select = request_free & found;

    // The chosen context's beat
    assign chosen_page = page[7 * chosen +: 7];
    assign chosen_position = position[4 * chosen +: 4];
    assign chosen_bytes = bytes_left[11 * chosen +: 11];
    assign chosen_last = chosen_bytes <= 11'd8;
    assign chosen_count = chosen_last ? chosen_bytes[3:0] : 4'd8;

    always @(posedge clk) begin
        if (rst)
            select_turn <= 4'd0;
        else if (select)
            select_turn <= (chosen == CONTEXTS - 1) ? 4'd0 : chosen + 4'd1;
    end

    // Context state
    generate
        for (c = 0; c < CONTEXTS; c = c + 1) begin : contexts
            wire picked;
            wire started;
            wire linked;
            wire credit_back;

            assign picked = select & (chosen == c);
            assign started = start_valid & (start_context == c);
            assign linked = link_grant & (link_context == c);
            assign credit_back = credit_valid & (credit_context == c);

            always @(posedge clk) begin
                if (rst) begin
                    active[c] <= 1'b0;
                    link_wait[c] <= 1'b0;
                    credits[2 * c +: 2] <= 2'd2;
                end else begin
                    if (started)
                        active[c] <= 1'b1;
                    else if (picked && chosen_last)
                        active[c] <= 1'b0;
                    if (picked && !chosen_last && chosen_position == 4'd15)
                        link_wait[c] <= 1'b1;
                    else if (linked)
                        link_wait[c] <= 1'b0;
                    credits[2 * c +: 2] <= credits[2 * c +: 2] - {1'b0, picked} + {1'b0, credit_back};
                end
            end

            always @(posedge clk) begin
                if (started) begin
                    first[c] <= 1'b1;
                    page[7 * c +: 7] <= start_page;
                    position[4 * c +: 4] <= 4'd0;
                    bytes_left[11 * c +: 11] <= start_length;
                end else begin
                    if (picked) begin
                        first[c] <= 1'b0;
                        position[4 * c +: 4] <= chosen_position + 4'd1;
                        bytes_left[11 * c +: 11] <= chosen_last ? 11'd0 : chosen_bytes - 11'd8;
                    end
                    if (linked)
                        page[7 * c +: 7] <= link_next;
                end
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
            read_address <= {chosen_page, chosen_position[3:2]};
            request_context <= chosen;
            request_first <= first[chosen];
            request_last <= chosen_last;
            request_count <= chosen_count;
            request_lane <= chosen_position[1:0];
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
            return_lane <= request_lane;
            return_bank <= read_address[0];
        end
    end

    assign return_word = return_bank ? read_data_odd : read_data_even;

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
        beat_data <= return_word[64 * return_lane +: 64];

    assign feed_data = beat_data;

    // Next page lookup, one context at a time
    always @* begin
        waiting = 4'd0;
        waiting_found = 1'b0;
        for (index = CONTEXTS - 1; index >= 0; index = index - 1) begin
            if (link_wait[index]) begin
                waiting = index;
                waiting_found = 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (rst)
            link_valid <= 1'b0;
        else if (!link_valid)
            link_valid <= waiting_found;
        else if (link_grant)
            link_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (!link_valid) begin
            link_context <= waiting;
            link_page <= page[7 * waiting +: 7];
        end
    end

`ifndef SYNTHESIS
    // Credit and start checks
    always @(posedge clk) begin
        if (!rst && start_valid)
            assert (!active[start_context]) else $error("line started on busy context %0d", start_context);
        if (!rst && credit_valid)
            assert (credits[2 * credit_context +: 2] != 2'd2 || (select && chosen == credit_context)) else $error("credit overflow on context %0d", credit_context);
    end
`endif

endmodule
