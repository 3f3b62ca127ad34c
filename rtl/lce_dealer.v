// Dealer: queue of complete lines and the choice of slice and context for each.
// Each line goes to the slice that holds the fewest lines, ties broken round-robin from the slice after
// the last one dealt, and to the lowest free context of that slice. The descriptor stays in the table of
// that slice and context until the result arbiter frees the context, after the line's result has been taken.
module lce_dealer #(
    parameter CONTEXTS = 8
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,

    // Complete lines from the line input
    input  wire        line_valid,
    output wire        line_ready,
    input  wire [35:0] line_descriptor,

    // Line starts to the feeders
    output wire [3:0]  start_valid,
    output wire [3:0]  start_context,
    output wire [6:0]  start_page,
    output wire [10:0] start_length,

    // Descriptor read and context free, from the result arbiter
    input  wire [1:0]  desc_slice,
    input  wire [3:0]  desc_context,
    output wire [35:0] desc_data,
    input  wire        free_valid,
    input  wire [1:0]  free_slice,
    input  wire [3:0]  free_context
);

    localparam ENTRIES = 4 * CONTEXTS;

    reg  [2:0]   queue_write;
    reg  [2:0]   queue_read;
    reg  [3:0]   queue_count;
    wire [287:0] queue_flat;
    wire         push;
    wire         pop;
    wire [35:0]  head;

    reg  [ENTRIES-1:0] context_free;
    reg  [3:0]   slice_has_free;
    reg  [1:0]   deal_turn;
    reg  [15:0]  lines_held;
    reg  [7:0]   rank;
    reg  [3:0]   slice_pick;
    reg  [1:0]   chosen_slice;
    reg          slice_found;
    reg  [3:0]   chosen_context;
    wire [ENTRIES-1:0] claim_mask;
    wire [ENTRIES-1:0] free_mask;
    wire [ENTRIES*36-1:0] table_flat;

    reg          deal_valid;
    reg  [1:0]   deal_slice;
    reg  [3:0]   deal_context;
    reg  [35:0]  deal_descriptor;
    integer      slice;
    integer      context_index;
    integer      other;
