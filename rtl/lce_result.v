// Result port: ended lines wait with a pending flag and are presented one at a time, round-robin.
// A chosen result waits in a one-hot register while the output register is full, and the output register
// reloads on the edge that takes the current result, so results can leave back to back.
module lce_result #(
    parameter CONTEXTS = 8
) (
    input  wire                    clk,
    input  wire                    rst,
    input  wire                    scan_en,

    input  wire [CONTEXTS-1:0]     end_update_select,
    input  wire [CONTEXTS-1:0]     accepts,
    input  wire [8*CONTEXTS-1:0]   templates,
    input  wire [176*CONTEXTS-1:0] bounds,

    output wire                    result_valid,
    output reg  [3:0]              result_context,
    output reg                     result_match,
    output reg  [7:0]              result_template,
    output reg  [175:0]            result_bound,
    input  wire                    result_ready,

    output wire [CONTEXTS-1:0]     pending
);

    reg  [CONTEXTS-1:0] pending_q;
    reg  [CONTEXTS-1:0] chosen;
    reg                 chosen_valid;
    reg                 valid_q;
    wire [CONTEXTS-1:0] pick;
    wire                load = chosen_valid && (!valid_q || result_ready);
    wire                choose = (!chosen_valid || load) && (|pending_q);

    assign pending = chosen_valid ? (pending_q | chosen) : pending_q;

    lce_round_robin #(
        .WIDTH (CONTEXTS)
    ) u_arbiter (
        .clk     (clk),
        .rst     (rst),
        .request (pending_q),
        .advance (choose),
        .grant   (pick)
    );

    // pending flags
    always @(posedge clk)
        if (rst)
            pending_q <= {CONTEXTS{1'b0}};
        else
            pending_q <= end_update_select | (pending_q & ~(choose ? pick : {CONTEXTS{1'b0}}));

    // The choice is registered a cycle ahead of the output register, so the wide result mux is driven
    // from flops and not from the arbiter.
    always @(posedge clk)
        if (rst)
            chosen_valid <= 1'b0;
        else if (choose)
            chosen_valid <= 1'b1;
        else if (load)
            chosen_valid <= 1'b0;

    always @(posedge clk)
        if (choose)
            chosen <= pick;

    // chosen result
    reg  [3:0]   index;
    reg          match_next;
    reg  [7:0]   template_next;
    reg  [175:0] bound_next;
    integer      i;

    always @* begin
        index = 4'd0;
        match_next = 1'b0;
        template_next = 8'd0;
        bound_next = 176'd0;
        for (i = 0; i < CONTEXTS; i = i + 1)
            if (chosen[i]) begin
                index = index | i[3:0];
                match_next = match_next | accepts[i];
                template_next = template_next | templates[8*i +: 8];
                bound_next = bound_next | bounds[176*i +: 176];
            end
    end

    // output register
    always @(posedge clk)
        if (rst)
            valid_q <= 1'b0;
        else if (load)
            valid_q <= 1'b1;
        else if (result_ready)
            valid_q <= 1'b0;

    always @(posedge clk)
        if (rst)
            result_context <= 4'd0;
        else if (load)
            result_context <= index;

    wire output_clk;

    lce_clock_gate u_output_gate (
        .clk       (clk),
        .enable    (load),
        .scan_en   (scan_en),
        .gated_clk (output_clk)
    );

    always @(posedge output_clk) begin
        result_match <= match_next;
        result_template <= template_next;
        result_bound <= bound_next;
    end

    // the port is closed while in reset
    assign result_valid = valid_q && !rst;

`ifndef SYNTHESIS
    // Checks start once a reset has been seen, since the state before it is arbitrary.
    reg reset_seen = 1'b0;

    always @(posedge clk)
        if (rst)
            reset_seen <= 1'b1;

    always @(posedge clk)
        if (!rst && reset_seen)
            assert ((end_update_select & pending) == {CONTEXTS{1'b0}}) else $error("line end for a context with a result pending");
`endif

endmodule
