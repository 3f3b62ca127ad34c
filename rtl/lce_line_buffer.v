// Line buffer: 512 words of 32 bytes in two single-port banks, even and odd word addresses.
// Each bank serves one access a cycle. The line input's write always goes first, so it never waits;
// the extractor's read comes next, and the four feeders share what is left round-robin. Read data
// appears at the bank outputs in the cycle after the grant. A feeder asks for one 8-byte lane, which
// is cut here once per bank for whichever feeder the bank served; the extractor gets the whole word
// one cycle later from a register, in request order.
module lce_line_buffer (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    // Line input writes
    input  wire         write_valid,
    input  wire [8:0]   write_address,
    input  wire [255:0] write_data,

    // Feeder reads
    input  wire [3:0]   feed_read_valid,
    input  wire [35:0]  feed_read_address,
    input  wire [7:0]   feed_read_lane,
    output wire [3:0]   feed_read_ready,
    output wire [63:0]  feed_data_even,
    output wire [63:0]  feed_data_odd,

    // Extractor reads
    input  wire         lb_read_valid,
    output wire         lb_read_ready,
    input  wire [8:0]   lb_read_address,
    output wire [255:0] lb_read_data,
    output reg          lb_read_data_valid
);

    wire [1:0] write_here;
    wire [1:0] extract_here;
    wire [7:0] feed_here;
    reg  [7:0] feed_grant;
    reg  [3:0] feed_turn;
    reg  [3:0] feed_chosen;
    reg  [1:0] feed_found;
    reg  [1:0] candidate;
    reg  [1:0] bank_enable;
    reg  [15:0] bank_row;
    wire       extract_granted;
    reg        extract_pending;
    reg        extract_pending_bank;
    wire       data_clk;
    reg  [255:0] extract_data;
    wire [255:0] read_data_even;
    wire [255:0] read_data_odd;
    reg  [3:0]   feed_lane;
    integer    bank;
    integer    step;

    // Requests by bank
    assign write_here[0] = write_valid & ~write_address[0];
    assign write_here[1] = write_valid & write_address[0];
    assign extract_here[0] = lb_read_valid & ~lb_read_address[0];
    assign extract_here[1] = lb_read_valid & lb_read_address[0];

    genvar feeder;
    generate
        for (feeder = 0; feeder < 4; feeder = feeder + 1) begin : feed_banks
            assign feed_here[feeder] = feed_read_valid[feeder] & ~feed_read_address[9 * feeder];
            assign feed_here[4 + feeder] = feed_read_valid[feeder] & feed_read_address[9 * feeder];
        end
    endgenerate

    // Grants: write, then extract, then feeders round-robin
    always @* begin
        feed_grant = 8'd0;
        feed_found = 2'd0;
        feed_chosen = 4'd0;
        for (bank = 0; bank < 2; bank = bank + 1) begin
            for (step = 0; step < 4; step = step + 1) begin
                candidate = feed_turn[2 * bank +: 2] + step[1:0];
                if (!feed_found[bank] && feed_here[4 * bank + candidate]) begin
                    feed_found[bank] = 1'b1;
                    feed_chosen[2 * bank +: 2] = candidate;
                end
            end
            if (feed_found[bank] && !write_here[bank] && !extract_here[bank])
                feed_grant[4 * bank + feed_chosen[2 * bank +: 2]] = 1'b1;
        end
    end

    assign feed_read_ready = feed_grant[3:0] | feed_grant[7:4];
    assign lb_read_ready = ~(write_valid & (write_address[0] == lb_read_address[0]));
    assign extract_granted = lb_read_valid & lb_read_ready;

    always @(posedge clk) begin
        if (rst)
            feed_turn <= 4'd0;
        else begin
            if (|feed_grant[3:0])
                feed_turn[1:0] <= feed_chosen[1:0] + 2'd1;
            if (|feed_grant[7:4])
                feed_turn[3:2] <= feed_chosen[3:2] + 2'd1;
        end
    end

    // Bank pins
    always @* begin
        for (bank = 0; bank < 2; bank = bank + 1) begin
            bank_enable[bank] = write_here[bank] | extract_here[bank] | feed_found[bank];
            if (write_here[bank])
                bank_row[8 * bank +: 8] = write_address[8:1];
            else if (extract_here[bank])
                bank_row[8 * bank +: 8] = lb_read_address[8:1];
            else
                bank_row[8 * bank +: 8] = feed_read_address[9 * feed_chosen[2 * bank +: 2] + 1 +: 8];
        end
    end

    lce_sram_256x256 u_bank0 (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (bank_enable[0]),
        .write      (write_here[0]),
        .address    (bank_row[7:0]),
        .write_data (write_data),
        .read_data  (read_data_even)
    );

    lce_sram_256x256 u_bank1 (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (bank_enable[1]),
        .write      (write_here[1]),
        .address    (bank_row[15:8]),
        .write_data (write_data),
        .read_data  (read_data_odd)
    );

    // Feeder lanes
    always @(posedge clk) begin
        feed_lane[1:0] <= feed_read_lane[2 * feed_chosen[1:0] +: 2];
        feed_lane[3:2] <= feed_read_lane[2 * feed_chosen[3:2] +: 2];
    end

    assign feed_data_even = read_data_even[64 * feed_lane[1:0] +: 64];
    assign feed_data_odd = read_data_odd[64 * feed_lane[3:2] +: 64];

    // Extractor read data
    always @(posedge clk) begin
        if (rst) begin
            extract_pending <= 1'b0;
            lb_read_data_valid <= 1'b0;
        end else begin
            extract_pending <= extract_granted;
            lb_read_data_valid <= extract_pending;
        end
    end

    always @(posedge clk)
        extract_pending_bank <= lb_read_address[0];

    lce_clock_gate u_data_gate (
        .clk       (clk),
        .enable    (extract_pending),
        .scan_en   (scan_en),
        .gated_clk (data_clk)
    );

    always @(posedge data_clk)
        extract_data <= extract_pending_bank ? read_data_odd : read_data_even;

    assign lb_read_data = extract_data;

endmodule
