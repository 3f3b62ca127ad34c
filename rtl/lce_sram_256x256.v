// Single-port 256x256 SRAM, chip enable held off during scan shift
module lce_sram_256x256 (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         enable,
    input  wire         write,
    input  wire [7:0]   address,
    input  wire [255:0] write_data,
    output wire [255:0] read_data
);

    fakeram7_256x256 u_ram (
        .clk     (clk),
        .ce_in   (enable & ~scan_en),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
