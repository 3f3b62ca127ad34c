// Match slice: steps a DFA over the bytes of up to CONTEXTS interleaved lines.
// Beats queue per context, the scheduler issues one byte step and one end-of-line step a cycle into the
// four-stage loop (issue, address, read, update), and ended lines leave on the result port one at a time.
// The transition table and class map are loaded through the table access port.
module lce_slice #(
    parameter CONTEXTS = 12
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire [1:0]   scan_in,
    output wire [1:0]   scan_out,

    input  wire         feed_valid,
    input  wire [3:0]   feed_context,
    input  wire         feed_first,
    input  wire         feed_last,
    input  wire [3:0]   feed_count,
    input  wire [63:0]  feed_data,

    output wire         credit_valid,
    output wire [3:0]   credit_context,

    output wire         result_valid,
    output wire [3:0]   result_context,
    output wire         result_match,
    output wire [7:0]   result_template,
    output wire [175:0] result_bound,
    input  wire         result_ready,

    input  wire         cfg_valid,
    input  wire         cfg_write,
    input  wire [12:0]  cfg_addr,
    input  wire [31:0]  cfg_wdata,
    output wire         cfg_rvalid,
    output wire [31:0]  cfg_rdata
);

    // chains are stitched after synthesis
    assign scan_out = 2'b00;

    // table access
    wire         class_write;
    wire [4:0]   class_write_word;
    wire [31:0]  class_write_data;
    wire [4:0]   class_read_word;
    wire [31:0]  class_read_data;
    wire         table_busy;
    wire         table_access;
    wire         table_write;
    wire [1:0]   table_bank;
    wire [7:0]   table_row;
    wire [127:0] table_write_data;
    wire [1:0]   read_bank;
    wire [1:0]   read_word;
    wire [31:0]  table_read_data;

    lce_slice_cfg u_cfg (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (scan_en),
        .cfg_valid        (cfg_valid),
        .cfg_write        (cfg_write),
        .cfg_addr         (cfg_addr),
        .cfg_wdata        (cfg_wdata),
        .cfg_rvalid       (cfg_rvalid),
        .cfg_rdata        (cfg_rdata),
        .class_write      (class_write),
        .class_write_word (class_write_word),
        .class_write_data (class_write_data),
        .class_read_word  (class_read_word),
        .class_read_data  (class_read_data),
        .table_busy       (table_busy),
        .table_access     (table_access),
        .table_write      (table_write),
        .table_bank       (table_bank),
        .table_row        (table_row),
        .table_write_data (table_write_data),
        .read_bank        (read_bank),
        .read_word        (read_word),
        .table_read_data  (table_read_data)
    );

    // byte queues and credits
    wire [CONTEXTS-1:0]   has_byte;
    wire [CONTEXTS-1:0]   has_end;
    wire [CONTEXTS-1:0]   queue_empty;
    wire [8*CONTEXTS-1:0] head_bytes;
    wire [CONTEXTS-1:0]   byte_grant;
    wire [CONTEXTS-1:0]   end_grant;

    lce_slice_feed #(
        .CONTEXTS (CONTEXTS)
    ) u_feed (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .feed_valid     (feed_valid),
        .feed_context   (feed_context),
        .feed_first     (feed_first),
        .feed_last      (feed_last),
        .feed_count     (feed_count),
        .feed_data      (feed_data),
        .byte_grant     (byte_grant),
        .end_grant      (end_grant),
        .has_byte       (has_byte),
        .has_end        (has_end),
        .queue_empty    (queue_empty),
        .head_byte      (head_bytes),
        .credit_valid   (credit_valid),
        .credit_context (credit_context)
    );

    // stage 1: issue
    wire [CONTEXTS-1:0]    in_flight;
    wire [9*CONTEXTS-1:0]  states;
    wire [11*CONTEXTS-1:0] offsets;
    wire                   byte_valid;
    wire [CONTEXTS-1:0]    byte_select;
    wire [8:0]             byte_state;
    wire [10:0]            byte_offset;
    wire [15:0]            byte_low;
    wire [15:0]            byte_high;
    wire                   end_valid;
    wire [CONTEXTS-1:0]    end_select;
    wire [8:0]             end_state;
    wire [10:0]            end_length;

    lce_scheduler #(
        .CONTEXTS (CONTEXTS)
    ) u_scheduler (
        .clk          (clk),
        .rst          (rst),
        .has_byte     (has_byte),
        .has_end      (has_end),
        .in_flight    (in_flight),
        .table_busy   (table_busy),
        .states       (states),
        .offsets      (offsets),
        .head_bytes   (head_bytes),
        .byte_grant   (byte_grant),
        .end_grant    (end_grant),
        .byte_valid   (byte_valid),
        .byte_select  (byte_select),
        .byte_state   (byte_state),
        .byte_offset  (byte_offset),
        .byte_low     (byte_low),
        .byte_high    (byte_high),
        .end_valid    (end_valid),
        .end_select   (end_select),
        .end_state    (end_state),
        .end_length   (end_length)
    );

    // stage 2: class lookup
    wire [3:0] byte_class;

    lce_class_map u_class_map (
        .clk          (clk),
        .scan_en      (scan_en),
        .write        (class_write),
        .write_word   (class_write_word),
        .write_data   (class_write_data),
        .lookup_low   (byte_low),
        .lookup_high  (byte_high),
        .lookup_class (byte_class),
        .read_word    (class_read_word),
        .read_data    (class_read_data)
    );

    // stages 2 and 3: SRAM address and read
    wire [CONTEXTS-1:0] byte_update_select;
    wire [10:0] byte_update_offset;
    wire [13:0] byte_update_entry;
    wire [CONTEXTS-1:0] end_update_select;
    wire [10:0] end_update_length;
    wire [13:0] end_update_word;

    lce_dfa_table #(
        .CONTEXTS (CONTEXTS)
    ) u_table (
        .clk                 (clk),
        .rst                 (rst),
        .scan_en             (scan_en),
        .byte_valid          (byte_valid),
        .byte_select         (byte_select),
        .byte_state          (byte_state),
        .byte_offset         (byte_offset),
        .byte_class          (byte_class),
        .end_valid           (end_valid),
        .end_select          (end_select),
        .end_state           (end_state),
        .end_length          (end_length),
        .table_access        (table_access),
        .table_write         (table_write),
        .table_bank          (table_bank),
        .table_row           (table_row),
        .table_write_data    (table_write_data),
        .read_bank           (read_bank),
        .read_word           (read_word),
        .read_data           (table_read_data),
        .byte_update_select  (byte_update_select),
        .byte_update_offset  (byte_update_offset),
        .byte_update_entry   (byte_update_entry),
        .end_update_select   (end_update_select),
        .end_update_length   (end_update_length),
        .end_update_word     (end_update_word)
    );

    // stage 4: context update
    wire [CONTEXTS-1:0]     accepts;
    wire [8*CONTEXTS-1:0]   templates;
    wire [176*CONTEXTS-1:0] bounds;

    genvar k;
    generate
        for (k = 0; k < CONTEXTS; k = k + 1) begin : line
            lce_context #(
                .INDEX (k)
            ) u_context (
                .clk                 (clk),
                .rst                 (rst),
                .scan_en             (scan_en),
                .line_start          (feed_valid && feed_first && (feed_context == k)),
                .byte_grant          (byte_grant[k]),
                .end_grant           (end_grant[k]),
                .byte_update         (byte_update_select[k]),
                .byte_update_offset  (byte_update_offset),
                .byte_update_entry   (byte_update_entry),
                .end_update          (end_update_select[k]),
                .end_update_length   (end_update_length),
                .end_update_word     (end_update_word),
                .in_flight           (in_flight[k]),
                .state               (states[9*k+8:9*k]),
                .offset              (offsets[11*k+10:11*k]),
                .match               (accepts[k]),
                .template            (templates[8*k+7:8*k]),
                .bounds              (bounds[176*k+175:176*k])
            );
        end
    endgenerate

    // results
    wire [CONTEXTS-1:0] pending;

    lce_result #(
        .CONTEXTS (CONTEXTS)
    ) u_result (
        .clk                (clk),
        .rst                (rst),
        .scan_en            (scan_en),
        .end_update_select  (end_update_select),
        .accepts            (accepts),
        .templates          (templates),
        .bounds             (bounds),
        .result_valid       (result_valid),
        .result_context     (result_context),
        .result_match       (result_match),
        .result_template    (result_template),
        .result_bound       (result_bound),
        .result_ready       (result_ready),
        .pending            (pending)
    );

`ifndef SYNTHESIS
    // Checks start once a reset has been seen, since the state before it is arbitrary.
    reg reset_seen = 1'b0;

    always @(posedge clk)
        if (rst)
            reset_seen <= 1'b1;

    // a line is fed to a free context only
    wire context_busy = !queue_empty[feed_context] || in_flight[feed_context] || pending[feed_context]
                        || (result_valid && (result_context == feed_context));

    always @(posedge clk)
        if (!rst && reset_seen && feed_valid && feed_first && (feed_context < CONTEXTS))
            assert (!context_busy) else $error("line start for context %0d before its result was taken", feed_context);
`endif

endmodule
