// Test clock mux for clk_axi: test_mode selects clk, otherwise the divided clock
module lce_clock_mux (
    input  wire clk,
    input  wire divided_clk,
    input  wire test_mode,
    output wire mux_clk
);

    wire functional_mode;

    assign functional_mode = ~test_mode;

    // One kit cell, so the constraints can create clk_axi at its output pin
    AO22x2_ASAP7_75t_R u_mux (
        .A1 (clk),
        .A2 (test_mode),
        .B1 (divided_clk),
        .B2 (functional_mode),
        .Y  (mux_clk)
    );

endmodule
