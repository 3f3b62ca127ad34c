// Scan shift of both slice chains: a random pattern must leave each scan_out after exactly the
// chain's length, inverted when the length is odd
`timescale 1ns/1ps
module scan_shift_tb;

    localparam PATTERN = 512;

    reg        clk = 1'b0;
    reg        scan_en = 1'b0;
    reg  [1:0] scan_in = 2'b00;
    wire [1:0] scan_out;

    lce_slice dut (
        .clk      (clk),
        .scan_en  (scan_en),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    integer length0;
    integer length1;
    integer invert0;
    integer invert1;
    integer length [0:1];
    integer invert [0:1];
    integer errors [0:1];
    reg     sent [0:1][0:16383];
    integer cycle;
    integer chain;
    integer cycles;
    integer seed;
    reg     expected;

    always #5 clk = ~clk;

    initial begin
        if (!$value$plusargs("length0=%d", length0) || !$value$plusargs("length1=%d", length1) ||
            !$value$plusargs("invert0=%d", invert0) || !$value$plusargs("invert1=%d", invert1)) begin
            $display("SCAN FAIL missing chain lengths or polarity");
            $finish;
        end
        length[0] = length0;
        length[1] = length1;
        invert[0] = invert0;
        invert[1] = invert1;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        cycles = (length[0] > length[1] ? length[0] : length[1]) + PATTERN;
        errors[0] = 0;
        errors[1] = 0;

        #1 scan_en = 1'b1;
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            @(negedge clk);
            for (chain = 0; chain < 2; chain = chain + 1) begin
                if (cycle >= length[chain] && cycle < length[chain] + PATTERN) begin
                    expected = sent[chain][cycle - length[chain]] ^ invert[chain][0];
                    if (scan_out[chain] !== expected) begin
                        if (errors[chain] < 5)
                            $display("SCAN FAIL chain %0d cycle %0d scan_out %b expected %b", chain, cycle,
                                     scan_out[chain], expected);
                        errors[chain] = errors[chain] + 1;
                    end
                end
                sent[chain][cycle] = $random(seed);
                scan_in[chain] = sent[chain][cycle];
            end
        end

        for (chain = 0; chain < 2; chain = chain + 1)
            $display("chain %0d length %0d %s: %0d of %0d bits wrong", chain, length[chain],
                     invert[chain] ? "inverting" : "non-inverting", errors[chain], PATTERN);
        if (errors[0] || errors[1])
            $display("SCAN FAIL");
        else
            $display("SCAN PASS");
        $finish;
    end

endmodule
