// Line reader. It follows each line's page chain and reads the line's words in order into two word slots,
// issuing a read only when a slot is free, so that returning data always has a place whatever the line
// buffer's latency. A page goes back to the pool when the data of its last word has returned. A line of
// length 0 reads nothing and returns its one page directly.
module lce_line_reader (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         walk_valid,
    output wire         walk_ready,
    input  wire [6:0]   walk_page,
    input  wire [10:0]  walk_length,

    output wire [6:0]   link_page,
    input  wire [6:0]   link_next,

    output reg          release_valid,
    output reg  [6:0]   release_page,

    output reg          lb_read_valid,
    input  wire         lb_read_ready,
    output reg  [8:0]   lb_read_address,
    input  wire [255:0] lb_read_data,
    input  wire         lb_read_data_valid,

    output wire         word_valid,
    input  wire         word_half,
    output reg  [127:0] word_data,
    input  wire         word_pop
);

    // next walk
    reg        queued;
    reg  [6:0] queued_page;
    reg  [5:0] queued_words;

    reg        walking;
    reg  [6:0] page;
    reg  [1:0] index;
    reg  [5:0] words_left;
    reg        zero_pending;
    reg  [6:0] zero_page;

    wire activate = queued && !walking && !zero_pending;

    assign walk_ready = !queued;

    always @(posedge clk) begin
        if (rst)
            queued <= 1'b0;
        else if (walk_valid)
            queued <= 1'b1;
        else if (activate)
            queued <= 1'b0;
    end

    always @(posedge clk) begin
        if (walk_valid) begin
            queued_page <= walk_page;
            queued_words <= walk_length[10:5] + (walk_length[4:0] != 5'd0);
        end
    end

    // word slots
    reg  [1:0] reserved;
    reg  [1:0] filled;
    reg  [1:0] tag_last;
    reg  [6:0] tag_page0;
    reg  [6:0] tag_page1;
    reg        issue_slot;
    reg        return_slot;
    reg        read_slot;

    wire request_free = !lb_read_valid || lb_read_ready;
    wire issue = walking && !reserved[issue_slot] && request_free;
    wire last_word = (words_left == 6'd1);
    wire page_end = (index == 2'd3) || last_word;

    // page walk
    always @(posedge clk) begin
        if (rst)
            walking <= 1'b0;
        else if (activate)
            walking <= (queued_words != 6'd0);
        else if (issue && last_word)
            walking <= 1'b0;
    end

    always @(posedge clk) begin
        if (activate) begin
            page <= queued_page;
            index <= 2'd0;
            words_left <= queued_words;
        end else if (issue) begin
            index <= index + 2'd1;
            words_left <= words_left - 6'd1;
            if (index == 2'd3)
                page <= link_next;
        end
    end

    assign link_page = page;

    // read requests
    always @(posedge clk) begin
        if (rst)
            lb_read_valid <= 1'b0;
        else if (issue)
            lb_read_valid <= 1'b1;
        else if (lb_read_ready)
            lb_read_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (issue)
            lb_read_address <= {page, index};
    end

    // slot bookkeeping
    wire [1:0] issue_select = {issue && issue_slot, issue && !issue_slot};
    wire [1:0] return_select = {lb_read_data_valid && return_slot, lb_read_data_valid && !return_slot};
    wire [1:0] pop_select = {word_pop && read_slot, word_pop && !read_slot};

    always @(posedge clk) begin
        if (rst) begin
            reserved <= 2'b00;
            filled <= 2'b00;
            issue_slot <= 1'b0;
            return_slot <= 1'b0;
            read_slot <= 1'b0;
        end else begin
            reserved <= (reserved | issue_select) & ~pop_select;
            filled <= (filled | return_select) & ~pop_select;
            if (issue)
                issue_slot <= !issue_slot;
            if (lb_read_data_valid)
                return_slot <= !return_slot;
            if (word_pop)
                read_slot <= !read_slot;
        end
    end

    always @(posedge clk) begin
        if (issue && !issue_slot) begin
            tag_last[0] <= page_end;
            tag_page0 <= page;
        end
        if (issue && issue_slot) begin
            tag_last[1] <= page_end;
            tag_page1 <= page;
        end
    end

    // returning data, straight into a slot register
    wire         slot0_clk;
    wire         slot1_clk;
    reg  [255:0] slot0;
    reg  [255:0] slot1;

    lce_clock_gate u_slot0_gate (
        .clk       (clk),
        .enable    (lb_read_data_valid && !return_slot),
        .scan_en   (scan_en),
        .gated_clk (slot0_clk)
    );

    lce_clock_gate u_slot1_gate (
        .clk       (clk),
        .enable    (lb_read_data_valid && return_slot),
        .scan_en   (scan_en),
        .gated_clk (slot1_clk)
    );

    always @(posedge slot0_clk) begin
        slot0 <= lb_read_data;
    end

    always @(posedge slot1_clk) begin
        slot1 <= lb_read_data;
    end

    assign word_valid = filled[read_slot];

    always @* begin
        case ({read_slot, word_half})
            2'b00: word_data = slot0[127:0];
            2'b01: word_data = slot0[255:128];
            2'b10: word_data = slot1[127:0];
            default: word_data = slot1[255:128];
        endcase
    end

    // page release
    wire       data_release = lb_read_data_valid && tag_last[return_slot];
    wire [6:0] data_page = return_slot ? tag_page1 : tag_page0;
    wire       zero_release = zero_pending && !lb_read_data_valid;

    always @(posedge clk) begin
        if (rst)
            zero_pending <= 1'b0;
        else if (activate && queued_words == 6'd0)
            zero_pending <= 1'b1;
        else if (zero_release)
            zero_pending <= 1'b0;
    end

    always @(posedge clk) begin
        if (activate)
            zero_page <= queued_page;
    end

    always @(posedge clk) begin
        if (rst)
            release_valid <= 1'b0;
        else
            release_valid <= data_release || zero_release;
    end

    always @(posedge clk) begin
        if (data_release)
            release_page <= data_page;
        else if (zero_release)
            release_page <= zero_page;
    end

`ifndef SYNTHESIS
    // Checks start once a reset has been seen, since the state before it is arbitrary.
    reg reset_seen = 1'b0;

    always @(posedge clk)
        if (rst)
            reset_seen <= 1'b1;

    reg [127:0] owned;

    always @(posedge clk) begin
        if (rst) begin
            owned <= 128'd0;
        end else begin
            if (activate)
                owned[queued_page] <= 1'b1;
            if (issue && index == 2'd3 && !last_word)
                owned[link_next] <= 1'b1;
            if (data_release)
                owned[data_page] <= 1'b0;
            if (zero_release)
                owned[zero_page] <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (!rst && reset_seen) begin
            assert (!(lb_read_data_valid && (!reserved[return_slot] || filled[return_slot]))) else $error("line buffer data with no read outstanding");
            assert (!(word_pop && !filled[read_slot])) else $error("word slot popped while empty");
            assert (!(activate && owned[queued_page])) else $error("first page of a line is already held by a line in flight");
            assert (!(issue && index == 2'd3 && !last_word && owned[link_next])) else $error("page chain runs into a page already in flight");
            assert (!(data_release && !owned[data_page])) else $error("released page is not a page of a line in flight");
            assert (!(zero_release && !owned[zero_page])) else $error("released page is not a page of a line in flight");
        end
    end
`endif

endmodule
