// Record output. Beats climb the spine through two register stages into a four-beat FIFO at the north
// edge, in front of the AXI4-Stream master stage. Beats are sent up only against credits, which return
// down through two registers as the FIFO drains, so no ready runs combinationally down the spine.
// m_axis_tready drives the output stage's load enable directly, because a registered ready would repeat
// a beat.
module lce_record_out (
    input  wire         clk,
    input  wire         rst,
    input  wire         rst_next,

    input  wire         beat_valid,
    output reg          beat_ready,
    input  wire [127:0] beat_data,
    input  wire [15:0]  beat_keep,
    input  wire         beat_user,
    input  wire         beat_last,

    output reg  [127:0] m_axis_tdata,
    output wire [15:0]  m_axis_tkeep,
    output reg          m_axis_tuser,
    output reg          m_axis_tlast,
    output reg          m_axis_tvalid,
    input  wire         m_axis_tready
);

    // A beat travels as {last, user, bytes - 1, data}, since its tkeep is always a run of ones from lane 0.
    reg  [3:0] keep_code;
    integer    i;

    always @* begin
        keep_code = 4'd0;
        for (i = 0; i < 16; i = i + 1)
            if (beat_keep[i])
                keep_code = i;
    end

    wire send = beat_valid && beat_ready;

    // spine stages
    reg          low_valid;
    reg  [133:0] low_word;
    reg          high_valid;
    reg  [133:0] high_word;

    always @(posedge clk) begin
        if (rst) begin
            low_valid <= 1'b0;
            high_valid <= 1'b0;
        end else begin
            low_valid <= send;
            high_valid <= low_valid;
        end
    end

    // the beat register in front holds its data between beats, so these stages load every cycle
    always @(posedge clk) begin
        low_word <= {beat_last, beat_user, keep_code, beat_data};
        high_word <= low_word;
    end

    // FIFO at the north edge
    reg  [133:0] entry0;
    reg  [133:0] entry1;
    reg  [133:0] entry2;
    reg  [133:0] entry3;
    reg  [1:0]   write_pointer;
    reg  [1:0]   read_pointer;
    reg  [2:0]   count;
    reg  [133:0] head;

    wire load = !m_axis_tvalid || m_axis_tready;
    wire pop = load && (count != 3'd0);

    always @(posedge clk) begin
        if (high_valid && write_pointer == 2'd0)
            entry0 <= high_word;
        if (high_valid && write_pointer == 2'd1)
            entry1 <= high_word;
        if (high_valid && write_pointer == 2'd2)
            entry2 <= high_word;
        if (high_valid && write_pointer == 2'd3)
            entry3 <= high_word;
    end

    always @(posedge clk) begin
        if (rst) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            count <= 3'd0;
        end else begin
            if (high_valid)
                write_pointer <= write_pointer + 2'd1;
            if (pop)
                read_pointer <= read_pointer + 2'd1;
            count <= count + high_valid - pop;
        end
    end

    always @* begin
        case (read_pointer)
            2'd0: head = entry0;
            2'd1: head = entry1;
            2'd2: head = entry2;
            default: head = entry3;
        endcase
    end

    // AXI4-Stream master stage
    reg  [15:1] keep_upper;

    assign m_axis_tkeep = {keep_upper, 1'b1};

    // The valid falls with rst_next, a cycle before the rest, so that no beat is offered while rst is high.
    always @(posedge clk) begin
        if (rst || rst_next) begin
            m_axis_tvalid <= 1'b0;
            m_axis_tuser <= 1'b0;
            m_axis_tlast <= 1'b0;
        end else if (load) begin
            m_axis_tvalid <= pop;
            m_axis_tuser <= pop && head[132];
            m_axis_tlast <= pop && head[133];
        end
    end

    always @(posedge clk) begin
        if (pop) begin
            m_axis_tdata <= head[127:0];
            keep_upper <= 15'h7FFF >> (4'd15 - head[131:128]);
        end
    end

    // credits, returned down the spine as the FIFO drains
    reg        returned_north;
    reg        returned_low;
    reg  [2:0] credits;
    wire [2:0] credits_next = credits - send + returned_low;

    always @(posedge clk) begin
        if (rst) begin
            returned_north <= 1'b0;
            returned_low <= 1'b0;
            credits <= 3'd4;
            beat_ready <= 1'b0;
        end else begin
            returned_north <= pop;
            returned_low <= returned_north;
            credits <= credits_next;
            beat_ready <= (credits_next != 3'd0);
        end
    end

`ifndef SYNTHESIS
    // Checks start once a reset has been seen, since the state before it is arbitrary.
    reg reset_seen = 1'b0;

    always @(posedge clk) begin
        if (rst)
            reset_seen <= 1'b1;
        if (!rst && reset_seen) begin
            assert (!(beat_valid && (beat_keep & (beat_keep + 16'd1)) != 16'd0)) else $error("beat keep is not a run from lane 0");
            assert (!(beat_valid && beat_keep == 16'd0)) else $error("beat with no byte");
            assert (!(high_valid && count == 3'd4 && !pop)) else $error("record FIFO overflow");
            assert (credits <= 3'd4) else $error("more credits than FIFO entries");
        end
    end
`endif

endmodule
