// Transition table in four 256x128 SRAM banks, with the address and read stages of the DFA loop.
// A byte step reads bank {state[8], class[3]} and selects its entry by class[2:0]. The end-of-line step
// reads bank {state[8], ~class[3]} of the byte step issued with it (bank {state[8], 0} without one), so the
// two never meet, and gathers the end word from bits [15:14] of the eight entries of its row.
module lce_dfa_table #(
    parameter CONTEXTS = 8
) (
    input  wire                  clk,
    input  wire                  rst,
    input  wire                  scan_en,

    input  wire                  byte_valid,
    input  wire [CONTEXTS-1:0]   byte_select,
    input  wire [8:0]            byte_state,
    input  wire [10:0]           byte_offset,
    input  wire [3:0]            byte_class,

    input  wire                  end_valid,
    input  wire [CONTEXTS-1:0]   end_select,
    input  wire [8:0]            end_state,
    input  wire [10:0]           end_length,

    input  wire                  table_access,
    input  wire                  table_write,
    input  wire [1:0]            table_bank,
    input  wire [7:0]            table_row,
    input  wire [127:0]          table_write_data,
    input  wire [1:0]            read_bank,
    input  wire [1:0]            read_word,
    output reg  [31:0]           read_data,

    output reg  [CONTEXTS-1:0]   byte_update_select,
    output reg  [10:0]           byte_update_offset,
    output reg  [13:0]           byte_update_entry,

    output reg  [CONTEXTS-1:0]   end_update_select,
    output reg  [10:0]           end_update_length,
    output reg  [13:0]           end_update_word
);

    // stage 2: bank decode and SRAM pins
    wire       end_bank_low = byte_valid ? !byte_class[3] : 1'b0;
    wire [3:0] byte_bank;
    wire [3:0] end_bank;
    wire [3:0] table_hit;
    wire [511:0] rows;

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : bank
            assign byte_bank[b] = byte_valid && (byte_state[8] == b[1]) && (byte_class[3] == b[0]);
            assign end_bank[b] = end_valid && (end_state[8] == b[1]) && (end_bank_low == b[0]);
            assign table_hit[b] = table_access && (table_bank == b);

            wire [7:0] other_row = table_access ? table_row : end_state[7:0];

            lce_sram_256x128 u_sram (
                .clk        (clk),
                .scan_en    (scan_en),
                .enable     (byte_bank[b] || end_bank[b] || table_hit[b]),
                .write      (table_hit[b] && table_write),
                .address    (byte_bank[b] ? byte_state[7:0] : other_row),
                .write_data (table_write_data),
                .read_data  (rows[128*b+127:128*b])
            );
        end
    endgenerate

    // step tags beside the SRAM's own input register
    reg  [CONTEXTS-1:0] byte_select_2;
    reg  [10:0]         byte_offset_2;
    reg  [3:0]          byte_bank_2;
    reg  [2:0]          byte_entry_2;
    reg  [CONTEXTS-1:0] end_select_2;
    reg  [10:0]         end_length_2;
    reg  [3:0]          end_bank_2;

    always @(posedge clk)
        if (rst) begin
            byte_select_2 <= {CONTEXTS{1'b0}};
            end_select_2 <= {CONTEXTS{1'b0}};
        end else begin
            byte_select_2 <= byte_select;
            end_select_2 <= end_select;
        end

    always @(posedge clk) begin
        byte_offset_2 <= byte_offset;
        byte_bank_2 <= byte_bank;
        byte_entry_2 <= byte_class[2:0];
        end_length_2 <= end_length;
        end_bank_2 <= end_bank;
    end

    // stage 3: bank and entry select, end word gather
    reg  [127:0] byte_row;
    reg  [127:0] end_row;
    reg  [127:0] read_row;
    reg  [15:0]  entry;
    reg  [15:0]  end_word;
    integer      i;
    integer      j;

    always @* begin
        byte_row = 128'd0;
        end_row = 128'd0;
        read_row = 128'd0;
        for (i = 0; i < 4; i = i + 1) begin
            byte_row = byte_row | ({128{byte_bank_2[i]}} & rows[128*i +: 128]);
            end_row = end_row | ({128{end_bank_2[i]}} & rows[128*i +: 128]);
            read_row = read_row | ({128{read_bank == i[1:0]}} & rows[128*i +: 128]);
        end
    end

    always @* begin
        entry = byte_row[16*byte_entry_2 +: 16];
        read_data = read_row[32*read_word +: 32];
        for (j = 0; j < 8; j = j + 1)
            end_word[2*j +: 2] = end_row[16*j+14 +: 2];
    end

    always @(posedge clk)
        if (rst) begin
            byte_update_select <= {CONTEXTS{1'b0}};
            end_update_select <= {CONTEXTS{1'b0}};
        end else begin
            byte_update_select <= byte_select_2;
            end_update_select <= end_select_2;
        end

    always @(posedge clk) begin
        byte_update_offset <= byte_offset_2;
        byte_update_entry <= entry[13:0];
        end_update_length <= end_length_2;
        end_update_word <= end_word[13:0];
    end

`ifndef SYNTHESIS
    // Checks start once a reset has been seen, since the state before it is arbitrary.
    reg reset_seen = 1'b0;

    always @(posedge clk)
        if (rst)
            reset_seen <= 1'b1;

    always @(posedge clk)
        if (!rst && reset_seen && table_access)
            assert (!byte_valid && !end_valid) else $error("table access met a lookup at the SRAM");

    always @(posedge clk)
        if (!rst && reset_seen)
            assert ((byte_bank & end_bank) == 4'd0) else $error("byte and end-of-line steps read one bank");
`endif

endmodule