`ifndef SYNTHESIS
    reg          reset_seen = 1'b0;

    always @(posedge clk)
        if (!rst && reset_seen)
            assert (!(free_valid && free_context >= CONTEXTS)) else $error("context %0d freed, beyond the slice's contexts", free_context);
`endif

    // Line queue, eight entries
    assign line_ready = queue_count != 4'd8;
    assign push = line_valid & line_ready;

    genvar entry;
    generate
        for (entry = 0; entry < 8; entry = entry + 1) begin : queue_entries
            wire       entry_clk;
            reg [35:0] descriptor;

            lce_clock_gate u_gate (
                .clk       (clk),
                .enable    (push & (queue_write == entry)),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk)
                descriptor <= line_descriptor;

            assign queue_flat[36 * entry +: 36] = descriptor;
        end
    endgenerate

    assign head = queue_flat[36 * queue_read +: 36];

    always @(posedge clk) begin
        if (rst) begin
            queue_write <= 3'd0;
            queue_read <= 3'd0;
            queue_count <= 4'd0;
        end else begin
            if (push)
                queue_write <= queue_write + 3'd1;
            if (pop)
                queue_read <= queue_read + 3'd1;
            queue_count <= queue_count + {3'd0, push} - {3'd0, pop};
        end
    end

    // Slice and context choice. Round-robin alone lets a slice that drew short lines run down to fewer
    // than four lines while the full buffer holds the others' long ones, and its issue slots then go empty.
    always @* begin
        for (slice = 0; slice < 4; slice = slice + 1)
            slice_has_free[slice] = |context_free[CONTEXTS * slice +: CONTEXTS];
        for (slice = 0; slice < 4; slice = slice + 1)
            rank[2 * slice +: 2] = slice[1:0] - deal_turn;
        for (slice = 0; slice < 4; slice = slice + 1) begin
            slice_pick[slice] = slice_has_free[slice];
            for (other = 0; other < 4; other = other + 1) begin
                if (other != slice && slice_has_free[other]
                    && (lines_held[4 * other +: 4] < lines_held[4 * slice +: 4]
                        || (lines_held[4 * other +: 4] == lines_held[4 * slice +: 4]
                            && rank[2 * other +: 2] < rank[2 * slice +: 2])))
                    slice_pick[slice] = 1'b0;
            end
        end
        slice_found = |slice_pick;
        chosen_slice = {slice_pick[3] | slice_pick[2], slice_pick[3] | slice_pick[1]};
        chosen_context = 4'd0;
        for (context_index = CONTEXTS - 1; context_index >= 0; context_index = context_index - 1) begin
            if (context_free[CONTEXTS * chosen_slice + context_index])
                chosen_context = context_index;
        end
    end

    assign pop = (queue_count != 4'd0) & slice_found;
    assign claim_mask = pop ? ({{(ENTRIES-1){1'b0}}, 1'b1} << (CONTEXTS * chosen_slice + chosen_context)) : {ENTRIES{1'b0}};
    assign free_mask = free_valid ? ({{(ENTRIES-1){1'b0}}, 1'b1} << (CONTEXTS * free_slice + free_context)) : {ENTRIES{1'b0}};

    always @(posedge clk) begin
        if (rst) begin
            context_free <= {ENTRIES{1'b1}};
            deal_turn <= 2'd0;
            deal_valid <= 1'b0;
        end else begin
            context_free <= (context_free & ~claim_mask) | free_mask;
            if (pop)
                deal_turn <= chosen_slice + 2'd1;
            deal_valid <= pop;
        end
    end

    // Lines held per slice, dealt and not yet freed
    genvar held;
    generate
        for (held = 0; held < 4; held = held + 1) begin : held_counts
            always @(posedge clk) begin
                if (rst)
                    lines_held[4 * held +: 4] <= 4'd0;
                else
                    lines_held[4 * held +: 4] <= lines_held[4 * held +: 4]
                                                 + {3'd0, pop && chosen_slice == held}
                                                 - {3'd0, free_valid && free_slice == held};
            end

`ifndef SYNTHESIS
            always @(posedge clk) begin
                if (!rst && reset_seen)
                    assert (lines_held[4 * held +: 4] + $countones(context_free[CONTEXTS * held +: CONTEXTS]) == CONTEXTS)
                        else $error("slice %0d holds %0d lines against its free contexts", held, lines_held[4 * held +: 4]);
            end
`endif
        end
    endgenerate

    always @(posedge clk) begin
        if (pop) begin
            deal_slice <= chosen_slice;
            deal_context <= chosen_context;
            deal_descriptor <= head;
        end
    end

    // Line start to the chosen slice's feeder
    assign start_valid[0] = deal_valid & (deal_slice == 2'd0);
    assign start_valid[1] = deal_valid & (deal_slice == 2'd1);
    assign start_valid[2] = deal_valid & (deal_slice == 2'd2);
    assign start_valid[3] = deal_valid & (deal_slice == 2'd3);
    assign start_context = deal_context;
    assign start_page = deal_descriptor[6:0];
    assign start_length = deal_descriptor[17:7];

    // Descriptor table, one gated entry per slice and context
    generate
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : table_entries
            wire       entry_clk;
            reg [35:0] descriptor;

            lce_clock_gate u_gate (
                .clk       (clk),
                .enable    (deal_valid & (deal_slice == entry / CONTEXTS) & (deal_context == entry % CONTEXTS)),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk)
                descriptor <= deal_descriptor;

            assign table_flat[36 * entry +: 36] = descriptor;
        end
    endgenerate

    // Descriptor read, as a one-hot AND-OR. Written as an indexed part-select it became a 1,728-bit
    // shifter in synthesis.
    reg  [35:0] desc_read;
    integer     read_index;

    always @* begin
        desc_read = 36'd0;
        for (read_index = 0; read_index < ENTRIES; read_index = read_index + 1)
            if (read_index == CONTEXTS * desc_slice + desc_context)
                desc_read = desc_read | table_flat[36 * read_index +: 36];
    end

    assign desc_data = desc_read;

`ifndef SYNTHESIS
    // Context ownership checks
    always @(posedge clk) begin
        if (rst)
            reset_seen <= 1'b1;
        if (!rst && reset_seen && free_valid)
            assert (!context_free[CONTEXTS * free_slice + free_context]) else $error("slice %0d context %0d freed while free", free_slice, free_context);
    end
`endif

endmodule
