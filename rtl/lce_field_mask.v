// Beat tokens of one record. For each record we send two header tokens and then one token for every
// 16 bytes of the line, carrying those bytes, a mask of the bytes that lie in a field and, for each byte,
// the number of dropped bytes below it. The mask depends only on the field ends and the step number, so
// it is worked out one step ahead of the data. The field starts and ends are copied out of the record
// buffer with the first header token, which frees the buffer for the next record after the second. A field
// that is empty or broke the range rule is stored as 0 to 0 and selects no byte.
module lce_field_mask (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         advance,

    input  wire         record_valid,
    output wire         record_free,
    input  wire [255:0] record_header,
    input  wire [175:0] record_start,
    input  wire [175:0] record_end,
    input  wire [10:0]  record_length,
    input  wire [10:0]  record_total,

    input  wire         word_valid,
    output wire         word_half,
    input  wire [127:0] word_data,
    output wire         word_pop,

    output reg          token_valid,
    output reg          token_header,
    output reg          token_first,
    output reg  [127:0] token_data,
    output reg  [15:0]  token_mask,
    output reg  [63:0]  token_shift,
    output reg  [4:0]   token_count,
    output reg  [10:0]  token_total
);

    localparam IDLE = 2'd0;
    localparam SECOND = 2'd1;
    localparam BYTES = 2'd2;

    reg  [1:0] phase;
    reg  [5:0] half;
    reg  [5:0] next_half;
    reg  [5:0] last_half;
    reg        empty_line;

    wire send_first = (phase == IDLE) && record_valid;
    wire send_second = (phase == SECOND);
    wire send_bytes = (phase == BYTES) && word_valid;
    wire final_half = (half == last_half);

    assign record_free = advance && send_second;
    assign word_half = half[0];
    assign word_pop = advance && send_bytes && (half[0] || final_half);

    always @(posedge clk) begin
        if (rst) begin
            phase <= IDLE;
        end else if (advance) begin
            if (send_first)
                phase <= SECOND;
            else if (send_second)
                phase <= empty_line ? IDLE : BYTES;
            else if (send_bytes && final_half)
                phase <= IDLE;
        end
    end

    always @(posedge clk) begin
        if (advance && send_second) begin
            half <= 6'd0;
            next_half <= 6'd1;
        end else if (advance && send_bytes) begin
            half <= next_half;
            next_half <= next_half + 6'd1;
        end
    end

    // field starts and ends of the record in progress
    wire         field_clk;
    reg  [175:0] field_start;
    reg  [175:0] field_end;
    wire [6:0]   half_count = record_length[10:4] + (record_length[3:0] != 4'd0);

    lce_clock_gate u_field_gate (
        .clk       (clk),
        .enable    (advance && send_first),
        .scan_en   (scan_en),
        .gated_clk (field_clk)
    );

    always @(posedge field_clk) begin
        field_start <= record_start;
        field_end <= record_end;
        last_half <= half_count[5:0] - 6'd1;
        empty_line <= (record_length == 11'd0);
    end

    // bytes of the coming 16-byte step that lie in a field
    wire [5:0]  mask_half = send_second ? 6'd0 : next_half;
    reg  [15:0] byte_mask;
    reg  [15:0] from_start;
    reg  [15:0] before_end;
    reg  [6:0]  start_step;
    reg  [6:0]  end_step;
    reg  [3:0]  start_byte;
    reg  [3:0]  end_byte;
    integer     i;

    always @* begin
        byte_mask = 16'h0000;
        for (i = 0; i < 16; i = i + 1) begin
            start_step = field_start[11 * i + 4 +: 7];
            start_byte = field_start[11 * i +: 4];
            end_step = field_end[11 * i + 4 +: 7];
            end_byte = field_end[11 * i +: 4];
            if (start_step < {1'b0, mask_half})
                from_start = 16'hFFFF;
            else if (start_step == {1'b0, mask_half})
                from_start = 16'hFFFF << start_byte;
            else
                from_start = 16'h0000;
            if (end_step > {1'b0, mask_half})
                before_end = 16'hFFFF;
            else if (end_step == {1'b0, mask_half})
                before_end = ~(16'hFFFF << end_byte);
            else
                before_end = 16'h0000;
            byte_mask = byte_mask | (from_start & before_end);
        end
    end

    reg [15:0] step_mask;

    always @(posedge clk) begin
        if (advance && (send_second || send_bytes))
            step_mask <= byte_mask;
    end

    // dropped bytes up to each lane, Sklansky prefix sum
    reg  [79:0] dropped;
    integer     level;

    always @* begin
        for (i = 0; i < 16; i = i + 1)
            dropped[5 * i +: 5] = {4'b0000, !step_mask[i]};
        for (level = 0; level < 4; level = level + 1)
            for (i = 0; i < 16; i = i + 1)
                if (((i >> level) & 1) == 1)
                    dropped[5 * i +: 5] = dropped[5 * i +: 5] + dropped[5 * (((i >> level) << level) - 1) +: 5];
    end

    // token register
    wire token_clk;
    wire send = send_first || send_second || send_bytes;

    always @(posedge clk) begin
        if (rst)
            token_valid <= 1'b0;
        else if (advance)
            token_valid <= send;
    end

    lce_clock_gate u_token_gate (
        .clk       (clk),
        .enable    (advance && send),
        .scan_en   (scan_en),
        .gated_clk (token_clk)
    );

    // a header token keeps every byte, so it passes the crossbar unchanged
    always @(posedge token_clk) begin
        token_header <= !send_bytes;
        token_first <= send_first;
        token_total <= record_total;
        if (send_first)
            token_data <= record_header[127:0];
        else if (send_second)
            token_data <= record_header[255:128];
        else
            token_data <= word_data;
        if (send_bytes) begin
            token_mask <= step_mask;
            for (i = 0; i < 16; i = i + 1)
                token_shift[4 * i +: 4] <= dropped[5 * i +: 4];
            token_count <= 5'd16 - dropped[75 +: 5];
        end else begin
            token_mask <= 16'hFFFF;
            token_shift <= 64'd0;
            token_count <= 5'd16;
        end
    end

`ifndef SYNTHESIS
    // Checks start once a reset has been seen, since the state before it is arbitrary.
    reg reset_seen = 1'b0;

    always @(posedge clk)
        if (rst)
            reset_seen <= 1'b1;

    always @(posedge clk) begin
        if (!rst && reset_seen)
            assert (!(advance && send_second && !record_valid)) else $error("second header token without a record");
    end
`endif

endmodule
