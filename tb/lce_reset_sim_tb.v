// Four-state power-up of lce_top in Icarus: no control output is unknown once its domain's reset has acted,
// and the control port offers nothing until it may respond
`timescale 1ns/1ps
module lce_reset_sim_tb;

    localparam HALF_PERIOD = 0.4717;
    localparam RELEASE_CYCLE = 24;
    localparam LATER_CYCLE = 64;
    localparam END_CYCLE = 200;
    localparam ID_ADDRESS = 16'h6000;
    localparam ID_VALUE = 32'h4C43_4501;

    // The core domain is in reset by the fourth edge.
    localparam CORE_KNOWN = 8;

    // The third edge holds the divider and sets axi_reset_next, as the synchronizers give 0 from the second.
    localparam CONTROL_KNOWN = 3;

    // s_axil_aclk edges that the control reset lasts at least after s_axil_aresetn has risen
    localparam RESET_EDGES = 4;

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;
    reg          s_axil_aresetn = 1'b0;
    reg  [15:0]  s_axil_araddr = 16'd0;
    reg          s_axil_arvalid = 1'b0;
    reg          s_axil_rready = 1'b1;

    wire         s_axis_tready;
    wire [127:0] m_axis_tdata;
    wire [15:0]  m_axis_tkeep;
    wire         m_axis_tuser;
    wire         m_axis_tlast;
    wire         m_axis_tvalid;
    wire         s_axil_aclk;
    wire         s_axil_awready;
    wire         s_axil_wready;
    wire [1:0]   s_axil_bresp;
    wire         s_axil_bvalid;
    wire         s_axil_arready;
    wire [31:0]  s_axil_rdata;
    wire [1:0]   s_axil_rresp;
    wire         s_axil_rvalid;
    wire [10:0]  scan_out;

    lce_top dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .s_axis_tdata   (64'd0),
        .s_axis_tkeep   (8'd0),
        .s_axis_tlast   (1'b0),
        .s_axis_tvalid  (1'b0),
        .s_axis_tready  (s_axis_tready),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tkeep   (m_axis_tkeep),
        .m_axis_tuser   (m_axis_tuser),
        .m_axis_tlast   (m_axis_tlast),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tready  (1'b1),
        .s_axil_aclk    (s_axil_aclk),
        .s_axil_aresetn (s_axil_aresetn),
        .s_axil_awaddr  (16'd0),
        .s_axil_awvalid (1'b0),
        .s_axil_awready (s_axil_awready),
        .s_axil_wdata   (32'd0),
        .s_axil_wstrb   (4'd0),
        .s_axil_wvalid  (1'b0),
        .s_axil_wready  (s_axil_wready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (1'b1),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (s_axil_rready),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (11'd0),
        .scan_out       (scan_out)
    );

    always #(HALF_PERIOD) clk = ~clk;

    // release order
    reg [8*8-1:0] order;
    integer core_release;
    integer control_release;
    integer cycle = 0;
    integer errors = 0;
    integer control_edges = 0;
    integer read_answers = 0;
    reg     read_sent = 1'b0;
    reg     read_taken = 1'b0;

    initial begin
        if (!$value$plusargs("order=%s", order))
            order = "together";
        core_release = RELEASE_CYCLE;
        control_release = RELEASE_CYCLE;
        if (order == "core")
            control_release = LATER_CYCLE;
        else if (order == "control")
            core_release = LATER_CYCLE;
        else if (order != "together") begin
            $display("unknown order %0s", order);
            errors = errors + 1;
        end
        $display("resets released: rst_n at cycle %0d, s_axil_aresetn at cycle %0d", core_release, control_release);
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (cycle + 1 == core_release)
            rst_n <= 1'b1;
        if (cycle + 1 == control_release)
            s_axil_aresetn <= 1'b1;
    end

    // Outputs just before each rising edge. A wrong value is reported once per run of equal values, with the
    // cycles that it lasted.
    localparam CHECKS = 10;

    reg [8*24-1:0] run_name [0:CHECKS-1];
    reg            run_value [0:CHECKS-1];
    reg            run_open [0:CHECKS-1];
    integer        run_first [0:CHECKS-1];
    integer        index;

    initial
        for (index = 0; index < CHECKS; index = index + 1)
            run_open[index] = 1'b0;

    task close_run(input integer check);
        if (run_open[check]) begin
            $display("ERROR cycles %0d to %0d: %0s is %b", run_first[check], cycle - 1, run_name[check],
                run_value[check]);
            run_open[check] = 1'b0;
        end
    endtask

    task report(input integer check, input [8*24-1:0] name, input value, input zero);
        if (value === 1'b0 || (value === 1'b1 && !zero)) begin
            close_run(check);
        end else begin
            errors = errors + 1;
            if (run_open[check] && run_value[check] !== value)
                close_run(check);
            if (!run_open[check]) begin
                run_open[check] = 1'b1;
                run_first[check] = cycle;
                run_name[check] = name;
                run_value[check] = value;
            end
        end
    endtask

    // The port's ready and valid outputs must be 0 until the port may first respond.
    wire port_closed = control_edges <= RESET_EDGES;

    always @(negedge clk) begin
        if (cycle >= CONTROL_KNOWN) begin
            report(0, "s_axil_aclk", s_axil_aclk, 1'b0);
            report(1, "s_axil_awready", s_axil_awready, port_closed);
            report(2, "s_axil_wready", s_axil_wready, port_closed);
            report(3, "s_axil_bvalid", s_axil_bvalid, port_closed);
            report(4, "s_axil_arready", s_axil_arready, port_closed);
            report(5, "s_axil_rvalid", s_axil_rvalid, port_closed);
        end
        if (cycle >= CORE_KNOWN) begin
            report(6, "s_axis_tready", s_axis_tready, 1'b0);
            report(7, "m_axis_tvalid", m_axis_tvalid, 1'b0);
            report(8, "m_axis_tlast", m_axis_tlast, 1'b0);
            report(9, "m_axis_tuser", m_axis_tuser, 1'b0);
        end
    end

    // One read of the ID register, on the values held before each edge. It is presented from the first
    // s_axil_aclk edge after s_axil_aresetn rises, so the port must hold it off until its reset ends.
    reg          snap_aresetn = 1'b0;
    reg          snap_arready = 1'b0;
    reg          snap_rvalid = 1'b0;
    reg  [1:0]   snap_rresp = 2'd0;
    reg  [31:0]  snap_rdata = 32'd0;

    always @(negedge clk) begin
        snap_aresetn <= s_axil_aresetn;
        snap_arready <= s_axil_arready;
        snap_rvalid <= s_axil_rvalid;
        snap_rresp <= s_axil_rresp;
        snap_rdata <= s_axil_rdata;
    end

    always @(posedge s_axil_aclk) begin
        // counted from the later of the release and the divider's restart
        if (snap_aresetn)
            control_edges = control_edges + 1;

        if (snap_rvalid && s_axil_rready) begin
            read_answers = read_answers + 1;
            if (!read_taken) begin
                errors = errors + 1;
                $display("ERROR cycle %0d: read answer before the read was taken", cycle);
            end
            if (snap_rresp !== 2'd0 || snap_rdata !== ID_VALUE) begin
                errors = errors + 1;
                $display("ERROR cycle %0d: ID read gave %h response %b", cycle, snap_rdata, snap_rresp);
            end
        end

        if (control_edges == 1 && !read_sent) begin
            s_axil_araddr <= ID_ADDRESS;
            s_axil_arvalid <= 1'b1;
            read_sent <= 1'b1;
        end else if (s_axil_arvalid && snap_arready) begin
            s_axil_arvalid <= 1'b0;
            read_taken = 1'b1;
        end
    end

    initial begin
        wait (cycle == END_CYCLE);
        for (index = 0; index < CHECKS; index = index + 1)
            close_run(index);
        if (read_answers != 1) begin
            errors = errors + 1;
            $display("ERROR: %0d answers to the ID read", read_answers);
        end
        if (errors == 0)
            $display("RESET SIM PASS (%0s)", order);
        else
            $display("RESET SIM FAIL (%0s): %0d errors", order, errors);
        $finish;
    end

endmodule
