// Control unit: AXI4-Lite slave on clk_axi, the control registers, the counters and table access.
// One access is handled at a time. Local registers answer at once; an access to the core domain is
// passed to the core side by a request toggle, issued there as one table access or counter read, and
// answered back by a response toggle. clk_axi is clk divided by two and its edges fall on clk edges,
// so both directions are timed paths and need no synchronizer. The core side changes what the port side
// reads only on clk edges at which clk_axi does not rise (axi_launch), so that the port side takes each
// value on the same edge in simulation and in the timed hardware. The core side answers SLVERR for an
// access that meets a core reset, and it takes the control reset too, so no response outlives it. The
// port's ready and valid outputs are held at 0 while the clk-side control reset register is set, which
// covers the first s_axil_aclk edges after the divider restarts, before the port's flops are cleared.
module lce_ctrl (
    input  wire         clk,
    input  wire         clk_axi,
    input  wire         core_reset,
    input  wire         axi_reset,
    input  wire         axi_reset_next,
    input  wire         axi_launch,

    // AXI4-Lite slave
    input  wire [15:0]  s_axil_awaddr,
    input  wire         s_axil_awvalid,
    output wire         s_axil_awready,
    input  wire [31:0]  s_axil_wdata,
    input  wire [3:0]   s_axil_wstrb,
    input  wire         s_axil_wvalid,
    output wire         s_axil_wready,
    output reg  [1:0]   s_axil_bresp,
    output wire         s_axil_bvalid,
    input  wire         s_axil_bready,
    input  wire [15:0]  s_axil_araddr,
    input  wire         s_axil_arvalid,
    output wire         s_axil_arready,
    output reg  [31:0]  s_axil_rdata,
    output reg  [1:0]   s_axil_rresp,
    output wire         s_axil_rvalid,
    input  wire         s_axil_rready,

    // Slice tables, writes to all four, reads from one
    output reg  [3:0]   cfg_valid,
    output reg          cfg_write,
    output reg  [12:0]  cfg_addr,
    output reg  [31:0]  cfg_wdata,
    input  wire [3:0]   cfg_rvalid,
    input  wire [127:0] cfg_rdata,

    // Field map
    output reg          fm_cfg_valid,
    output reg          fm_cfg_write,
    output reg  [9:0]   fm_cfg_addr,
    output reg  [31:0]  fm_cfg_wdata,
    input  wire         fm_cfg_rvalid,
    input  wire [31:0]  fm_cfg_rdata,

    // Statistics
    input  wire         stat_line,
    input  wire         stat_truncated,
    input  wire         stat_keep_error,
    input  wire         stat_record,
    input  wire         stat_unmatched,
    input  wire         stat_range_error,
    input  wire [7:0]   free_pages
);

    localparam IDLE = 3'd0;
    localparam ACCEPT = 3'd1;
    localparam DECODE = 3'd2;
    localparam WAIT = 3'd3;
    localparam RESPOND = 3'd4;

    localparam OKAY = 2'd0;
    localparam SLVERR = 2'd2;
    localparam DECERR = 2'd3;

    localparam ID = 32'h4C43_4501;

    // A write is answered this many core cycles after it is issued, by when it has passed the spine
    // stages and the slice's table port, so a core reset in that window still gets SLVERR.
    localparam WRITE_CYCLES = 4'd10;

    wire        control_reset;
    reg         port_awready;
    reg         port_wready;
    reg         port_bvalid;
    reg         port_arready;
    reg         port_rvalid;
    reg         core_reset_status;
    reg  [2:0]  phase;
    reg         access_write;
    reg  [15:0] access_address;
    reg  [31:0] access_data;
    reg  [3:0]  access_strobe;
    reg  [1:0]  slice_select;
    reg         request_toggle;
    reg         response_seen;

    wire        is_table;
    wire        is_class;
    wire        is_field;
    wire        is_id;
    wire        is_select;
    wire        is_status;
    wire        is_counter;
    wire        is_core;
    wire        decode_error;
    wire        strobe_error;
    wire        respond_now;
    wire        response_arrived;
    reg  [1:0]  local_code;
    reg  [31:0] local_data;
    wire        respond;
    wire [1:0]  respond_code;
    wire [31:0] respond_data;

    reg         request_seen;
    reg         busy;
    reg         busy_read;
    reg  [3:0]  wait_count;
    reg         response_toggle;
    reg         response_pending;
    wire        response_done;
    reg         response_error;
    reg  [31:0] response_data;
    wire        new_request;
    wire        read_returned;
    wire [31:0] read_return_data;
    reg  [31:0] counter_value;

    reg  [31:0] lines;
    reg  [31:0] records;
    reg  [31:0] unmatched;
    reg  [31:0] truncated;
    reg  [31:0] keep_errors;
    reg  [31:0] range_errors;

    // The ports close on the edge that the control reset is first taken
    assign control_reset = axi_reset | axi_reset_next;

    // Port outputs, held at 0 while the clk-side control reset register is set
    assign s_axil_awready = port_awready & ~axi_reset_next;
    assign s_axil_wready = port_wready & ~axi_reset_next;
    assign s_axil_bvalid = port_bvalid & ~axi_reset_next;
    assign s_axil_arready = port_arready & ~axi_reset_next;
    assign s_axil_rvalid = port_rvalid & ~axi_reset_next;

    // Address decode
    assign is_table = access_address[15:14] == 2'b00;
    assign is_class = access_address[15:7] == 9'h080;
    assign is_field = access_address[15:12] == 4'h5;
    assign is_id = access_address[15:2] == 14'h1800;
    assign is_select = access_address[15:2] == 14'h1801;
    assign is_status = access_address[15:2] == 14'h1802;
    assign is_counter = (access_address[15:6] == 10'h180) & (access_address[5:2] >= 4'd4) & (access_address[5:2] <= 4'd10);
    assign is_core = is_table | is_class | is_field | is_counter;
    assign decode_error = ~(is_core | is_id | is_select | is_status);
    assign strobe_error = access_write & (access_strobe != 4'hF);

    always @* begin
        if (decode_error)
            local_code = DECERR;
        else if (strobe_error)
            local_code = SLVERR;
        else
            local_code = OKAY;
        if (access_write || decode_error)
            local_data = 32'd0;
        else if (is_id)
            local_data = ID;
        else if (is_select)
            local_data = {30'd0, slice_select};
        else
            local_data = {31'd0, core_reset_status};
    end

    // Accesses answered without the core domain
    assign respond_now = (phase == DECODE) & (decode_error | strobe_error | ~is_core);
    assign response_arrived = (phase == WAIT) & (response_toggle != response_seen);
    assign respond = respond_now | response_arrived;
    assign respond_code = respond_now ? local_code : (response_error ? SLVERR : OKAY);
    assign respond_data = respond_now ? local_data : response_data;

    // Handshake and sequence
    always @(posedge clk_axi) begin
        if (control_reset) begin
            phase <= IDLE;
            port_awready <= 1'b0;
            port_wready <= 1'b0;
            port_arready <= 1'b0;
            request_toggle <= 1'b0;
            response_seen <= 1'b0;
            slice_select <= 2'd0;
        end else begin
            case (phase)
                IDLE: begin
                    if (s_axil_awvalid && s_axil_wvalid) begin
                        port_awready <= 1'b1;
                        port_wready <= 1'b1;
                        phase <= ACCEPT;
                    end else if (s_axil_arvalid) begin
                        port_arready <= 1'b1;
                        phase <= ACCEPT;
                    end
                end
                ACCEPT: begin
                    port_awready <= 1'b0;
                    port_wready <= 1'b0;
                    port_arready <= 1'b0;
                    phase <= DECODE;
                end
                DECODE: begin
                    if (respond_now) begin
                        phase <= RESPOND;
                        if (access_write && is_select && !strobe_error)
                            slice_select <= access_data[1:0];
                    end else begin
                        request_toggle <= ~request_toggle;
                        phase <= WAIT;
                    end
                end
                WAIT: begin
                    if (response_arrived) begin
                        response_seen <= response_toggle;
                        phase <= RESPOND;
                    end
                end
                default: begin
                    if ((port_bvalid && s_axil_bready) || (port_rvalid && s_axil_rready))
                        phase <= IDLE;
                end
            endcase
        end
    end

    always @(posedge clk_axi) begin
        if (phase == ACCEPT) begin
            access_write <= port_awready;
            access_address <= port_awready ? s_axil_awaddr : s_axil_araddr;
            access_data <= s_axil_wdata;
            access_strobe <= s_axil_wstrb;
        end
    end

    // Responses
    always @(posedge clk_axi) begin
        if (control_reset) begin
            port_bvalid <= 1'b0;
            port_rvalid <= 1'b0;
        end else begin
            if (respond && access_write)
                port_bvalid <= 1'b1;
            else if (s_axil_bready)
                port_bvalid <= 1'b0;
            if (respond && !access_write)
                port_rvalid <= 1'b1;
            else if (s_axil_rready)
                port_rvalid <= 1'b0;
        end
    end

    always @(posedge clk_axi) begin
        if (respond) begin
            s_axil_bresp <= respond_code;
            s_axil_rresp <= respond_code;
            s_axil_rdata <= respond_data;
        end
    end

    // Core side
    assign new_request = request_toggle != request_seen;
    assign read_returned = is_field ? fm_cfg_rvalid : cfg_rvalid[slice_select];
    assign read_return_data = is_field ? fm_cfg_rdata : cfg_rdata[32 * slice_select +: 32];

    always @* begin
        case (access_address[5:2])
            4'd4: counter_value = lines;
            4'd5: counter_value = records;
            4'd6: counter_value = unmatched;
            4'd7: counter_value = truncated;
            4'd8: counter_value = keep_errors;
            4'd9: counter_value = range_errors;
            default: counter_value = {24'd0, free_pages};
        endcase
    end

    // A response is ready on the core side when a counter read or an access in a core reset is taken, or
    // when the access in flight ends. The toggle passes it to the port side on the same edge if that is a
    // launch edge, or else on the next one.
    assign response_done = (new_request && !busy && (core_reset || is_counter))
        || (busy && (core_reset || (busy_read && read_returned) || (!busy_read && wait_count == 4'd0)));

    always @(posedge clk) begin
        if (control_reset) begin
            request_seen <= 1'b0;
            busy <= 1'b0;
            response_toggle <= 1'b0;
            response_pending <= 1'b0;
            cfg_valid <= 4'd0;
            fm_cfg_valid <= 1'b0;
        end else begin
            cfg_valid <= 4'd0;
            fm_cfg_valid <= 1'b0;
            if (new_request && !busy) begin
                request_seen <= request_toggle;
                if (!core_reset && !is_counter) begin
                    busy <= 1'b1;
                    if (is_field)
                        fm_cfg_valid <= 1'b1;
                    else if (access_write)
                        cfg_valid <= 4'hF;
                    else
                        cfg_valid <= 4'd1 << slice_select;
                end
            end else if (response_done) begin
                busy <= 1'b0;
            end
            if ((response_done || response_pending) && axi_launch) begin
                response_toggle <= ~response_toggle;
                response_pending <= 1'b0;
            end else if (response_done) begin
                response_pending <= 1'b1;
            end
        end
    end

    // The core reset as the status register shows it, taken on launch edges
    always @(posedge clk)
        if (axi_launch)
            core_reset_status <= core_reset;

    always @(posedge clk) begin
        if (new_request && !busy) begin
            busy_read <= ~access_write;
            wait_count <= WRITE_CYCLES;
            response_error <= core_reset;
            response_data <= (core_reset || access_write) ? 32'd0 : counter_value;
        end else if (busy) begin
            wait_count <= wait_count - 4'd1;
            response_error <= core_reset;
            response_data <= (core_reset || !busy_read) ? 32'd0 : read_return_data;
        end
    end

    // Table access fields
    always @(posedge clk) begin
        if (new_request && !busy) begin
            cfg_write <= access_write;
            cfg_addr <= is_class ? {8'h80, access_address[6:2]} : {1'b0, access_address[13:2]};
            cfg_wdata <= access_data;
            fm_cfg_write <= access_write;
            fm_cfg_addr <= access_address[11:2];
            fm_cfg_wdata <= access_data;
        end
    end

    // Counters, cleared by the core reset only
    always @(posedge clk) begin
        if (core_reset) begin
            lines <= 32'd0;
            records <= 32'd0;
            unmatched <= 32'd0;
            truncated <= 32'd0;
            keep_errors <= 32'd0;
            range_errors <= 32'd0;
        end else begin
            lines <= lines + {31'd0, stat_line};
            records <= records + {31'd0, stat_record};
            unmatched <= unmatched + {31'd0, stat_unmatched};
            truncated <= truncated + {31'd0, stat_truncated};
            keep_errors <= keep_errors + {31'd0, stat_keep_error};
            range_errors <= range_errors + {31'd0, stat_range_error};
        end
    end

`ifndef SYNTHESIS
    // The top's constraints take slice_select into the core side as a multicycle path of two clk
    // cycles: at no clk edge that may capture a value computed from it (a new request, or busy) has it
    // changed at the clk edge before.
    reg [1:0] select_before;
    reg reset_seen = 1'b0;

    always @(posedge clk)
        if (control_reset)
            reset_seen <= 1'b1;

    always @(posedge clk) begin
        select_before <= slice_select;
        if (reset_seen && !control_reset && (new_request || busy))
            assert (slice_select == select_before) else $error("slice_select read on the core side one clk cycle after it changed");
    end

    // The top's constraints take axi_reset_next to the port's ready and valid outputs over two clk cycles:
    // when it falls, the flops behind them are already 0, so no output changes with it.
    reg next_before = 1'b0;

    always @(posedge clk) begin
        next_before <= axi_reset_next;
        if (next_before === 1'b1 && axi_reset_next === 1'b0)
            assert ({port_awready, port_wready, port_bvalid, port_arready, port_rvalid} === 5'd0)
                else $error("the control port opened with a ready or valid flop at 1");
    end

    // What the port side reads from the core side changes only on launch edges, or on an edge at which
    // the control reset clears both sides
    reg [1:0] crossing_before;
    reg launch_before = 1'b1;
    reg control_reset_before = 1'b1;

    always @(posedge clk) begin
        crossing_before <= {response_toggle, core_reset_status};
        launch_before <= axi_launch;
        control_reset_before <= control_reset;
        if (reset_seen && !launch_before && !control_reset_before)
            assert ({response_toggle, core_reset_status} === crossing_before)
                else $error("the response toggle or the core reset status changed on a clk edge at which clk_axi rose");
    end
`endif

endmodule
