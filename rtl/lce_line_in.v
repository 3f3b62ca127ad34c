// Line input: AXI4-Stream slave that packs each line into 32-byte words of the line buffer.
// Beats pass a two-entry skid buffer, so s_axis_tready comes from a flop. Each beat is counted, checked
// against the TKEEP rules and placed in its lane of the packing register; a full word, or the last part
// of a line, is written in the next cycle. A line starts on a fresh page and takes a new page every
// 128 bytes, chaining it to the previous one. At TLAST the line descriptor goes to the dealer's queue.
module lce_line_in (
    input  wire         clk,
    input  wire         rst,
    input  wire         rst_next,
    input  wire         scan_en,

    // Line stream
    input  wire [63:0]  s_axis_tdata,
    input  wire [7:0]   s_axis_tkeep,
    input  wire         s_axis_tlast,
    input  wire         s_axis_tvalid,
    output reg          s_axis_tready,

    // Pages
    input  wire         alloc_valid,
    input  wire [6:0]   alloc_page,
    output wire         alloc_take,
    output reg          link_write_valid,
    output reg  [6:0]   link_write_page,
    output reg  [6:0]   link_write_next,

    // Line buffer write
    output reg          write_valid,
    output reg  [8:0]   write_address,
    output wire [255:0] write_data,

    // Line descriptor {keep_error, truncated, sequence[15:0], length[10:0], first_page[6:0]}
    output reg          line_valid,
    input  wire         line_ready,
    output reg  [35:0]  line_descriptor,

    // Statistics
    output reg          stat_line,
    output reg          stat_truncated,
    output reg          stat_keep_error
);

    reg         head_valid;
    reg  [72:0] head_beat;
    reg         spare_valid;
    reg  [72:0] spare_beat;
    wire [72:0] input_beat;
    wire        accept;
    wire        head_free;
    wire        head_load;
    wire        spare_load;
    wire        spare_valid_next;
    wire        head_clk;
    wire        spare_clk;

    wire [63:0] beat_data;
    wire [7:0]  beat_keep;
    wire        beat_last;
    reg  [3:0]  last_count;
    wire [3:0]  beat_count;
    wire        beat_keep_error;
    wire        at_limit;
    wire        stores;
    wire        cut;
    wire        needs_page;
    wire        page_ok;
    wire        line_ok;
    wire        advance;
    wire [6:0]  beat_page;
    wire [1:0]  lane;
    wire        word_write;
    wire [10:0] length_next;
    wire        truncated_total;
    wire        keep_error_total;

    reg         line_start;
    reg  [10:0] offset;
    reg  [6:0]  current_page;
    reg  [6:0]  first_page;
    reg         line_truncated;
    reg         line_keep_error;
    reg  [15:0] sequence_number;
    wire [255:0] pack;
    integer     lane_index;

    // Skid buffer
    assign input_beat = {s_axis_tlast, s_axis_tkeep, s_axis_tdata};
    assign accept = s_axis_tvalid & s_axis_tready;
    assign head_free = ~head_valid | advance;
    assign head_load = head_free & (spare_valid | accept);
    assign spare_load = ~head_free & accept;
    assign spare_valid_next = ~head_free & (spare_valid | accept);

    always @(posedge clk) begin
        if (rst) begin
            head_valid <= 1'b0;
            spare_valid <= 1'b0;
        end else begin
            if (head_free)
                head_valid <= spare_valid | accept;
            spare_valid <= spare_valid_next;
        end
    end

    // Closed from the edge the core reset is first seen
    always @(posedge clk) begin
        if (rst || rst_next)
            s_axis_tready <= 1'b0;
        else
            s_axis_tready <= ~spare_valid_next;
    end

    lce_clock_gate u_head_gate (
        .clk       (clk),
        .enable    (head_load),
        .scan_en   (scan_en),
        .gated_clk (head_clk)
    );

    lce_clock_gate u_spare_gate (
        .clk       (clk),
        .enable    (spare_load),
        .scan_en   (scan_en),
        .gated_clk (spare_clk)
    );

    always @(posedge head_clk)
        head_beat <= spare_valid ? spare_beat : input_beat;

    always @(posedge spare_clk)
        spare_beat <= input_beat;

    // Beat length and TKEEP check
    assign beat_data = head_beat[63:0];
    assign beat_keep = head_beat[71:64];
    assign beat_last = head_beat[72];

    always @* begin
        last_count = 4'd8;
        for (lane_index = 7; lane_index >= 0; lane_index = lane_index - 1) begin
            if (!beat_keep[lane_index])
                last_count = lane_index;
        end
    end

    assign beat_count = beat_last ? last_count : 4'd8;
    assign beat_keep_error = beat_last ? ((beat_keep & (beat_keep + 8'd1)) != 8'd0) : (beat_keep != 8'hFF);

    // Bytes past 1,024 are dropped
    assign at_limit = offset[10];
    assign stores = ~at_limit & (beat_count != 4'd0);
    assign cut = at_limit & (beat_count != 4'd0);

    // A line takes a page at its first beat, and another at each 128-byte boundary with bytes to store
    assign needs_page = line_start | (stores & (offset[6:0] == 7'd0));
    assign page_ok = ~needs_page | alloc_valid;
    assign line_ok = ~beat_last | ~line_valid | line_ready;
    assign advance = head_valid & page_ok & line_ok;
    assign alloc_take = advance & needs_page;
    assign beat_page = needs_page ? alloc_page : current_page;

    // A word is written when its fourth lane fills, or at the end of the line if it holds any byte
    assign lane = offset[4:3];
    assign word_write = (stores & (lane == 2'd3)) | (beat_last & ((lane != 2'd0) | stores));

    assign length_next = offset + (stores ? {7'd0, beat_count} : 11'd0);
    assign truncated_total = line_truncated | cut;
    assign keep_error_total = line_keep_error | beat_keep_error;

    // Line state
    always @(posedge clk) begin
        if (rst) begin
            line_start <= 1'b1;
            offset <= 11'd0;
            line_truncated <= 1'b0;
            line_keep_error <= 1'b0;
            sequence_number <= 16'd0;
        end else if (advance) begin
            line_start <= beat_last;
            offset <= beat_last ? 11'd0 : length_next;
            line_truncated <= ~beat_last & truncated_total;
            line_keep_error <= ~beat_last & keep_error_total;
            if (beat_last)
                sequence_number <= sequence_number + 16'd1;
        end
    end

    always @(posedge clk) begin
        if (alloc_take)
            current_page <= alloc_page;
        if (alloc_take && line_start)
            first_page <= alloc_page;
    end

    // Packing register, one gated lane per beat position
    genvar word_lane;
    generate
        for (word_lane = 0; word_lane < 4; word_lane = word_lane + 1) begin : pack_lanes
            wire       lane_clk;
            reg [63:0] lane_data;

            lce_clock_gate u_gate (
                .clk       (clk),
                .enable    (advance & stores & (lane == word_lane)),
                .scan_en   (scan_en),
                .gated_clk (lane_clk)
            );

            always @(posedge lane_clk)
                lane_data <= beat_data;

            assign pack[64 * word_lane +: 64] = lane_data;
        end
    endgenerate

    assign write_data = pack;

    // Word write, in the cycle after the word is complete
    always @(posedge clk) begin
        if (rst)
            write_valid <= 1'b0;
        else
            write_valid <= advance & word_write;
    end

    always @(posedge clk) begin
        if (advance)
            write_address <= {beat_page, offset[6:5]};
    end

    // Page chaining
    always @(posedge clk) begin
        if (rst)
            link_write_valid <= 1'b0;
        else
            link_write_valid <= alloc_take & ~line_start;
    end

    always @(posedge clk) begin
        if (alloc_take) begin
            link_write_page <= current_page;
            link_write_next <= alloc_page;
        end
    end

    // Line descriptor
    always @(posedge clk) begin
        if (rst)
            line_valid <= 1'b0;
        else if (advance && beat_last)
            line_valid <= 1'b1;
        else if (line_ready)
            line_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (advance && beat_last)
            line_descriptor <= {keep_error_total, truncated_total, sequence_number, length_next, line_start ? alloc_page : first_page};
    end

    // Statistics
    always @(posedge clk) begin
        if (rst) begin
            stat_line <= 1'b0;
            stat_truncated <= 1'b0;
            stat_keep_error <= 1'b0;
        end else begin
            stat_line <= advance & beat_last;
            stat_truncated <= advance & beat_last & truncated_total;
            stat_keep_error <= advance & beat_last & keep_error_total;
        end
    end

endmodule
