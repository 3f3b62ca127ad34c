// Dealer: queue of complete lines and the choice of slice and context for each.
// Lines are dealt round-robin over slices 0 to 3, skipping a slice with no free context, to the lowest
// free context of the chosen slice. The descriptor stays in the table of that slice and context until
// the result arbiter frees the context, after the line's result has been taken.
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
    reg  [1:0]   chosen_slice;
    reg  [1:0]   candidate;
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
    integer      step;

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

    // Slice and context choice
    always @* begin
        for (slice = 0; slice < 4; slice = slice + 1)
            slice_has_free[slice] = |context_free[CONTEXTS * slice +: CONTEXTS];
        slice_found = 1'b0;
        chosen_slice = 2'd0;
        for (step = 0; step < 4; step = step + 1) begin
            candidate = deal_turn + step[1:0];
            if (!slice_found && slice_has_free[candidate]) begin
                slice_found = 1'b1;
                chosen_slice = candidate;
            end
        end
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

    assign desc_data = table_flat[36 * (CONTEXTS * desc_slice + desc_context) +: 36];

`ifndef SYNTHESIS
    // Context ownership checks
    always @(posedge clk) begin
        if (!rst && free_valid)
            assert (!context_free[CONTEXTS * free_slice + free_context]) else $error("slice %0d context %0d freed while free", free_slice, free_context);
    end
`endif

endmodule
