// Crossbar from 16-byte line steps to packed record beats. The first stage moves the masked bytes of a
// step down to lane 0 through a four-level compaction network, each byte by the count of dropped bytes
// below it. The second rotates them to follow the bytes held back from the previous step and sends a beat
// whenever 16 bytes are ready, or when the record's last field byte has arrived. When that last byte leaves
// 1 to 15 bytes over a full beat, they follow in an extra beat and the pipeline waits one cycle. Header
// tokens keep all their bytes and pass through unchanged.
module lce_crossbar (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    output wire         advance,

    input  wire         token_valid,
    input  wire         token_header,
    input  wire         token_first,
    input  wire [127:0] token_data,
    input  wire [15:0]  token_mask,
    input  wire [63:0]  token_shift,
    input  wire [4:0]   token_count,
    input  wire [10:0]  token_total,

    output reg          beat_valid,
    input  wire         beat_ready,
    output reg  [127:0] beat_data,
    output reg  [15:0]  beat_keep,
    output reg          beat_user,
    output reg          beat_last,

    output reg          stat_record,
    output reg          stat_unmatched,
    output reg          stat_range_error
);

    integer i;
    integer level;

    // compaction: a kept byte moves down by the number of dropped bytes below it
    reg  [255:0] lane_data;
    reg  [31:0]  lane_valid;
    reg  [127:0] lane_shift;
    reg  [255:0] next_data;
    reg  [31:0]  next_valid;
    reg  [127:0] next_shift;
    reg          moving;
    reg          staying;
    reg  [127:0] compact_data;

    always @* begin
        lane_data = 256'd0;
        lane_valid = 32'd0;
        lane_shift = 128'd0;
        for (i = 0; i < 16; i = i + 1) begin
            lane_data[8 * i +: 8] = token_mask[i] ? token_data[8 * i +: 8] : 8'h00;
            lane_valid[i] = token_mask[i];
            lane_shift[4 * i +: 4] = token_shift[4 * i +: 4];
        end
        for (level = 0; level < 4; level = level + 1) begin
            next_data = 256'd0;
            next_valid = 32'd0;
            next_shift = 128'd0;
            for (i = 0; i < 16; i = i + 1) begin
                moving = lane_valid[i + (1 << level)] && lane_shift[4 * (i + (1 << level)) + level];
                staying = lane_valid[i] && !lane_shift[4 * i + level];
                next_data[8 * i +: 8] = (moving ? lane_data[8 * (i + (1 << level)) +: 8] : 8'h00) |
                                        (staying ? lane_data[8 * i +: 8] : 8'h00);
                next_valid[i] = moving || staying;
                next_shift[4 * i +: 4] = moving ? lane_shift[4 * (i + (1 << level)) +: 4] : lane_shift[4 * i +: 4];
            end
            lane_data = next_data;
            lane_valid = next_valid;
            lane_shift = next_shift;
        end
        compact_data = lane_data[127:0];
    end

    // packed step register
    reg          packed_valid;
    reg          packed_header;
    reg          packed_first;
    reg  [127:0] packed_data;
    reg  [4:0]   packed_count;
    reg  [10:0]  packed_total;
    wire         packed_clk;

    always @(posedge clk) begin
        if (rst)
            packed_valid <= 1'b0;
        else if (advance)
            packed_valid <= token_valid;
    end

    lce_clock_gate u_packed_gate (
        .clk       (clk),
        .enable    (advance && token_valid),
        .scan_en   (scan_en),
        .gated_clk (packed_clk)
    );

    always @(posedge packed_clk) begin
        packed_header <= token_header;
        packed_first <= token_first;
        packed_data <= compact_data;
        packed_count <= token_count;
        packed_total <= token_total;
    end

    // joining with the held bytes
    reg  [127:0] held;
    reg  [3:0]   fill;
    reg  [10:0]  remaining;
    reg          flush_pending;
    reg  [127:0] rotated;
    reg  [127:0] incoming;
    reg  [127:0] merged;
    reg  [127:0] kept;

    wire        out_free = !beat_valid || beat_ready;
    wire [15:0] below_fill = ~(16'hFFFF << fill);
    wire [4:0]  have = {1'b0, fill} + packed_count;
    wire        all_here = (remaining == {6'd0, have});
    wire        data_step = packed_valid && !packed_header;

    assign advance = out_free && !flush_pending;

    always @* begin
        rotated = packed_data;
        for (level = 0; level < 4; level = level + 1)
            if (fill[level])
                rotated = (rotated << (8 << level)) | (rotated >> (128 - (8 << level)));
        // a flush beat carries only the held bytes
        incoming = flush_pending ? 128'd0 : rotated;
        for (i = 0; i < 16; i = i + 1) begin
            merged[8 * i +: 8] = below_fill[i] ? held[8 * i +: 8] : incoming[8 * i +: 8];
            kept[8 * i +: 8] = (below_fill[i] && !have[4]) ? held[8 * i +: 8] : rotated[8 * i +: 8];
        end
    end

    wire send_flush = out_free && flush_pending;
    wire send_header = advance && packed_valid && packed_header;
    wire send_full = advance && data_step && have[4];
    wire send_tail = advance && data_step && !have[4] && (have != 5'd0) && all_here;
    wire send = send_flush || send_header || send_full || send_tail;

    always @(posedge clk) begin
        if (rst) begin
            fill <= 4'd0;
            flush_pending <= 1'b0;
        end else if (send_flush || send_tail) begin
            fill <= 4'd0;
            flush_pending <= 1'b0;
        end else if (send_full) begin
            fill <= have[3:0];
            flush_pending <= all_here && (have[3:0] != 4'd0);
        end else if (advance && data_step) begin
            fill <= have[3:0];
        end
    end

    // the total comes with the second header token, one cycle behind the rest of the record
    always @(posedge clk) begin
        if (send_header && !packed_first)
            remaining <= packed_total;
        else if (send_full)
            remaining <= remaining - 11'd16;
        else if (send_tail || send_flush)
            remaining <= 11'd0;
    end

    wire held_clk;

    lce_clock_gate u_held_gate (
        .clk       (clk),
        .enable    (advance && data_step),
        .scan_en   (scan_en),
        .gated_clk (held_clk)
    );

    // bytes past a full beat wrap round to the low lanes
    always @(posedge held_clk) begin
        held <= kept;
    end

    // record beat
    reg  beat_first;
    wire beat_clk;

    always @(posedge clk) begin
        if (rst)
            beat_valid <= 1'b0;
        else if (out_free)
            beat_valid <= send;
    end

    lce_clock_gate u_beat_gate (
        .clk       (clk),
        .enable    (send),
        .scan_en   (scan_en),
        .gated_clk (beat_clk)
    );

    always @(posedge beat_clk) begin
        beat_user <= send_header;
        beat_first <= send_header && packed_first;
        beat_data <= merged;
        if (send_flush) begin
            beat_keep <= below_fill;
            beat_last <= 1'b1;
        end else if (send_header) begin
            beat_keep <= 16'hFFFF;
            beat_last <= !packed_first && (packed_total == 11'd0);
        end else if (send_full) begin
            beat_keep <= 16'hFFFF;
            beat_last <= (remaining == 11'd16);
        end else begin
            beat_keep <= ~(16'hFFFF << have[3:0]);
            beat_last <= 1'b1;
        end
    end

    // record counters, at the first header beat
    wire first_taken = beat_valid && beat_ready && beat_first;

    always @(posedge clk) begin
        if (rst) begin
            stat_record <= 1'b0;
            stat_unmatched <= 1'b0;
            stat_range_error <= 1'b0;
        end else begin
            stat_record <= first_taken;
            stat_unmatched <= first_taken && !beat_data[24];
            stat_range_error <= first_taken && beat_data[26];
        end
    end

`ifndef SYNTHESIS
    // Checks start once a reset has been seen, since the state before it is arbitrary.
    reg reset_seen = 1'b0;

    always @(posedge clk)
        if (rst)
            reset_seen <= 1'b1;

    always @(posedge clk) begin
        if (!rst && reset_seen) begin
            assert (!(send_header && packed_first && fill != 4'd0)) else $error("record started with bytes held back");
            assert (!(advance && data_step && {6'd0, have} > remaining)) else $error("more field bytes than the header counts");
        end
    end
`endif

endmodule
