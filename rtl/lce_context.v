// One line context: DFA state, byte offset, sixteen boundaries and the end-of-line result.
// A line start clears the state and offset and sets every boundary to 2047. The context has at most one
// step in flight, from its issue in cycle t to its update in cycle t+3, so updates never meet a line start.
module lce_context #(
    parameter INDEX = 0
) (
    input  wire          clk,
    input  wire          rst,
    input  wire          scan_en,

    input  wire          line_start,
    input  wire          byte_grant,
    input  wire          end_grant,

    input  wire          byte_update,
    input  wire [10:0]   byte_update_offset,
    input  wire [13:0]   byte_update_entry,

    input  wire          end_update,
    input  wire [10:0]   end_update_length,
    input  wire [13:0]   end_update_word,

    output reg           in_flight,
    output reg  [8:0]    state,
    output reg  [10:0]   offset,
    output reg           match,
    output reg  [7:0]    template,
    output wire [175:0]  bounds
);

    // step in flight
    always @(posedge clk)
        if (rst)
            in_flight <= 1'b0;
        else if (byte_grant || end_grant)
            in_flight <= 1'b1;
        else if (byte_update || end_update)
            in_flight <= 1'b0;

    // state
    wire state_clk;

    lce_clock_gate u_state_gate (
        .clk       (clk),
        .enable    (line_start || byte_update),
        .scan_en   (scan_en),
        .gated_clk (state_clk)
    );

    always @(posedge state_clk)
        state <= line_start ? 9'd0 : byte_update_entry[8:0];

    // Offset of the next byte. Its enable comes late from the issue arbiter, so it is a plain enable and
    // not a clock gate, whose enable setup is longer.
    always @(posedge clk)
        if (line_start)
            offset <= 11'd0;
        else if (byte_grant)
            offset <= offset + 11'd1;

    // end-of-line result
    wire result_clk;

    lce_clock_gate u_result_gate (
        .clk       (clk),
        .enable    (end_update),
        .scan_en   (scan_en),
        .gated_clk (result_clk)
    );

    always @(posedge result_clk) begin
        match <= end_update_word[0];
        template <= end_update_word[8:1];
    end

    // boundaries
    wire        byte_capture = byte_update && byte_update_entry[9];
    wire        end_capture = end_update && end_update_word[9];
    wire [3:0]  capture_index = end_update ? end_update_word[13:10] : byte_update_entry[13:10];
    wire [10:0] capture_value = end_update ? end_update_length : byte_update_offset;
    wire [10:0] bound_next = line_start ? 11'd2047 : capture_value;

    genvar b;
    generate
        for (b = 0; b < 16; b = b + 1) begin : bound
            reg  [10:0] value;
            wire        gated_clk;

            lce_clock_gate u_gate (
                .clk       (clk),
                .enable    (line_start || ((byte_capture || end_capture) && (capture_index == b))),
                .scan_en   (scan_en),
                .gated_clk (gated_clk)
            );

            always @(posedge gated_clk)
                value <= bound_next;

            assign bounds[11*b+10:11*b] = value;
        end
    endgenerate

`ifndef SYNTHESIS
    // Checks start once a reset has been seen, since the state before it is arbitrary.
    reg reset_seen = 1'b0;

    always @(posedge clk)
        if (rst)
            reset_seen <= 1'b1;

    always @(posedge clk)
        if (!rst && reset_seen && line_start)
            assert (!in_flight) else $error("line start for context %0d with a step in flight", INDEX);
`endif

endmodule
