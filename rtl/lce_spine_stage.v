// Spine stage of one slice: the registers beside the slice's pins, on the slice's clock tap.
// Every signal crosses in one register. Results cross a two-entry skid buffer, so the slice's
// result_ready comes from a flop while the result arbiter's ready acts at once.
module lce_spine_stage (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    // Reset of the slice
    input  wire         reset_next,
    output reg          slice_rst,

    // Feed
    input  wire         feed_valid,
    input  wire [3:0]   feed_context,
    input  wire         feed_first,
    input  wire         feed_last,
    input  wire [3:0]   feed_count,
    input  wire [63:0]  feed_data,
    output reg          slice_feed_valid,
    output reg  [3:0]   slice_feed_context,
    output reg          slice_feed_first,
    output reg          slice_feed_last,
    output reg  [3:0]   slice_feed_count,
    output reg  [63:0]  slice_feed_data,

    // Credit
    input  wire         slice_credit_valid,
    input  wire [3:0]   slice_credit_context,
    output reg          credit_valid,
    output reg  [3:0]   credit_context,

    // Table access
    input  wire         cfg_valid,
    input  wire         cfg_write,
    input  wire [12:0]  cfg_addr,
    input  wire [31:0]  cfg_wdata,
    output reg          slice_cfg_valid,
    output reg          slice_cfg_write,
    output reg  [12:0]  slice_cfg_addr,
    output reg  [31:0]  slice_cfg_wdata,
    input  wire         slice_cfg_rvalid,
    input  wire [31:0]  slice_cfg_rdata,
    output reg          cfg_rvalid,
    output reg  [31:0]  cfg_rdata,

    // Result
    input  wire         slice_result_valid,
    input  wire [3:0]   slice_result_context,
    input  wire         slice_result_match,
    input  wire [7:0]   slice_result_template,
    input  wire [175:0] slice_result_bound,
    output reg          slice_result_ready,
    output reg          result_valid,
    output wire [3:0]   result_context,
    output wire         result_match,
    output wire [7:0]   result_template,
    output wire [175:0] result_bound,
    input  wire         result_ready
);

    wire [188:0] incoming;
    reg  [188:0] main_result;
    reg  [188:0] spare_result;
    reg          spare_valid;
    wire         accept;
    wire         main_free;
    wire         main_load;
    wire         spare_load;
    wire         spare_valid_next;
    wire         main_clk;
    wire         spare_clk;

    // Reset
    // The slice's reset and table write registers take inputs shared by all four stages, so synthesis
    // would merge the four copies into one register driving every slice. keep holds one per stage,
    // beside its own slice.
    (* keep *)
    always @(posedge clk)
        slice_rst <= reset_next;

    // Feed
    always @(posedge clk) begin
        if (rst)
            slice_feed_valid <= 1'b0;
        else
            slice_feed_valid <= feed_valid;
    end

    always @(posedge clk) begin
        slice_feed_context <= feed_context;
        slice_feed_first <= feed_first;
        slice_feed_last <= feed_last;
        slice_feed_count <= feed_count;
        slice_feed_data <= feed_data;
    end

    // Credit
    always @(posedge clk) begin
        if (rst)
            credit_valid <= 1'b0;
        else
            credit_valid <= slice_credit_valid;
    end

    always @(posedge clk)
        credit_context <= slice_credit_context;

    // Table access
    always @(posedge clk) begin
        if (rst) begin
            slice_cfg_valid <= 1'b0;
            cfg_rvalid <= 1'b0;
        end else begin
            slice_cfg_valid <= cfg_valid;
            cfg_rvalid <= slice_cfg_rvalid;
        end
    end

    (* keep *)
    always @(posedge clk) begin
        slice_cfg_write <= cfg_write;
        slice_cfg_addr <= cfg_addr;
        slice_cfg_wdata <= cfg_wdata;
    end

    always @(posedge clk)
        cfg_rdata <= slice_cfg_rdata;

    // Result skid buffer
    assign incoming = {slice_result_context, slice_result_match, slice_result_template, slice_result_bound};
    assign accept = slice_result_valid & slice_result_ready;
    assign main_free = ~result_valid | result_ready;
    assign main_load = main_free & (spare_valid | accept);
    assign spare_load = ~main_free & accept;
    assign spare_valid_next = ~main_free & (spare_valid | accept);

    always @(posedge clk) begin
        if (rst) begin
            result_valid <= 1'b0;
            spare_valid <= 1'b0;
            slice_result_ready <= 1'b0;
        end else begin
            if (main_free)
                result_valid <= spare_valid | accept;
            spare_valid <= spare_valid_next;
            slice_result_ready <= ~spare_valid_next;
        end
    end

    lce_clock_gate u_main_gate (
        .clk       (clk),
        .enable    (main_load),
        .scan_en   (scan_en),
        .gated_clk (main_clk)
    );

    lce_clock_gate u_spare_gate (
        .clk       (clk),
        .enable    (spare_load),
        .scan_en   (scan_en),
        .gated_clk (spare_clk)
    );

    always @(posedge main_clk)
        main_result <= spare_valid ? spare_result : incoming;

    always @(posedge spare_clk)
        spare_result <= incoming;

    assign result_context = main_result[188:185];
    assign result_match = main_result[184];
    assign result_template = main_result[183:176];
    assign result_bound = main_result[175:0];

endmodule
