// Byte queues of the line contexts and the credit return.
// Each context queues two beats in clock-gated slots and presents its head byte to the scheduler.
// A beat leaves when its last byte step issues, or with the end-of-line step for the last beat of a line.
// Every beat that leaves adds to the context's count of credits owed, and one credit a cycle is returned round-robin.
module lce_slice_feed #(
    parameter CONTEXTS = 8
) (
    input  wire                  clk,
    input  wire                  rst,
    input  wire                  scan_en,

    input  wire                  feed_valid,
    input  wire [3:0]            feed_context,
    input  wire                  feed_first,
    input  wire                  feed_last,
    input  wire [3:0]            feed_count,
    input  wire [63:0]           feed_data,

    input  wire [CONTEXTS-1:0]   byte_grant,
    input  wire [CONTEXTS-1:0]   end_grant,
    output wire [CONTEXTS-1:0]   has_byte,
    output wire [CONTEXTS-1:0]   has_end,
    output wire [CONTEXTS-1:0]   queue_empty,
    output wire [8*CONTEXTS-1:0] head_byte,

    output wire                  credit_valid,
    output wire [3:0]            credit_context
);

    wire [CONTEXTS-1:0] leave;
    wire [CONTEXTS-1:0] credit_due;
    wire [CONTEXTS-1:0] credit_grant;

    genvar k;
    generate
        for (k = 0; k < CONTEXTS; k = k + 1) begin : queue

            reg  [1:0]  slot_valid;
            reg         write_slot;
            reg         read_slot;
            reg  [3:0]  position;
            reg  [1:0]  owed;

            reg  [63:0] data0;
            reg  [63:0] data1;
            reg  [3:0]  count0;
            reg  [3:0]  count1;
            reg         last0;
            reg         last1;

            wire        write = feed_valid && (feed_context == k);
            wire        write0 = write && !write_slot;
            wire        write1 = write && write_slot;
            wire        gated_clk0;
            wire        gated_clk1;

            // beat slots
            lce_clock_gate u_gate0 (
                .clk       (clk),
                .enable    (write0),
                .scan_en   (scan_en),
                .gated_clk (gated_clk0)
            );

            lce_clock_gate u_gate1 (
                .clk       (clk),
                .enable    (write1),
                .scan_en   (scan_en),
                .gated_clk (gated_clk1)
            );

            always @(posedge gated_clk0) begin
                data0 <= feed_data;
                count0 <= feed_count;
                last0 <= feed_last;
            end

            always @(posedge gated_clk1) begin
                data1 <= feed_data;
                count1 <= feed_count;
                last1 <= feed_last;
            end

            // head beat
            wire        head_valid = read_slot ? slot_valid[1] : slot_valid[0];
            wire [63:0] head_data = read_slot ? data1 : data0;
            wire [3:0]  head_count = read_slot ? count1 : count0;
            wire        head_last = read_slot ? last1 : last0;
            wire        final_byte = (position + 4'd1 == head_count);

            assign queue_empty[k] = (slot_valid == 2'b00);
            assign head_byte[8*k+7:8*k] = head_data[8*position[2:0] +: 8];
            assign leave[k] = (byte_grant[k] && final_byte && !head_last) || end_grant[k];
            assign credit_due[k] = (owed != 2'd0);

            // The waiting flags are registered and so lag the queue by a cycle. They fall only when a step
            // issues, and the context is then in flight for three more cycles, so a stale flag is never used.
            reg byte_waiting;
            reg end_waiting;

            always @(posedge clk)
                if (rst) begin
                    byte_waiting <= 1'b0;
                    end_waiting <= 1'b0;
                end else begin
                    byte_waiting <= head_valid && (position < head_count);
                    end_waiting <= head_valid && head_last && (position == head_count);
                end

            assign has_byte[k] = byte_waiting;
            assign has_end[k] = end_waiting;

            // queue pointers
            always @(posedge clk)
                if (rst) begin
                    slot_valid <= 2'b00;
                    write_slot <= 1'b0;
                    read_slot <= 1'b0;
                    position <= 4'd0;
                end else begin
                    if (leave[k])
                        slot_valid[read_slot] <= 1'b0;
                    if (write)
                        slot_valid[write_slot] <= 1'b1;
                    if (write)
                        write_slot <= !write_slot;
                    if (leave[k])
                        read_slot <= !read_slot;
                    if (leave[k])
                        position <= 4'd0;
                    else if (byte_grant[k])
                        position <= position + 4'd1;
                end

            // credits owed
            always @(posedge clk)
                if (rst)
                    owed <= 2'd0;
                else if (leave[k] && !credit_grant[k])
                    owed <= owed + 2'd1;
                else if (!leave[k] && credit_grant[k])
                    owed <= owed - 2'd1;

`ifndef SYNTHESIS
            // Checks start once a reset has been seen, since the state before it is arbitrary.
            reg reset_seen = 1'b0;

            always @(posedge clk)
                if (rst)
                    reset_seen <= 1'b1;

            always @(posedge clk)
                if (!rst && reset_seen && write)
                    assert (slot_valid != 2'b11) else $error("feed beat for context %0d with a full queue", k);

            always @(posedge clk)
                if (!rst && reset_seen && leave[k] && !credit_grant[k])
                    assert (owed != 2'd2) else $error("context %0d owes more than two credits", k);

            always @(posedge clk)
                if (!rst && reset_seen && byte_grant[k])
                    assert (head_valid && (position < head_count)) else $error("byte step for context %0d without a byte", k);

            always @(posedge clk)
                if (!rst && reset_seen && end_grant[k])
                    assert (head_valid && head_last && (position == head_count)) else $error("end-of-line step for context %0d without a line end", k);
`endif
        end
    endgenerate

    // credit return
    reg         credit_valid_q;
    reg  [3:0]  credit_context_q;
    reg  [3:0]  credit_index;
    integer     i;

    lce_round_robin #(
        .WIDTH (CONTEXTS)
    ) u_credit_arbiter (
        .clk     (clk),
        .rst     (rst),
        .request (credit_due),
        .advance (1'b1),
        .grant   (credit_grant)
    );

    always @* begin
        credit_index = 4'd0;
        for (i = 0; i < CONTEXTS; i = i + 1)
            if (credit_grant[i])
                credit_index = i[3:0];
    end

    always @(posedge clk)
        if (rst)
            credit_valid_q <= 1'b0;
        else
            credit_valid_q <= |credit_due;

    // reloaded every cycle, so it reads 0 after reset without a reset of its own
    always @(posedge clk)
        credit_context_q <= credit_index;

    // the port is closed while in reset
    assign credit_valid = credit_valid_q && !rst;
    assign credit_context = credit_context_q;

`ifndef SYNTHESIS
// Checks start once a reset has been seen, since the state before it is arbitrary.
reg reset_seen = 1'b0;

always @(posedge clk)
    if (rst)
        reset_seen <= 1'b1;

    always @(posedge clk)
        if (!rst && reset_seen && feed_valid)
            assert (feed_context < CONTEXTS) else $error("feed beat for context %0d, above the last context", feed_context);

    always @(posedge clk)
        if (!rst && reset_seen && feed_valid)
            assert (feed_count <= 4'd8) else $error("feed beat with %0d bytes", feed_count);

    always @(posedge clk)
        if (!rst && reset_seen && feed_valid && (feed_count == 4'd0))
            assert (feed_first && feed_last) else $error("empty feed beat inside a line");
`endif

endmodule
