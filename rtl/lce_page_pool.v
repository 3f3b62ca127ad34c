// Free map and next-page links of the line buffer's 128 pages.
// The lowest free page is found ahead of time and held in alloc_page, so line_in can take one page a
// cycle. Links are written as line_in chains pages and are read by the extractor and, through one shared
// port, by the feeders. A feeder's lookup is picked round-robin, its page registered, and the link
// returned in the next cycle.
module lce_page_pool (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,

    // Allocation
    output reg         alloc_valid,
    output reg  [6:0]  alloc_page,
    input  wire        alloc_take,

    // Link writes
    input  wire        link_write_valid,
    input  wire [6:0]  link_write_page,
    input  wire [6:0]  link_write_next,

    // Release
    input  wire        release_valid,
    input  wire [6:0]  release_page,

    // Extractor link read
    input  wire [6:0]  link_page,
    output wire [6:0]  link_next,

    // Feeder link reads, one a cycle
    input  wire [3:0]  feed_link_valid,
    input  wire [27:0] feed_link_page,
    output reg  [3:0]  feed_link_return,
    output wire [6:0]  feed_link_next,

    output reg  [7:0]  free_pages
);

    reg  [127:0] free_map;
    wire [895:0] link_table;
    reg  [15:0]  group_nonempty;
    reg  [47:0]  group_first;
    reg  [3:0]   lowest_group;
    reg          any_free;
    reg  [2:0]   lowest_in_group;
    wire [6:0]   lowest_free;
    wire         load_next;
    wire [127:0] claim_mask;
    wire [127:0] release_mask;
    reg  [1:0]   link_turn;
    reg  [1:0]   link_chosen;
    reg          link_found;
    reg  [1:0]   candidate;
    reg  [6:0]   feed_page;
    wire [3:0]   feed_link_open;
    integer      group;
    integer      bit_index;
    integer      step;

    // Lowest free page, in two levels of 16 groups of 8
    always @* begin
        group_nonempty = 16'd0;
        group_first = 48'd0;
        for (group = 0; group < 16; group = group + 1) begin
            group_nonempty[group] = |free_map[8 * group +: 8];
            for (bit_index = 7; bit_index >= 0; bit_index = bit_index - 1) begin
                if (free_map[8 * group + bit_index])
                    group_first[3 * group +: 3] = bit_index;
            end
        end
    end

    always @* begin
        any_free = |group_nonempty;
        lowest_group = 4'd0;
        for (group = 15; group >= 0; group = group - 1) begin
            if (group_nonempty[group])
                lowest_group = group;
        end
        lowest_in_group = group_first[3 * lowest_group +: 3];
    end

    assign lowest_free = {lowest_group, lowest_in_group};

    // Allocation and release
    assign load_next = alloc_take | ~alloc_valid;
    assign claim_mask = (load_next & any_free) ? (128'd1 << lowest_free) : 128'd0;
    assign release_mask = release_valid ? (128'd1 << release_page) : 128'd0;

    always @(posedge clk) begin
        if (rst) begin
            free_map <= {128{1'b1}};
            alloc_valid <= 1'b0;
        end else begin
            free_map <= (free_map & ~claim_mask) | release_mask;
            if (load_next)
                alloc_valid <= any_free;
        end
    end

    always @(posedge clk) begin
        if (load_next)
            alloc_page <= lowest_free;
    end

    // Free page count, the prefetched page included
    always @(posedge clk) begin
        if (rst)
            free_pages <= 8'd128;
        else
            free_pages <= free_pages + {7'd0, release_valid} - {7'd0, alloc_take};
    end

    // Link table, one gated row per page
    genvar row;
    generate
        for (row = 0; row < 128; row = row + 1) begin : link_rows
            wire      row_clk;
            reg [6:0] next_page;

            lce_clock_gate u_gate (
                .clk       (clk),
                .enable    (link_write_valid & (link_write_page == row)),
                .scan_en   (scan_en),
                .gated_clk (row_clk)
            );

            always @(posedge row_clk)
                next_page <= link_write_next;

            assign link_table[7 * row +: 7] = next_page;
        end
    endgenerate

    assign link_next = link_table[7 * link_page +: 7];

    // Feeder link port, round-robin over requests that are not being answered
    assign feed_link_open = feed_link_valid & ~feed_link_return;

    always @* begin
        link_found = 1'b0;
        link_chosen = 2'd0;
        for (step = 0; step < 4; step = step + 1) begin
            candidate = link_turn + step[1:0];
            if (!link_found && feed_link_open[candidate]) begin
                link_found = 1'b1;
                link_chosen = candidate;
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            link_turn <= 2'd0;
            feed_link_return <= 4'd0;
        end else begin
            if (link_found)
                link_turn <= link_chosen + 2'd1;
            feed_link_return <= link_found ? (4'd1 << link_chosen) : 4'd0;
        end
    end

    always @(posedge clk)
        feed_page <= feed_link_page[7 * link_chosen +: 7];

    assign feed_link_next = link_table[7 * feed_page +: 7];

`ifndef SYNTHESIS
    // Page ownership checks, from the first reset on, since the state before it is arbitrary
    reg         reset_seen = 1'b0;
    reg [127:0] owned;

    always @(posedge clk)
        if (rst)
            reset_seen <= 1'b1;

    always @(posedge clk) begin
        if (rst)
            owned <= 128'd0;
        else
            owned <= (owned | (alloc_take ? (128'd1 << alloc_page) : 128'd0)) & ~release_mask;
    end

    always @(posedge clk) begin
        if (!rst && reset_seen && alloc_take)
            assert (alloc_valid && !owned[alloc_page]) else $error("page %0d allocated twice without release", alloc_page);
        if (!rst && reset_seen && release_valid)
            assert (owned[release_page] && !(alloc_take && alloc_page == release_page)) else $error("page %0d released while not allocated", release_page);
    end
`endif

endmodule
