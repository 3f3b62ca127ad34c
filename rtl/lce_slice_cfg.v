// Table access port of the slice.
// Class map writes are applied on the edge that accepts them. Transition table accesses pass two registers,
// so the scheduler sees them a cycle ahead and leaves the SRAM free, and words 0 to 2 of a row are staged
// until word 3 writes the row. Every read answers exactly four cycles after it is presented.
module lce_slice_cfg (
    input  wire          clk,
    input  wire          rst,
    input  wire          scan_en,

    input  wire          cfg_valid,
    input  wire          cfg_write,
    input  wire [12:0]   cfg_addr,
    input  wire [31:0]   cfg_wdata,
    output wire          cfg_rvalid,
    output reg  [31:0]   cfg_rdata,

    output wire          class_write,
    output wire [4:0]    class_write_word,
    output wire [31:0]   class_write_data,
    output wire [4:0]    class_read_word,
    input  wire [31:0]   class_read_data,

    output wire          table_busy,
    output reg           table_access,
    output reg           table_write,
    output reg  [1:0]    table_bank,
    output reg  [7:0]    table_row,
    output wire [127:0]  table_write_data,
    output reg  [1:0]    read_bank,
    output reg  [1:0]    read_word,
    input  wire [31:0]   table_read_data
);

    // class map writes
    assign class_write = cfg_valid && cfg_write && cfg_addr[12] && !rst;
    assign class_write_word = cfg_addr[4:0];
    assign class_write_data = cfg_wdata;

    // access register
    reg          access_valid;
    reg          access_write;
    reg  [12:0]  access_addr;
    reg  [31:0]  access_data;
    wire         access_clk;

    always @(posedge clk)
        if (rst)
            access_valid <= 1'b0;
        else
            access_valid <= cfg_valid;

    lce_clock_gate u_access_gate (
        .clk       (clk),
        .enable    (cfg_valid),
        .scan_en   (scan_en),
        .gated_clk (access_clk)
    );

    always @(posedge access_clk) begin
        access_write <= cfg_write;
        access_addr <= cfg_addr;
        access_data <= cfg_wdata;
    end

    wire access_table = access_valid && !access_addr[12];
    wire access_row_end = (access_addr[1:0] == 2'd3);
    wire access_read = access_valid && !access_write;

    assign table_busy = access_table && (!access_write || access_row_end);
    assign class_read_word = access_addr[4:0];

    // staged words 0 to 2
    wire [95:0] staged;

    genvar w;
    generate
        for (w = 0; w < 3; w = w + 1) begin : stage
            reg  [31:0] word;
            wire        gated_clk;

            lce_clock_gate u_gate (
                .clk       (clk),
                .enable    (access_table && access_write && (access_addr[1:0] == w)),
                .scan_en   (scan_en),
                .gated_clk (gated_clk)
            );

            always @(posedge gated_clk)
                word <= access_data;

            assign staged[32*w+31:32*w] = word;
        end
    endgenerate

    // SRAM access register
    reg          sram_read;
    reg          sram_class;
    reg  [1:0]   sram_word;
    reg  [31:0]  sram_data;
    wire         sram_clk;

    always @(posedge clk)
        if (rst) begin
            table_access <= 1'b0;
            sram_read <= 1'b0;
        end else begin
            table_access <= table_busy;
            sram_read <= access_read;
        end

    lce_clock_gate u_sram_gate (
        .clk       (clk),
        .enable    (access_valid),
        .scan_en   (scan_en),
        .gated_clk (sram_clk)
    );

    always @(posedge sram_clk) begin
        table_write <= access_write;
        table_bank <= {access_addr[11], access_addr[2]};
        table_row <= access_addr[10:3];
        sram_word <= access_addr[1:0];
        sram_class <= access_addr[12];
        sram_data <= access_write ? access_data : class_read_data;
    end

    assign table_write_data = {sram_data, staged};

    // read select register
    reg          select_read;
    reg          select_class;
    reg  [31:0]  select_data;
    wire         select_clk;

    always @(posedge clk)
        if (rst)
            select_read <= 1'b0;
        else
            select_read <= sram_read;

    lce_clock_gate u_select_gate (
        .clk       (clk),
        .enable    (sram_read),
        .scan_en   (scan_en),
        .gated_clk (select_clk)
    );

    always @(posedge select_clk) begin
        select_class <= sram_class;
        select_data <= sram_data;
        read_bank <= table_bank;
        read_word <= sram_word;
    end

    // read data
    reg  read_valid;
    wire data_clk;

    always @(posedge clk)
        if (rst)
            read_valid <= 1'b0;
        else
            read_valid <= select_read;

    lce_clock_gate u_data_gate (
        .clk       (clk),
        .enable    (select_read),
        .scan_en   (scan_en),
        .gated_clk (data_clk)
    );

    always @(posedge data_clk)
        cfg_rdata <= select_class ? select_data : table_read_data;

    // the port is closed while in reset
    assign cfg_rvalid = read_valid && !rst;

endmodule
