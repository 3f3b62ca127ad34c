// Result arbiter. It takes one slice result at a time, choosing round-robin in slice order from the slice
// after the last one taken, reads the line's descriptor from the dealer in the next cycle and frees the
// context in that same cycle. The job then waits on its register until the extractor takes it, and no new
// result is granted until the register will be free, so result_ready comes straight from a flop.
module lce_result_arb (
    input  wire         clk,
    input  wire         rst,

    input  wire [3:0]   result_valid,
    input  wire [15:0]  result_context,
    input  wire [3:0]   result_match,
    input  wire [31:0]  result_template,
    input  wire [703:0] result_bound,
    output reg  [3:0]   result_ready,

    output wire [1:0]   desc_slice,
    output wire [3:0]   desc_context,
    input  wire [35:0]  desc_data,

    output wire         free_valid,
    output wire [1:0]   free_slice,
    output wire [3:0]   free_context,

    output reg          job_valid,
    input  wire         job_ready,
    output reg          job_match,
    output reg  [7:0]   job_template,
    output reg  [175:0] job_bound,
    output reg  [35:0]  job_descriptor
);

    reg  [1:0] last_taken;
    reg        taken;
    reg  [1:0] taken_slice;
    reg  [3:0] taken_context;

    reg  [1:0] choice;
    reg        any_valid;
    reg  [1:0] offset;
    integer    step;

    wire       transfer = |(result_valid & result_ready);
    wire       job_free = !job_valid || job_ready;

    // slice after the last one taken first
    always @* begin
        choice = last_taken;
        any_valid = 1'b0;
        for (step = 4; step >= 1; step = step - 1) begin
            offset = last_taken + step[1:0];
            if (result_valid[offset]) begin
                choice = offset;
                any_valid = 1'b1;
            end
        end
    end

    // grant, one result at a time
    always @(posedge clk) begin
        if (rst) begin
            result_ready <= 4'b0000;
            last_taken <= 2'd3;
        end else if (result_ready != 4'b0000) begin
            result_ready <= 4'b0000;
        end else if (any_valid && !taken && job_free) begin
            result_ready <= 4'b0001 << choice;
            last_taken <= choice;
        end
    end

    // result capture
    always @(posedge clk) begin
        if (rst)
            taken <= 1'b0;
        else
            taken <= transfer;
    end

    always @(posedge clk) begin
        if (transfer) begin
            taken_slice <= last_taken;
            taken_context <= result_context[4 * last_taken +: 4];
            job_match <= result_match[last_taken];
            job_template <= result_template[8 * last_taken +: 8];
            job_bound <= result_bound[176 * last_taken +: 176];
        end
    end

    // descriptor read and context free
    assign desc_slice = taken_slice;
    assign desc_context = taken_context;
    assign free_valid = taken;
    assign free_slice = taken_slice;
    assign free_context = taken_context;

    always @(posedge clk) begin
        if (taken)
            job_descriptor <= desc_data;
    end

    always @(posedge clk) begin
        if (rst)
            job_valid <= 1'b0;
        else if (taken)
            job_valid <= 1'b1;
        else if (job_ready)
            job_valid <= 1'b0;
    end

`ifndef SYNTHESIS
    // Checks start once a reset has been seen, since the state before it is arbitrary.
    reg       reset_seen = 1'b0;
    reg [3:0] waiting;

    always @(posedge clk)
        if (rst)
            reset_seen <= 1'b1;

    always @(posedge clk) begin
        if (rst)
            waiting <= 4'b0000;
        else
            waiting <= result_valid & ~result_ready;
    end

    always @(posedge clk) begin
        if (!rst && reset_seen) begin
            assert ((waiting & ~result_valid) == 4'b0000) else $error("result withdrawn before it was taken");
            assert (!(taken && job_valid)) else $error("result taken while the job register was full");
        end
    end
`endif

endmodule
