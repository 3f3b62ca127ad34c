// Issue stage of the DFA loop.
// Each cycle one byte step and one end-of-line step are picked, each round-robin over the contexts that
// have one waiting and no step in flight, and the chosen contexts' state, offset and head byte are registered.
// A transition table access that will take the SRAM in the next cycle holds both back for this cycle.
module lce_scheduler #(
    parameter CONTEXTS = 8
) (
    input  wire                   clk,
    input  wire                   rst,

    input  wire [CONTEXTS-1:0]    has_byte,
    input  wire [CONTEXTS-1:0]    has_end,
    input  wire [CONTEXTS-1:0]    in_flight,
    input  wire                   table_busy,
    input  wire [9*CONTEXTS-1:0]  states,
    input  wire [11*CONTEXTS-1:0] offsets,
    input  wire [8*CONTEXTS-1:0]  head_bytes,

    output wire [CONTEXTS-1:0]    byte_grant,
    output wire [CONTEXTS-1:0]    end_grant,

    output reg                    byte_valid,
    output reg  [CONTEXTS-1:0]    byte_select,
    output reg  [8:0]             byte_state,
    output reg  [10:0]            byte_offset,
    output reg  [15:0]            byte_low,
    output reg  [15:0]            byte_high,

    output reg                    end_valid,
    output reg  [CONTEXTS-1:0]    end_select,
    output reg  [8:0]             end_state,
    output reg  [10:0]            end_length
);

    wire [CONTEXTS-1:0] byte_request = has_byte & ~in_flight;
    wire [CONTEXTS-1:0] end_request = has_end & ~in_flight;
    wire [CONTEXTS-1:0] byte_pick;
    wire [CONTEXTS-1:0] end_pick;

    lce_round_robin #(
        .WIDTH (CONTEXTS)
    ) u_byte_arbiter (
        .clk     (clk),
        .rst     (rst),
        .request (byte_request),
        .advance (!table_busy),
        .grant   (byte_pick)
    );

    lce_round_robin #(
        .WIDTH (CONTEXTS)
    ) u_end_arbiter (
        .clk     (clk),
        .rst     (rst),
        .request (end_request),
        .advance (!table_busy),
        .grant   (end_pick)
    );

    assign byte_grant = table_busy ? {CONTEXTS{1'b0}} : byte_pick;
    assign end_grant = table_busy ? {CONTEXTS{1'b0}} : end_pick;

    // chosen contexts
    reg  [8:0]  byte_state_next;
    reg  [10:0] byte_offset_next;
    reg  [7:0]  byte_data_next;
    reg  [8:0]  end_state_next;
    reg  [10:0] end_length_next;
    integer     i;
    integer     j;

    always @* begin
        byte_state_next = 9'd0;
        byte_offset_next = 11'd0;
        byte_data_next = 8'd0;
        for (i = 0; i < CONTEXTS; i = i + 1)
            if (byte_pick[i]) begin
                byte_state_next = byte_state_next | states[9*i +: 9];
                byte_offset_next = byte_offset_next | offsets[11*i +: 11];
                byte_data_next = byte_data_next | head_bytes[8*i +: 8];
            end
    end

    always @* begin
        end_state_next = 9'd0;
        end_length_next = 11'd0;
        for (j = 0; j < CONTEXTS; j = j + 1)
            if (end_pick[j]) begin
                end_state_next = end_state_next | states[9*j +: 9];
                end_length_next = end_length_next | offsets[11*j +: 11];
            end
    end

    // The byte is registered as two one-hot nibbles, so the class map read in the next stage needs no decoder.
    reg  [15:0] byte_low_next;
    reg  [15:0] byte_high_next;
    integer     n;

    always @*
        for (n = 0; n < 16; n = n + 1) begin
            byte_low_next[n] = (byte_data_next[3:0] == n[3:0]);
            byte_high_next[n] = (byte_data_next[7:4] == n[3:0]);
        end

    // stage 1 registers
    always @(posedge clk)
        if (rst) begin
            byte_valid <= 1'b0;
            byte_select <= {CONTEXTS{1'b0}};
            end_valid <= 1'b0;
            end_select <= {CONTEXTS{1'b0}};
        end else begin
            byte_valid <= |byte_grant;
            byte_select <= byte_grant;
            end_valid <= |end_grant;
            end_select <= end_grant;
        end

    always @(posedge clk) begin
        byte_state <= byte_state_next;
        byte_offset <= byte_offset_next;
        byte_low <= byte_low_next;
        byte_high <= byte_high_next;
        end_state <= end_state_next;
        end_length <= end_length_next;
    end

endmodule
