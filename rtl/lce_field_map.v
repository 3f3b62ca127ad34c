// Field map: one 256x128 SRAM, row writes from three staged words and word 3, and template row lookups
module lce_field_map (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         cfg_valid,
    input  wire         cfg_write,
    input  wire [9:0]   cfg_addr,
    input  wire [31:0]  cfg_wdata,
    output reg          cfg_rvalid,
    output reg  [31:0]  cfg_rdata,

    output wire         lookup_busy,
    input  wire         lookup_request,
    input  wire [7:0]   lookup_template,
    output wire [127:0] lookup_row
);

    reg         access_valid;
    reg         access_write;
    reg  [9:0]  access_addr;
    reg  [31:0] access_wdata;
    reg  [31:0] staged0;
    reg  [31:0] staged1;
    reg  [31:0] staged2;
    reg         read_pending;
    reg  [1:0]  read_word;

    wire [127:0] read_data;

    // control access, registered at the port
    always @(posedge clk) begin
        if (rst)
            access_valid <= 1'b0;
        else
            access_valid <= cfg_valid;
    end

    // Kept apart from the spine stages' copies of the same inputs. Synthesis had merged them into lane
    // 2's copy, which then drove both this SRAM and slice 2 from 200 um away.
    (* keep *)
    always @(posedge clk) begin
        access_write <= cfg_write;
        access_addr <= cfg_addr;
        access_wdata <= cfg_wdata;
    end

    // staged words 0 to 2
    wire stage_write = access_valid && access_write && (access_addr[1:0] != 2'd3);
    wire stage0_clk;
    wire stage1_clk;
    wire stage2_clk;

    lce_clock_gate u_stage0_gate (
        .clk       (clk),
        .enable    (stage_write && access_addr[1:0] == 2'd0),
        .scan_en   (scan_en),
        .gated_clk (stage0_clk)
    );

    lce_clock_gate u_stage1_gate (
        .clk       (clk),
        .enable    (stage_write && access_addr[1:0] == 2'd1),
        .scan_en   (scan_en),
        .gated_clk (stage1_clk)
    );

    lce_clock_gate u_stage2_gate (
        .clk       (clk),
        .enable    (stage_write && access_addr[1:0] == 2'd2),
        .scan_en   (scan_en),
        .gated_clk (stage2_clk)
    );

    always @(posedge stage0_clk) begin
        staged0 <= access_wdata;
    end

    always @(posedge stage1_clk) begin
        staged1 <= access_wdata;
    end

    always @(posedge stage2_clk) begin
        staged2 <= access_wdata;
    end

    // a row write or a read takes the SRAM ahead of a lookup
    wire control_uses_ram = access_valid && (!access_write || access_addr[1:0] == 2'd3);

    assign lookup_busy = control_uses_ram;

    lce_sram_256x128 u_ram (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (control_uses_ram || lookup_request),
        .write      (control_uses_ram && access_write),
        .address    (control_uses_ram ? access_addr[9:2] : lookup_template),
        .write_data ({access_wdata, staged2, staged1, staged0}),
        .read_data  (read_data)
    );

    assign lookup_row = read_data;

    // read response, three cycles after the request
    always @(posedge clk) begin
        if (rst)
            read_pending <= 1'b0;
        else
            read_pending <= access_valid && !access_write;
    end

    always @(posedge clk) begin
        read_word <= access_addr[1:0];
    end

    always @(posedge clk) begin
        if (rst)
            cfg_rvalid <= 1'b0;
        else
            cfg_rvalid <= read_pending;
    end

    always @(posedge clk) begin
        if (read_pending)
            cfg_rdata <= read_data[32 * read_word +: 32];
    end

`ifndef SYNTHESIS
    // Checks start once a reset has been seen, since the state before it is arbitrary.
    reg reset_seen = 1'b0;

    always @(posedge clk)
        if (rst)
            reset_seen <= 1'b1;

    always @(posedge clk) begin
        if (!rst && reset_seen)
            assert (!(lookup_request && control_uses_ram)) else $error("field map lookup during a control access");
    end
`endif

endmodule
