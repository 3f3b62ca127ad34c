// Field ranges of one record. We read the template's row when a job is offered, then take its
// descriptors four at a time: one stage selects the bounds and makes every check that does not need
// the previous end, and the next stage runs the chain of previous ends through the group and writes the
// record buffer. The buffer holds the finished record for the beat builder, and the stage that writes it
// waits while the previous record still needs it. The job stays on the arbiter's register until its last
// group has been selected, so the bounds are never copied here.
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
    output wire [10:0]  record_total
);

    // descriptor fields
    wire [10:0] line_length = job_descriptor[17:7];
    wire [15:0] sequence_number = job_descriptor[33:18];
    wire        truncated = job_descriptor[34];
    wire        keep_error = job_descriptor[35];

    // steps: 0 idle, 1 row, 2 to 5 select groups 0 to 3, 3 to 6 chain groups 0 to 3
    reg  [2:0]   step;
    wire         start = (step == 3'd0) && job_valid && !map_busy && walk_ready;
    wire         chain_step = (step >= 3'd3);
    wire         advance = !chain_step || !record_valid || record_free;
    wire         finish = (step == 3'd6);
    wire [1:0]   select_group = step[1:0] - 2'd2;
    wire [1:0]   chain_group = step[1:0] - 2'd3;

    always @(posedge clk) begin
        if (rst)
            step <= 3'd0;
        else if (start)
            step <= 3'd1;
        else if (finish)
            step <= 3'd0;
        else if (step != 3'd0 && advance)
            step <= step + 3'd1;
    end

    assign map_request = start;
    assign map_template = job_template;
    assign walk_valid = start;
    assign walk_page = job_descriptor[6:0];
    assign walk_length = line_length;
    assign job_ready = (step == 3'd5);

    // template row
    wire row_clk;
    reg  [127:0] row;

    lce_clock_gate u_row_gate (
        .clk       (clk),
        .enable    (step == 3'd1),
        .scan_en   (scan_en),
        .gated_clk (row_clk)
    );

    always @(posedge row_clk) begin
        row <= map_row;
    end

    // fields run up to the first descriptor with equal indices
    reg  [4:0]  field_count;
    reg  [15:0] field_on;
    integer     n;

    always @* begin
        field_count = 5'd16;
        for (n = 15; n >= 0; n = n - 1)
            if (row[8 * n +: 4] == row[8 * n + 4 +: 4])
                field_count = n;
        for (n = 0; n < 16; n = n + 1)
            field_on[n] = (n < field_count);
        if (!job_match) begin
            field_count = 5'd1;
            field_on = 16'h0001;
        end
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

    // select stage: bounds and the checks of each field alone
    reg  [31:0] group_descriptors;
    reg  [43:0] select_start;
    reg  [43:0] select_end;
    reg  [43:0] select_size;
    reg  [3:0]  select_ok;
    reg  [3:0]  select_nonempty;
    reg  [3:0]  select_on;
    reg  [5:0]  select_after;
    reg  [10:0] start_value;
    reg  [10:0] end_value;
    integer     k;

    always @* begin
        group_descriptors = row[32 * select_group +: 32];
        for (k = 0; k < 4; k = k + 1) begin
            start_value = bound_at(job_bound, group_descriptors[8 * k +: 4]) + 11'd1;
            end_value = bound_at(job_bound, group_descriptors[8 * k + 4 +: 4]);
            select_on[k] = field_on[4 * select_group + k];
            if (!job_match) begin
                start_value = 11'd0;
                end_value = line_length;
            end
            select_start[11 * k +: 11] = start_value;
            select_end[11 * k +: 11] = end_value;
            select_size[11 * k +: 11] = end_value - start_value;
            select_ok[k] = select_on[k] && (end_value <= line_length) && (start_value <= end_value);
            select_nonempty[k] = (start_value != end_value);
        end
        // start of field k against the end of an earlier field j in the group
        select_after[0] = (select_start[11 +: 11] >= select_end[0 +: 11]);
        select_after[1] = (select_start[22 +: 11] >= select_end[0 +: 11]);
        select_after[2] = (select_start[22 +: 11] >= select_end[11 +: 11]);
        select_after[3] = (select_start[33 +: 11] >= select_end[0 +: 11]);
        select_after[4] = (select_start[33 +: 11] >= select_end[11 +: 11]);
        select_after[5] = (select_start[33 +: 11] >= select_end[22 +: 11]);
    end

    wire select_clk;
    reg  [43:0] group_start;
    reg  [43:0] group_end;
    reg  [43:0] group_size;
    reg  [3:0]  group_ok;
    reg  [3:0]  group_nonempty;
    reg  [3:0]  group_on;
    reg  [5:0]  group_after;

    lce_clock_gate u_select_gate (
        .clk       (clk),
        .enable    (step >= 3'd2 && step <= 3'd5 && advance),
        .scan_en   (scan_en),
        .gated_clk (select_clk)
    );

    always @(posedge select_clk) begin
        group_start <= select_start;
        group_end <= select_end;
        group_size <= select_size;
        group_ok <= select_ok;
        group_nonempty <= select_nonempty;
        group_on <= select_on;
        group_after <= select_after;
    end

    // chain stage: previous end through the group
    reg  [10:0] chain_end;
    reg  [10:0] chain_total;
    reg         chain_error;
    reg  [10:0] previous_end;
    reg  [3:0]  after_previous;
    reg  [3:0]  field_valid;
    reg  [3:0]  field_taken;
    reg  [10:0] next_end;
    reg  [10:0] next_total;
    reg         next_error;
    reg  [43:0] out_start;
    reg  [43:0] out_end;
    reg  [43:0] out_size;

    always @* begin
        previous_end = (step == 3'd3) ? 11'd0 : chain_end;
        for (k = 0; k < 4; k = k + 1)
            after_previous[k] = (group_start[11 * k +: 11] >= previous_end);

        field_valid[0] = group_ok[0] && after_previous[0];
        field_taken[0] = field_valid[0] && group_nonempty[0];
        field_valid[1] = group_ok[1] && (field_taken[0] ? group_after[0] : after_previous[1]);
        field_taken[1] = field_valid[1] && group_nonempty[1];
        field_valid[2] = group_ok[2] && (field_taken[1] ? group_after[2] : field_taken[0] ? group_after[1] : after_previous[2]);
        field_taken[2] = field_valid[2] && group_nonempty[2];
        field_valid[3] = group_ok[3] && (field_taken[2] ? group_after[5] : field_taken[1] ? group_after[4] :
                                         field_taken[0] ? group_after[3] : after_previous[3]);
        field_taken[3] = field_valid[3] && group_nonempty[3];

        next_end = previous_end;
        for (k = 0; k < 4; k = k + 1)
            if (field_taken[k])
                next_end = group_end[11 * k +: 11];

        // a field that is not taken is stored as 0 to 0, which selects no byte
        next_total = (step == 3'd3) ? 11'd0 : chain_total;
        for (k = 0; k < 4; k = k + 1) begin
            out_start[11 * k +: 11] = field_taken[k] ? group_start[11 * k +: 11] : 11'd0;
            out_end[11 * k +: 11] = field_taken[k] ? group_end[11 * k +: 11] : 11'd0;
            out_size[11 * k +: 11] = field_taken[k] ? group_size[11 * k +: 11] : 11'd0;
            next_total = next_total + out_size[11 * k +: 11];
        end

        next_error = ((step == 3'd3) ? 1'b0 : chain_error) || ((group_on & ~field_valid) != 4'b0000);
    end

    always @(posedge clk) begin
        if (chain_step && advance) begin
            chain_end <= next_end;
            chain_total <= next_total;
            chain_error <= next_error;
        end
    end

    // record buffer, one clock gate per group
    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : buffer_group
            wire        group_clk;
            reg  [43:0] stored_start;
            reg  [43:0] stored_end;
            reg  [43:0] stored_size;

            lce_clock_gate u_gate (
                .clk       (clk),
                .enable    (chain_step && advance && chain_group == g),
                .scan_en   (scan_en),
                .gated_clk (group_clk)
            );

            always @(posedge group_clk) begin
                stored_start <= out_start;
                stored_end <= out_end;
                stored_size <= out_size;
            end

            assign record_start[44 * g +: 44] = stored_start;
            assign record_end[44 * g +: 44] = stored_end;

            // header field lengths, 12 bits each
            assign record_header[64 + 48 * g +: 12] = {1'b0, stored_size[10:0]};
            assign record_header[76 + 48 * g +: 12] = {1'b0, stored_size[21:11]};
            assign record_header[88 + 48 * g +: 12] = {1'b0, stored_size[32:22]};
            assign record_header[100 + 48 * g +: 12] = {1'b0, stored_size[43:33]};
        end
    endgenerate

    // header fields, taken from the job with the first group so that the job can go after the last select
    wire        header_clk;
    reg  [15:0] header_sequence;
    reg  [7:0]  header_template;
    reg         header_matched;
    reg         header_truncated;
    reg         header_range_error;
    reg         header_keep_error;
    reg  [10:0] header_length;
    reg  [4:0]  header_count;
    reg  [10:0] header_total;

    lce_clock_gate u_header_gate (
        .clk       (clk),
        .enable    (step == 3'd3 && advance),
        .scan_en   (scan_en),
        .gated_clk (header_clk)
    );

    always @(posedge header_clk) begin
        header_sequence <= sequence_number;
        header_template <= job_match ? job_template : 8'd0;
        header_matched <= job_match;
        header_truncated <= truncated;
        header_keep_error <= keep_error;
        header_length <= line_length;
        header_count <= field_count;
    end

    always @(posedge clk) begin
        if (finish) begin
            header_range_error <= next_error;
            header_total <= next_total;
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
    assign record_total = header_total;

    always @(posedge clk) begin
        if (rst)
            record_valid <= 1'b0;
        else if (finish)
            record_valid <= 1'b1;
        else if (record_free)
            record_valid <= 1'b0;
    end

`ifndef SYNTHESIS
    reg [220:0] held_job;

    always @(posedge clk) begin
        held_job <= {job_match, job_template, job_bound, job_descriptor};
    end

    always @(posedge clk) begin
        if (!rst && step != 3'd0 && step != 3'd6) begin
            assert (job_valid) else $error("job withdrawn before it was taken");
            assert (held_job == {job_match, job_template, job_bound, job_descriptor}) else $error("job changed while its ranges were worked out");
        end
        if (!rst)
            assert (!(record_free && !record_valid)) else $error("record buffer freed while empty");
    end
`endif

endmodule
