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
    wire [WIDTH-1:0] masked_grant = masked & ~(masked - 1'b1);
    wire [WIDTH-1:0] plain_grant = request & ~(request - 1'b1);

    assign grant = (|masked) ? masked_grant : plain_grant;

    // bits strictly above the grant
    always @(posedge clk)
        if (rst)
            above_last <= {WIDTH{1'b0}};
        else if (advance && (|request))
            above_last <= ~(grant | (grant - 1'b1));

endmodule
