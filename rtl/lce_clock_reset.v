// Clock divider, test clock mux and reset synchronizers.
// Both resets are synchronized on clk. The core reset is stretched to four cycles and leaves here one
// register ahead of the core logic, so the top and the slices' spine stages each add one register and
// the whole core domain enters and leaves reset on the same edge. The divider runs unless both resets
// are asserted, and the control reset is held until four clk_axi edges have passed without it.
// Every register here that clk_axi's registers read changes only on clk edges at which clk_axi does not
// rise (axi_launch), so that they take its value on the same edge in simulation and in the timed
// hardware, where clk_axi's tree is balanced to clk's.
module lce_clock_reset (
    input  wire clk,
    input  wire test_mode,
    input  wire rst_n,
    input  wire s_axil_aresetn,
    output wire clk_axi,
    output wire axi_launch,
    output wire core_reset_next,
    output reg  core_reset,
    output reg  axi_reset_next,
    output reg  axi_reset
);

    wire       core_sync_n;
    wire       axi_sync_n;
    wire       divider_hold;
    reg  [1:0] core_stretch;
    reg        divider;
    reg  [1:0] axi_edges;
    reg        axi_seen;

    // Synchronizers
    lce_sync u_core_sync (
        .clk      (clk),
        .data_in  (rst_n),
        .data_out (core_sync_n)
    );

    lce_sync u_axi_sync (
        .clk      (clk),
        .data_in  (s_axil_aresetn),
        .data_out (axi_sync_n)
    );

    // Core reset, at least four cycles
    always @(posedge clk) begin
        if (!core_sync_n)
            core_stretch <= 2'd3;
        else if (core_stretch != 2'd0)
            core_stretch <= core_stretch - 2'd1;
    end

    assign core_reset_next = ~core_sync_n | (core_stretch != 2'd0);

    always @(posedge clk)
        core_reset <= core_reset_next;

    // Divide by two
    assign divider_hold = ~core_sync_n & ~axi_sync_n;

    always @(posedge clk) begin
        if (divider_hold)
            divider <= 1'b0;
        else
            divider <= ~divider;
    end

    lce_clock_mux u_clock_mux (
        .clk         (clk),
        .divided_clk (divider),
        .test_mode   (test_mode),
        .mux_clk     (clk_axi)
    );

    // clk edges at which clk_axi does not rise: the divider is 1, so clk_axi falls, or it is held
    assign axi_launch = divider | divider_hold;

    // Control reset, counted in clk_axi rising edges. It is set and counted on launch edges only, each of
    // which follows a clk_axi rising edge unless the divider is held. A synchronized reset seen on a clk
    // edge at which clk_axi rises is kept in axi_seen and passed on at the next launch edge, so that a
    // reset of one clk cycle is not lost. The divider is held only while the synchronized control reset is
    // asserted as well, so that reset alone restarts the count.
    always @(posedge clk) begin
        if (axi_launch) begin
            if (!axi_sync_n || axi_seen) begin
                axi_edges <= 2'd0;
                axi_reset_next <= 1'b1;
            end else begin
                if (axi_edges != 2'd3)
                    axi_edges <= axi_edges + 2'd1;
                axi_reset_next <= axi_edges != 2'd3;
            end
            axi_seen <= 1'b0;
        end else if (!axi_sync_n) begin
            axi_seen <= 1'b1;
        end
    end

    // While the divider is held clk_axi stops, and this flop takes the reset on the first edge after it
    // restarts.
    always @(posedge clk_axi)
        axi_reset <= axi_reset_next;

`ifndef SYNTHESIS
    // The top's constraints take axi_reset_next to the control port's outputs over two clk cycles, since
    // it changes only on launch edges.
    reg next_before;
    reg launch_before = 1'b1;

    always @(posedge clk) begin
        next_before <= axi_reset_next;
        launch_before <= axi_launch;
        if (!launch_before)
            assert (axi_reset_next === next_before) else $error("axi_reset_next changed on a clk edge at which clk_axi rose");
    end
`endif

endmodule
