// Amagasaki-LCE log classifier, top level with four match slices
module lce_top (
    input  wire         clk,
    input  wire         rst_n,

    // Lines in
    input  wire [63:0]  s_axis_tdata,
    input  wire [7:0]   s_axis_tkeep,
    input  wire         s_axis_tlast,
    input  wire         s_axis_tvalid,
    output wire         s_axis_tready,

    // Records out
    output wire [127:0] m_axis_tdata,
    output wire [15:0]  m_axis_tkeep,
    output wire         m_axis_tuser,
    output wire         m_axis_tlast,
    output wire         m_axis_tvalid,
    input  wire         m_axis_tready,

    // Control
    output wire         s_axil_aclk,
    input  wire         s_axil_aresetn,
    input  wire [15:0]  s_axil_awaddr,
    input  wire         s_axil_awvalid,
    output wire         s_axil_awready,
    input  wire [31:0]  s_axil_wdata,
    input  wire [3:0]   s_axil_wstrb,
    input  wire         s_axil_wvalid,
    output wire         s_axil_wready,
    output wire [1:0]   s_axil_bresp,
    output wire         s_axil_bvalid,
    input  wire         s_axil_bready,
    input  wire [15:0]  s_axil_araddr,
    input  wire         s_axil_arvalid,
    output wire         s_axil_arready,
    output wire [31:0]  s_axil_rdata,
    output wire [1:0]   s_axil_rresp,
    output wire         s_axil_rvalid,
    input  wire         s_axil_rready,

    // Test
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [10:0]  scan_in,
    output wire [10:0]  scan_out
);

    // The slice is hardened with its own default, so the top repeats the value instead of passing it down.
    localparam SLICE_CONTEXTS = 12;

    // Clocks and resets
    wire         clk_axi;
    wire         core_reset_next;
    wire         core_reset;
    wire         axi_reset_next;
    wire         axi_reset;
    wire         axi_launch;

    // Control
    wire [3:0]   cfg_valid;
    wire         cfg_write;
    wire [12:0]  cfg_addr;
    wire [31:0]  cfg_wdata;
    wire [3:0]   cfg_rvalid;
    wire [127:0] cfg_rdata;
    wire         fm_cfg_valid;
    wire         fm_cfg_write;
    wire [9:0]   fm_cfg_addr;
    wire [31:0]  fm_cfg_wdata;
    wire         fm_cfg_rvalid;
    wire [31:0]  fm_cfg_rdata;
    wire         stat_line;
    wire         stat_truncated;
    wire         stat_keep_error;
    wire         stat_record;
    wire         stat_unmatched;
    wire         stat_range_error;

    // Pages and line buffer
    wire         alloc_valid;
    wire [6:0]   alloc_page;
    wire         alloc_take;
    wire         link_write_valid;
    wire [6:0]   link_write_page;
    wire [6:0]   link_write_next;
    wire         release_valid;
    wire [6:0]   release_page;
    wire [6:0]   link_page;
    wire [6:0]   link_next;
    wire [3:0]   feed_link_valid;
    wire [27:0]  feed_link_page;
    wire [3:0]   feed_link_return;
    wire [6:0]   feed_link_next;
    wire [7:0]   free_pages;
    wire         write_valid;
    wire [8:0]   write_address;
    wire [255:0] write_data;
    wire [3:0]   feed_read_valid;
    wire [35:0]  feed_read_address;
    wire [7:0]   feed_read_lane;
    wire [3:0]   feed_read_ready;
    wire [63:0]  feed_data_even;
    wire [63:0]  feed_data_odd;
    wire         lb_read_valid;
    wire         lb_read_ready;
    wire [8:0]   lb_read_address;
    wire [255:0] lb_read_data;
    wire         lb_read_data_valid;

    // Lines and contexts
    wire         line_valid;
    wire         line_ready;
    wire [35:0]  line_descriptor;
    wire [3:0]   start_valid;
    wire [3:0]   start_context;
    wire [6:0]   start_page;
    wire [10:0]  start_length;
    wire [1:0]   desc_slice;
    wire [3:0]   desc_context;
    wire [35:0]  desc_data;
    wire         free_valid;
    wire [1:0]   free_slice;
    wire [3:0]   free_context;

    // Feeders to spine stages
    wire [3:0]   feed_valid;
    wire [15:0]  feed_context;
    wire [3:0]   feed_first;
    wire [3:0]   feed_last;
    wire [15:0]  feed_count;
    wire [255:0] feed_data;
    wire [3:0]   credit_valid;
    wire [15:0]  credit_context;

    // Results
    wire [3:0]   result_valid;
    wire [15:0]  result_context;
    wire [3:0]   result_match;
    wire [31:0]  result_template;
    wire [703:0] result_bound;
    wire [3:0]   result_ready;
    wire         job_valid;
    wire         job_ready;
    wire         job_match;
    wire [7:0]   job_template;
    wire [175:0] job_bound;
    wire [35:0]  job_descriptor;
    wire         beat_valid;
    wire         beat_ready;
    wire [127:0] beat_data;
    wire [15:0]  beat_keep;
    wire         beat_user;
    wire         beat_last;

    // Spine stages to slices
    wire [3:0]   slice_rst;
    wire [3:0]   slice_feed_valid;
    wire [15:0]  slice_feed_context;
    wire [3:0]   slice_feed_first;
    wire [3:0]   slice_feed_last;
    wire [15:0]  slice_feed_count;
    wire [255:0] slice_feed_data;
    wire [3:0]   slice_credit_valid;
    wire [15:0]  slice_credit_context;
    wire [3:0]   slice_cfg_valid;
    wire [3:0]   slice_cfg_write;
    wire [51:0]  slice_cfg_addr;
    wire [127:0] slice_cfg_wdata;
    wire [3:0]   slice_cfg_rvalid;
    wire [127:0] slice_cfg_rdata;
    wire [3:0]   slice_result_valid;
    wire [15:0]  slice_result_context;
    wire [3:0]   slice_result_match;
    wire [31:0]  slice_result_template;
    wire [703:0] slice_result_bound;
    wire [3:0]   slice_result_ready;
    wire [7:0]   slice_scan_out;

    lce_clock_reset u_clock_reset (
        .clk             (clk),
        .test_mode       (test_mode),
        .rst_n           (rst_n),
        .s_axil_aresetn  (s_axil_aresetn),
        .clk_axi         (clk_axi),
        .axi_launch      (axi_launch),
        .core_reset_next (core_reset_next),
        .core_reset      (core_reset),
        .axi_reset_next  (axi_reset_next),
        .axi_reset       (axi_reset)
    );

    assign s_axil_aclk = clk_axi;

    lce_ctrl u_ctrl (
        .clk              (clk),
        .clk_axi          (clk_axi),
        .core_reset       (core_reset),
        .axi_reset        (axi_reset),
        .axi_reset_next   (axi_reset_next),
        .axi_launch       (axi_launch),
        .s_axil_awaddr    (s_axil_awaddr),
        .s_axil_awvalid   (s_axil_awvalid),
        .s_axil_awready   (s_axil_awready),
        .s_axil_wdata     (s_axil_wdata),
        .s_axil_wstrb     (s_axil_wstrb),
        .s_axil_wvalid    (s_axil_wvalid),
        .s_axil_wready    (s_axil_wready),
        .s_axil_bresp     (s_axil_bresp),
        .s_axil_bvalid    (s_axil_bvalid),
        .s_axil_bready    (s_axil_bready),
        .s_axil_araddr    (s_axil_araddr),
        .s_axil_arvalid   (s_axil_arvalid),
        .s_axil_arready   (s_axil_arready),
        .s_axil_rdata     (s_axil_rdata),
        .s_axil_rresp     (s_axil_rresp),
        .s_axil_rvalid    (s_axil_rvalid),
        .s_axil_rready    (s_axil_rready),
        .cfg_valid        (cfg_valid),
        .cfg_write        (cfg_write),
        .cfg_addr         (cfg_addr),
        .cfg_wdata        (cfg_wdata),
        .cfg_rvalid       (cfg_rvalid),
        .cfg_rdata        (cfg_rdata),
        .fm_cfg_valid     (fm_cfg_valid),
        .fm_cfg_write     (fm_cfg_write),
        .fm_cfg_addr      (fm_cfg_addr),
        .fm_cfg_wdata     (fm_cfg_wdata),
        .fm_cfg_rvalid    (fm_cfg_rvalid),
        .fm_cfg_rdata     (fm_cfg_rdata),
        .stat_line        (stat_line),
        .stat_truncated   (stat_truncated),
        .stat_keep_error  (stat_keep_error),
        .stat_record      (stat_record),
        .stat_unmatched   (stat_unmatched),
        .stat_range_error (stat_range_error),
        .free_pages       (free_pages)
    );

    lce_line_in u_line_in (
        .clk              (clk),
        .rst              (core_reset),
        .rst_next         (core_reset_next),
        .scan_en          (scan_en),
        .s_axis_tdata     (s_axis_tdata),
        .s_axis_tkeep     (s_axis_tkeep),
        .s_axis_tlast     (s_axis_tlast),
        .s_axis_tvalid    (s_axis_tvalid),
        .s_axis_tready    (s_axis_tready),
        .alloc_valid      (alloc_valid),
        .alloc_page       (alloc_page),
        .alloc_take       (alloc_take),
        .link_write_valid (link_write_valid),
        .link_write_page  (link_write_page),
        .link_write_next  (link_write_next),
        .write_valid      (write_valid),
        .write_address    (write_address),
        .write_data       (write_data),
        .line_valid       (line_valid),
        .line_ready       (line_ready),
        .line_descriptor  (line_descriptor),
        .stat_line        (stat_line),
        .stat_truncated   (stat_truncated),
        .stat_keep_error  (stat_keep_error)
    );

    lce_page_pool u_page_pool (
        .clk              (clk),
        .rst              (core_reset),
        .scan_en          (scan_en),
        .alloc_valid      (alloc_valid),
        .alloc_page       (alloc_page),
        .alloc_take       (alloc_take),
        .link_write_valid (link_write_valid),
        .link_write_page  (link_write_page),
        .link_write_next  (link_write_next),
        .release_valid    (release_valid),
        .release_page     (release_page),
        .link_page        (link_page),
        .link_next        (link_next),
        .feed_link_valid  (feed_link_valid),
        .feed_link_page   (feed_link_page),
        .feed_link_return (feed_link_return),
        .feed_link_next   (feed_link_next),
        .free_pages       (free_pages)
    );

    lce_line_buffer u_line_buffer (
        .clk                (clk),
        .rst                (core_reset),
        .scan_en            (scan_en),
        .write_valid        (write_valid),
        .write_address      (write_address),
        .write_data         (write_data),
        .feed_read_valid    (feed_read_valid),
        .feed_read_address  (feed_read_address),
        .feed_read_lane     (feed_read_lane),
        .feed_read_ready    (feed_read_ready),
        .feed_data_even     (feed_data_even),
        .feed_data_odd      (feed_data_odd),
        .lb_read_valid      (lb_read_valid),
        .lb_read_ready      (lb_read_ready),
        .lb_read_address    (lb_read_address),
        .lb_read_data       (lb_read_data),
        .lb_read_data_valid (lb_read_data_valid)
    );

    lce_dealer #(
        .CONTEXTS (SLICE_CONTEXTS)
    ) u_dealer (
        .clk             (clk),
        .rst             (core_reset),
        .scan_en         (scan_en),
        .line_valid      (line_valid),
        .line_ready      (line_ready),
        .line_descriptor (line_descriptor),
        .start_valid     (start_valid),
        .start_context   (start_context),
        .start_page      (start_page),
        .start_length    (start_length),
        .desc_slice      (desc_slice),
        .desc_context    (desc_context),
        .desc_data       (desc_data),
        .free_valid      (free_valid),
        .free_slice      (free_slice),
        .free_context    (free_context)
    );

    // Feeder and spine stage of each slice
    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : lanes
            lce_feeder #(
                .CONTEXTS (SLICE_CONTEXTS)
            ) u_feeder (
                .clk            (clk),
                .rst            (core_reset),
                .scan_en        (scan_en),
                .start_valid    (start_valid[k]),
                .start_context  (start_context),
                .start_page     (start_page),
                .start_length   (start_length),
                .read_valid     (feed_read_valid[k]),
                .read_address   (feed_read_address[9 * k +: 9]),
                .read_lane      (feed_read_lane[2 * k +: 2]),
                .read_ready     (feed_read_ready[k]),
                .read_data_even (feed_data_even),
                .read_data_odd  (feed_data_odd),
                .link_valid     (feed_link_valid[k]),
                .link_page      (feed_link_page[7 * k +: 7]),
                .link_return    (feed_link_return[k]),
                .link_next      (feed_link_next),
                .credit_valid   (credit_valid[k]),
                .credit_context (credit_context[4 * k +: 4]),
                .feed_valid     (feed_valid[k]),
                .feed_context   (feed_context[4 * k +: 4]),
                .feed_first     (feed_first[k]),
                .feed_last      (feed_last[k]),
                .feed_count     (feed_count[4 * k +: 4]),
                .feed_data      (feed_data[64 * k +: 64])
            );

            lce_spine_stage u_spine_stage (
                .clk                   (clk),
                .rst                   (core_reset),
                .scan_en               (scan_en),
                .reset_next            (core_reset_next),
                .slice_rst             (slice_rst[k]),
                .feed_valid            (feed_valid[k]),
                .feed_context          (feed_context[4 * k +: 4]),
                .feed_first            (feed_first[k]),
                .feed_last             (feed_last[k]),
                .feed_count            (feed_count[4 * k +: 4]),
                .feed_data             (feed_data[64 * k +: 64]),
                .slice_feed_valid      (slice_feed_valid[k]),
                .slice_feed_context    (slice_feed_context[4 * k +: 4]),
                .slice_feed_first      (slice_feed_first[k]),
                .slice_feed_last       (slice_feed_last[k]),
                .slice_feed_count      (slice_feed_count[4 * k +: 4]),
                .slice_feed_data       (slice_feed_data[64 * k +: 64]),
                .slice_credit_valid    (slice_credit_valid[k]),
                .slice_credit_context  (slice_credit_context[4 * k +: 4]),
                .credit_valid          (credit_valid[k]),
                .credit_context        (credit_context[4 * k +: 4]),
                .cfg_valid             (cfg_valid[k]),
                .cfg_write             (cfg_write),
                .cfg_addr              (cfg_addr),
                .cfg_wdata             (cfg_wdata),
                .slice_cfg_valid       (slice_cfg_valid[k]),
                .slice_cfg_write       (slice_cfg_write[k]),
                .slice_cfg_addr        (slice_cfg_addr[13 * k +: 13]),
                .slice_cfg_wdata       (slice_cfg_wdata[32 * k +: 32]),
                .slice_cfg_rvalid      (slice_cfg_rvalid[k]),
                .slice_cfg_rdata       (slice_cfg_rdata[32 * k +: 32]),
                .cfg_rvalid            (cfg_rvalid[k]),
                .cfg_rdata             (cfg_rdata[32 * k +: 32]),
                .slice_result_valid    (slice_result_valid[k]),
                .slice_result_context  (slice_result_context[4 * k +: 4]),
                .slice_result_match    (slice_result_match[k]),
                .slice_result_template (slice_result_template[8 * k +: 8]),
                .slice_result_bound    (slice_result_bound[176 * k +: 176]),
                .slice_result_ready    (slice_result_ready[k]),
                .result_valid          (result_valid[k]),
                .result_context        (result_context[4 * k +: 4]),
                .result_match          (result_match[k]),
                .result_template       (result_template[8 * k +: 8]),
                .result_bound          (result_bound[176 * k +: 176]),
                .result_ready          (result_ready[k])
            );
        end
    endgenerate

    // Match slices: 0 south-west, 1 south-east, 2 north-west, 3 north-east
    lce_slice u_slice0 (
        .clk             (clk),
        .rst             (slice_rst[0]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[1:0]),
        .scan_out        (slice_scan_out[1:0]),
        .feed_valid      (slice_feed_valid[0]),
        .feed_context    (slice_feed_context[3:0]),
        .feed_first      (slice_feed_first[0]),
        .feed_last       (slice_feed_last[0]),
        .feed_count      (slice_feed_count[3:0]),
        .feed_data       (slice_feed_data[63:0]),
        .credit_valid    (slice_credit_valid[0]),
        .credit_context  (slice_credit_context[3:0]),
        .result_valid    (slice_result_valid[0]),
        .result_context  (slice_result_context[3:0]),
        .result_match    (slice_result_match[0]),
        .result_template (slice_result_template[7:0]),
        .result_bound    (slice_result_bound[175:0]),
        .result_ready    (slice_result_ready[0]),
        .cfg_valid       (slice_cfg_valid[0]),
        .cfg_write       (slice_cfg_write[0]),
        .cfg_addr        (slice_cfg_addr[12:0]),
        .cfg_wdata       (slice_cfg_wdata[31:0]),
        .cfg_rvalid      (slice_cfg_rvalid[0]),
        .cfg_rdata       (slice_cfg_rdata[31:0])
    );

    lce_slice u_slice1 (
        .clk             (clk),
        .rst             (slice_rst[1]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[3:2]),
        .scan_out        (slice_scan_out[3:2]),
        .feed_valid      (slice_feed_valid[1]),
        .feed_context    (slice_feed_context[7:4]),
        .feed_first      (slice_feed_first[1]),
        .feed_last       (slice_feed_last[1]),
        .feed_count      (slice_feed_count[7:4]),
        .feed_data       (slice_feed_data[127:64]),
        .credit_valid    (slice_credit_valid[1]),
        .credit_context  (slice_credit_context[7:4]),
        .result_valid    (slice_result_valid[1]),
        .result_context  (slice_result_context[7:4]),
        .result_match    (slice_result_match[1]),
        .result_template (slice_result_template[15:8]),
        .result_bound    (slice_result_bound[351:176]),
        .result_ready    (slice_result_ready[1]),
        .cfg_valid       (slice_cfg_valid[1]),
        .cfg_write       (slice_cfg_write[1]),
        .cfg_addr        (slice_cfg_addr[25:13]),
        .cfg_wdata       (slice_cfg_wdata[63:32]),
        .cfg_rvalid      (slice_cfg_rvalid[1]),
        .cfg_rdata       (slice_cfg_rdata[63:32])
    );

    lce_slice u_slice2 (
        .clk             (clk),
        .rst             (slice_rst[2]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[5:4]),
        .scan_out        (slice_scan_out[5:4]),
        .feed_valid      (slice_feed_valid[2]),
        .feed_context    (slice_feed_context[11:8]),
        .feed_first      (slice_feed_first[2]),
        .feed_last       (slice_feed_last[2]),
        .feed_count      (slice_feed_count[11:8]),
        .feed_data       (slice_feed_data[191:128]),
        .credit_valid    (slice_credit_valid[2]),
        .credit_context  (slice_credit_context[11:8]),
        .result_valid    (slice_result_valid[2]),
        .result_context  (slice_result_context[11:8]),
        .result_match    (slice_result_match[2]),
        .result_template (slice_result_template[23:16]),
        .result_bound    (slice_result_bound[527:352]),
        .result_ready    (slice_result_ready[2]),
        .cfg_valid       (slice_cfg_valid[2]),
        .cfg_write       (slice_cfg_write[2]),
        .cfg_addr        (slice_cfg_addr[38:26]),
        .cfg_wdata       (slice_cfg_wdata[95:64]),
        .cfg_rvalid      (slice_cfg_rvalid[2]),
        .cfg_rdata       (slice_cfg_rdata[95:64])
    );

    lce_slice u_slice3 (
        .clk             (clk),
        .rst             (slice_rst[3]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[7:6]),
        .scan_out        (slice_scan_out[7:6]),
        .feed_valid      (slice_feed_valid[3]),
        .feed_context    (slice_feed_context[15:12]),
        .feed_first      (slice_feed_first[3]),
        .feed_last       (slice_feed_last[3]),
        .feed_count      (slice_feed_count[15:12]),
        .feed_data       (slice_feed_data[255:192]),
        .credit_valid    (slice_credit_valid[3]),
        .credit_context  (slice_credit_context[15:12]),
        .result_valid    (slice_result_valid[3]),
        .result_context  (slice_result_context[15:12]),
        .result_match    (slice_result_match[3]),
        .result_template (slice_result_template[31:24]),
        .result_bound    (slice_result_bound[703:528]),
        .result_ready    (slice_result_ready[3]),
        .cfg_valid       (slice_cfg_valid[3]),
        .cfg_write       (slice_cfg_write[3]),
        .cfg_addr        (slice_cfg_addr[51:39]),
        .cfg_wdata       (slice_cfg_wdata[127:96]),
        .cfg_rvalid      (slice_cfg_rvalid[3]),
        .cfg_rdata       (slice_cfg_rdata[127:96])
    );

    // Results, extraction and records
    lce_result_arb u_result_arb (
        .clk             (clk),
        .rst             (core_reset),
        .result_valid    (result_valid),
        .result_context  (result_context),
        .result_match    (result_match),
        .result_template (result_template),
        .result_bound    (result_bound),
        .result_ready    (result_ready),
        .desc_slice      (desc_slice),
        .desc_context    (desc_context),
        .desc_data       (desc_data),
        .free_valid      (free_valid),
        .free_slice      (free_slice),
        .free_context    (free_context),
        .job_valid       (job_valid),
        .job_ready       (job_ready),
        .job_match       (job_match),
        .job_template    (job_template),
        .job_bound       (job_bound),
        .job_descriptor  (job_descriptor)
    );

    lce_extract u_extract (
        .clk                (clk),
        .rst                (core_reset),
        .scan_en            (scan_en),
        .job_valid          (job_valid),
        .job_ready          (job_ready),
        .job_match          (job_match),
        .job_template       (job_template),
        .job_bound          (job_bound),
        .job_descriptor     (job_descriptor),
        .link_page          (link_page),
        .link_next          (link_next),
        .release_valid      (release_valid),
        .release_page       (release_page),
        .lb_read_valid      (lb_read_valid),
        .lb_read_ready      (lb_read_ready),
        .lb_read_address    (lb_read_address),
        .lb_read_data       (lb_read_data),
        .lb_read_data_valid (lb_read_data_valid),
        .fm_cfg_valid       (fm_cfg_valid),
        .fm_cfg_write       (fm_cfg_write),
        .fm_cfg_addr        (fm_cfg_addr),
        .fm_cfg_wdata       (fm_cfg_wdata),
        .fm_cfg_rvalid      (fm_cfg_rvalid),
        .fm_cfg_rdata       (fm_cfg_rdata),
        .stat_record        (stat_record),
        .stat_unmatched     (stat_unmatched),
        .stat_range_error   (stat_range_error),
        .beat_valid         (beat_valid),
        .beat_ready         (beat_ready),
        .beat_data          (beat_data),
        .beat_keep          (beat_keep),
        .beat_user          (beat_user),
        .beat_last          (beat_last)
    );

    lce_record_out u_record_out (
        .clk           (clk),
        .rst           (core_reset),
        .rst_next      (core_reset_next),
        .beat_valid    (beat_valid),
        .beat_ready    (beat_ready),
        .beat_data     (beat_data),
        .beat_keep     (beat_keep),
        .beat_user     (beat_user),
        .beat_last     (beat_last),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tkeep  (m_axis_tkeep),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready)
    );

    // Scan chains 0 to 7 run through the slices; the top's own chains are stitched in the flow
    assign scan_out = {3'b000, slice_scan_out};

endmodule
