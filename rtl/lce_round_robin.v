// Round-robin arbiter: grants the lowest request above the last grant, else the lowest request
module lce_round_robin #(
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire             rst,
    input  wire [WIDTH-1:0] request,
    input  wire             advance,
    output wire [WIDTH-1:0] grant
);

    reg  [WIDTH-1:0] above_last;

    wire [WIDTH-1:0] masked = request & above_last;
    reg  [WIDTH-1:0] masked_below;
    reg  [WIDTH-1:0] plain_below;
    integer          i;

    // requests below each position
    always @*
        for (i = 0; i < WIDTH; i = i + 1) begin
            masked_below[i] = |(masked & ~({WIDTH{1'b1}} << i));
            plain_below[i] = |(request & ~({WIDTH{1'b1}} << i));
        end

    assign grant = (|masked) ? (masked & ~masked_below) : (request & ~plain_below);

    // bits strictly above the grant
    always @(posedge clk)
        if (rst)
            above_last <= {WIDTH{1'b0}};
        else if (advance && (|request))
            above_last <= ~(grant | (grant - 1'b1));

endmodule
