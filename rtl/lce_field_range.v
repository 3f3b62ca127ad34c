// Field ranges of one record. We copy the job, read the template's row and take its descriptors two at a
// time: the select stage picks the two fields' bounds, and the chain stage checks them against the line
// length and the end of the last field holding bytes, then writes the record buffer. The next job is
// taken during the last select step, so the range work of successive records runs back to back. The
// chain stage waits while the buffer still holds a record that the beat builder has not copied, and
// the total of the field lengths follows one cycle after the rest of the record.
module lce_field_range (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         job_valid,
    output wire         job_ready,
    input  wire         job_match,
    input  wire [7:0]   job_template,
    input  wire [175:0] job_bound,
    input  wire [35:0]  job_descriptor,

    input  wire         map_busy,
    output wire         map_request,
    output wire [7:0]   map_template,
    input  wire [127:0] map_row,

    output wire         walk_valid,
    input  wire         walk_ready,
    output wire [6:0]   walk_page,
    output wire [10:0]  walk_length,

    output reg          record_valid,
    input  wire         record_free,
    output wire [255:0] record_header,
    output wire [175:0] record_start,
    output wire [175:0] record_end,
    output wire [10:0]  record_length,
    output reg  [10:0]  record_total
);

    // select stage state
    reg        loading;
    reg        selecting;
    reg  [2:0] group;
    reg        terminated;

    // chain stage input
    reg         chain_valid;
    reg         chain_first;
    reg         chain_last;
    reg  [2:0]  chain_group;
    reg  [21:0] chain_start;
    reg  [21:0] chain_end;
    reg  [1:0]  chain_on;
    reg  [10:0] chain_length;

    // the chain stage takes the first group of a record only into a free buffer
    wire advance = !(chain_valid && chain_first && record_valid && !record_free);
    wire select_done = selecting && group == 3'd7 && advance;
    wire take = job_valid && !map_busy && walk_ready && (!selecting || select_done) && !loading;

    assign job_ready = take;
    assign map_request = take;
    assign map_template = job_template;
    assign walk_valid = take;
    assign walk_page = job_descriptor[6:0];
    assign walk_length = job_descriptor[17:7];

    always @(posedge clk) begin
        if (rst) begin
            loading <= 1'b0;
            selecting <= 1'b0;
        end else begin
            loading <= take;
            if (loading)
                selecting <= 1'b1;
            else if (select_done)
                selecting <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (loading)
            group <= 3'd0;
        else if (selecting && advance)
            group <= group + 3'd1;
    end

    // job copy
    wire         job_clk;
    reg          held_match;
    reg  [7:0]   held_template;
    reg  [175:0] held_bound;
    reg  [15:0]  held_sequence;
    reg  [10:0]  held_length;
    reg          held_truncated;
    reg          held_keep_error;

    lce_clock_gate u_job_gate (
        .clk       (clk),
        .enable    (take),
        .scan_en   (scan_en),
        .gated_clk (job_clk)
    );

    always @(posedge job_clk) begin
        held_match <= job_match;
        held_template <= job_template;
        held_bound <= job_bound;
        held_sequence <= job_descriptor[33:18];
        held_length <= job_descriptor[17:7];
        held_truncated <= job_descriptor[34];
        held_keep_error <= job_descriptor[35];
    end

    // template row, shifted down one group of descriptors per select step
    wire         row_clk;
    reg  [127:0] row;

    lce_clock_gate u_row_gate (
        .clk       (clk),
        .enable    (loading || (selecting && advance)),
        .scan_en   (scan_en),
        .gated_clk (row_clk)
    );

    always @(posedge row_clk) begin
        if (loading)
            row <= map_row;
        else
            row <= {16'd0, row[127:16]};
    end

    function [10:0] bound_at;
        input [175:0] bound;
        input [3:0]   index;
        integer       b;
        begin
            bound_at = 11'd0;
            for (b = 0; b < 16; b = b + 1)
                if (index == b)
                    bound_at = bound[11 * b +: 11];
        end
    endfunction

    // select stage, two fields up to the first descriptor with equal indices
    wire        equal0 = (row[3:0] == row[7:4]);
    wire        equal1 = (row[11:8] == row[15:12]);
    reg  [21:0] select_start;
    reg  [21:0] select_end;
    reg  [1:0]  select_on;

    always @* begin
        select_start[10:0] = bound_at(held_bound, row[3:0]) + 11'd1;
        select_end[10:0] = bound_at(held_bound, row[7:4]);
        select_start[21:11] = bound_at(held_bound, row[11:8]) + 11'd1;
        select_end[21:11] = bound_at(held_bound, row[15:12]);
        select_on[0] = !terminated && !equal0;
        select_on[1] = !terminated && !equal0 && !equal1;
        if (!held_match) begin
            select_start[10:0] = 11'd0;
            select_end[10:0] = held_length;
            select_on[0] = (group == 3'd0);
            select_on[1] = 1'b0;
        end
    end

    always @(posedge clk) begin
        if (loading)
            terminated <= 1'b0;
        else if (selecting && advance && (equal0 || equal1))
            terminated <= 1'b1;
    end

    always @(posedge clk) begin
        if (rst)
            chain_valid <= 1'b0;
        else if (advance)
            chain_valid <= selecting;
    end

    wire chain_clk;

    lce_clock_gate u_chain_gate (
        .clk       (clk),
        .enable    (selecting && advance),
        .scan_en   (scan_en),
        .gated_clk (chain_clk)
    );

    always @(posedge chain_clk) begin
        chain_first <= (group == 3'd0);
        chain_last <= (group == 3'd7);
        chain_group <= group;
        chain_start <= select_start;
        chain_end <= select_end;
        chain_on <= select_on;
        chain_length <= held_length;
    end

    // chain stage: the end of the last field holding bytes runs through the two fields
    reg  [10:0] previous_end;
    reg         previous_error;
    reg  [4:0]  previous_count;

    wire        chain_step = chain_valid && advance;
    wire [10:0] start0 = chain_start[10:0];
    wire [10:0] start1 = chain_start[21:11];
    wire [10:0] end0 = chain_end[10:0];
    wire [10:0] end1 = chain_end[21:11];
    wire [10:0] end_before = chain_first ? 11'd0 : previous_end;
    wire        ok0 = chain_on[0] && (end0 <= chain_length) && (start0 <= end0);
    wire        ok1 = chain_on[1] && (end1 <= chain_length) && (start1 <= end1);
    wire        valid0 = ok0 && (start0 >= end_before);
    wire        taken0 = valid0 && (start0 != end0);
    wire        valid1 = ok1 && (taken0 ? (start1 >= end0) : (start1 >= end_before));
    wire        taken1 = valid1 && (start1 != end1);
    wire [10:0] end_after = taken1 ? end1 : taken0 ? end0 : end_before;
    wire        error_after = (chain_first ? 1'b0 : previous_error) || (chain_on[0] && !valid0) || (chain_on[1] && !valid1);
    wire [4:0]  count_after = (chain_first ? 5'd0 : previous_count) + chain_on[0] + chain_on[1];

    // a field that is not taken is stored as 0 to 0, which selects no byte
    wire [10:0] size0 = taken0 ? end0 - start0 : 11'd0;
    wire [10:0] size1 = taken1 ? end1 - start1 : 11'd0;
    wire [32:0] field0 = {size0, taken0 ? end0 : 11'd0, taken0 ? start0 : 11'd0};
    wire [32:0] field1 = {size1, taken1 ? end1 : 11'd0, taken1 ? start1 : 11'd0};

    always @(posedge clk) begin
        if (chain_step) begin
            previous_end <= end_after;
            previous_error <= error_after;
            previous_count <= count_after;
        end
    end

    // record buffer, one clock gate per group of two fields
    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : buffer_group
            wire        group_clk;
            reg  [32:0] stored0;
            reg  [32:0] stored1;

            lce_clock_gate u_gate (
                .clk       (clk),
                .enable    (chain_step && chain_group == g),
                .scan_en   (scan_en),
                .gated_clk (group_clk)
            );

            always @(posedge group_clk) begin
                stored0 <= field0;
                stored1 <= field1;
            end

            assign record_start[22 * g +: 11] = stored0[10:0];
            assign record_start[22 * g + 11 +: 11] = stored1[10:0];
            assign record_end[22 * g +: 11] = stored0[21:11];
            assign record_end[22 * g + 11 +: 11] = stored1[21:11];
            assign record_header[64 + 24 * g +: 12] = {1'b0, stored0[32:22]};
            assign record_header[76 + 24 * g +: 12] = {1'b0, stored1[32:22]};
        end
    endgenerate

    // header fields from the job copy, taken with the first group
    wire        header_clk;
    reg  [15:0] header_sequence;
    reg  [7:0]  header_template;
    reg         header_matched;
    reg         header_truncated;
    reg         header_keep_error;
    reg  [10:0] header_length;
    reg         header_range_error;
    reg  [4:0]  header_count;

    lce_clock_gate u_header_gate (
        .clk       (clk),
        .enable    (chain_step && chain_first),
        .scan_en   (scan_en),
        .gated_clk (header_clk)
    );

    always @(posedge header_clk) begin
        header_sequence <= held_sequence;
        header_template <= held_match ? held_template : 8'd0;
        header_matched <= held_match;
        header_truncated <= held_truncated;
        header_keep_error <= held_keep_error;
        header_length <= held_length;
    end

    always @(posedge clk) begin
        if (chain_step && chain_last) begin
            header_range_error <= error_after;
            header_count <= count_after;
        end
    end

    assign record_header[15:0] = header_sequence;
    assign record_header[23:16] = header_template;
    assign record_header[31:24] = {4'b0000, header_keep_error, header_range_error, header_truncated, header_matched};
    assign record_header[43:32] = {1'b0, header_length};
    assign record_header[47:44] = 4'b0000;
    assign record_header[52:48] = header_count;
    assign record_header[63:53] = 11'd0;
    assign record_length = header_length;

    always @(posedge clk) begin
        if (rst)
            record_valid <= 1'b0;
        else if (chain_step && chain_last)
            record_valid <= 1'b1;
        else if (record_free)
            record_valid <= 1'b0;
    end

    // total of the field lengths, one group behind the chain
    reg         sum_valid;
    reg         sum_first;
    reg  [10:0] sum_size0;
    reg  [10:0] sum_size1;

    always @(posedge clk) begin
        if (rst)
            sum_valid <= 1'b0;
        else
            sum_valid <= chain_step;
    end

    always @(posedge clk) begin
        if (chain_step) begin
            sum_first <= chain_first;
            sum_size0 <= size0;
            sum_size1 <= size1;
        end
    end

    always @(posedge clk) begin
        if (sum_valid)
            record_total <= (sum_first ? 11'd0 : record_total) + sum_size0 + sum_size1;
    end

`ifndef SYNTHESIS
    // Checks start once a reset has been seen, since the state before it is arbitrary.
    reg reset_seen = 1'b0;

    always @(posedge clk)
        if (rst)
            reset_seen <= 1'b1;

    always @(posedge clk) begin
        if (!rst && reset_seen) begin
            assert (!(record_free && !record_valid)) else $error("record buffer freed while empty");
            assert (!(take && selecting && !select_done)) else $error("job taken while the row is still in use");
        end
    end
`endif

endmodule
