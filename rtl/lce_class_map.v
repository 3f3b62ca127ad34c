// Byte class map: 256 four-bit entries in flops, written a word of eight entries at a time
module lce_class_map (
    input  wire        clk,
    input  wire        scan_en,

    input  wire        write,
    input  wire [4:0]  write_word,
    input  wire [31:0] write_data,

    input  wire [15:0] lookup_low,
    input  wire [15:0] lookup_high,
    output reg  [3:0]  lookup_class,

    input  wire [4:0]  read_word,
    output wire [31:0] read_data
);

    wire [1023:0] entries;

    genvar w;
    generate
        for (w = 0; w < 32; w = w + 1) begin : word
            reg  [31:0] classes;
            wire        gated_clk;

            lce_clock_gate u_gate (
                .clk       (clk),
                .enable    (write && (write_word == w)),
                .scan_en   (scan_en),
                .gated_clk (gated_clk)
            );

            always @(posedge gated_clk)
                classes <= write_data;

            assign entries[32*w+31:32*w] = classes;
        end
    endgenerate

    // lookup by one-hot nibbles
    reg  [63:0] column;
    integer     h;
    integer     l;

    always @* begin
        column = 64'd0;
        for (h = 0; h < 16; h = h + 1)
            for (l = 0; l < 16; l = l + 1)
                column[4*h +: 4] = column[4*h +: 4] | ({4{lookup_low[l]}} & entries[64*h+4*l +: 4]);
        lookup_class = 4'd0;
        for (h = 0; h < 16; h = h + 1)
            lookup_class = lookup_class | ({4{lookup_high[h]}} & column[4*h +: 4]);
    end
    assign read_data = entries[32*read_word +: 32];

endmodule
