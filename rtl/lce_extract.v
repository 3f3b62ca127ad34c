// Extractor: field map, field ranges, line reads and page release, and the crossbar that packs the fields
// into record beats
module lce_extract (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         job_valid,
    output wire         job_ready,
    input  wire         job_match,
    input  wire [7:0]   job_template,
    input  wire [175:0] job_bound,
    input  wire [35:0]  job_descriptor,

    output wire [6:0]   link_page,
    input  wire [6:0]   link_next,
    output wire         release_valid,
    output wire [6:0]   release_page,

    output wire         lb_read_valid,
    input  wire         lb_read_ready,
    output wire [8:0]   lb_read_address,
    input  wire [255:0] lb_read_data,
    input  wire         lb_read_data_valid,

    input  wire         fm_cfg_valid,
    input  wire         fm_cfg_write,
    input  wire [9:0]   fm_cfg_addr,
    input  wire [31:0]  fm_cfg_wdata,
    output wire         fm_cfg_rvalid,
    output wire [31:0]  fm_cfg_rdata,

    output wire         stat_record,
    output wire         stat_unmatched,
    output wire         stat_range_error,

    output wire         beat_valid,
    input  wire         beat_ready,
    output wire [127:0] beat_data,
    output wire [15:0]  beat_keep,
    output wire         beat_user,
    output wire         beat_last
);

    wire         map_busy;
    wire         map_request;
    wire [7:0]   map_template;
    wire [127:0] map_row;

    wire         walk_valid;
    wire         walk_ready;
    wire [6:0]   walk_page;
    wire [10:0]  walk_length;

    wire         record_valid;
    wire         record_free;
    wire [255:0] record_header;
    wire [175:0] record_start;
    wire [175:0] record_end;
    wire [10:0]  record_length;
    wire [10:0]  record_total;

    wire         word_valid;
    wire         word_half;
    wire [127:0] word_data;
    wire         word_pop;

    wire         advance;
    wire         token_valid;
    wire         token_header;
    wire         token_first;
    wire [127:0] token_data;
    wire [15:0]  token_mask;
    wire [63:0]  token_shift;
    wire [4:0]   token_count;
    wire [10:0]  token_total;

    lce_field_map u_field_map (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .cfg_valid       (fm_cfg_valid),
        .cfg_write       (fm_cfg_write),
        .cfg_addr        (fm_cfg_addr),
        .cfg_wdata       (fm_cfg_wdata),
        .cfg_rvalid      (fm_cfg_rvalid),
        .cfg_rdata       (fm_cfg_rdata),
        .lookup_busy     (map_busy),
        .lookup_request  (map_request),
        .lookup_template (map_template),
        .lookup_row      (map_row)
    );

    lce_field_range u_field_range (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .job_valid      (job_valid),
        .job_ready      (job_ready),
        .job_match      (job_match),
        .job_template   (job_template),
        .job_bound      (job_bound),
        .job_descriptor (job_descriptor),
        .map_busy       (map_busy),
        .map_request    (map_request),
        .map_template   (map_template),
        .map_row        (map_row),
        .walk_valid     (walk_valid),
        .walk_ready     (walk_ready),
        .walk_page      (walk_page),
        .walk_length    (walk_length),
        .record_valid   (record_valid),
        .record_free    (record_free),
        .record_header  (record_header),
        .record_start   (record_start),
        .record_end     (record_end),
        .record_length  (record_length),
        .record_total   (record_total)
    );

    lce_line_reader u_line_reader (
        .clk                (clk),
        .rst                (rst),
        .scan_en            (scan_en),
        .walk_valid         (walk_valid),
        .walk_ready         (walk_ready),
        .walk_page          (walk_page),
        .walk_length        (walk_length),
        .link_page          (link_page),
        .link_next          (link_next),
        .release_valid      (release_valid),
        .release_page       (release_page),
        .lb_read_valid      (lb_read_valid),
        .lb_read_ready      (lb_read_ready),
        .lb_read_address    (lb_read_address),
        .lb_read_data       (lb_read_data),
        .lb_read_data_valid (lb_read_data_valid),
        .word_valid         (word_valid),
        .word_half          (word_half),
        .word_data          (word_data),
        .word_pop           (word_pop)
    );

    lce_field_mask u_field_mask (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .advance       (advance),
        .record_valid  (record_valid),
        .record_free   (record_free),
        .record_header (record_header),
        .record_start  (record_start),
        .record_end    (record_end),
        .record_length (record_length),
        .record_total  (record_total),
        .word_valid    (word_valid),
        .word_half     (word_half),
        .word_data     (word_data),
        .word_pop      (word_pop),
        .token_valid   (token_valid),
        .token_header  (token_header),
        .token_first   (token_first),
        .token_data    (token_data),
        .token_mask    (token_mask),
        .token_shift   (token_shift),
        .token_count   (token_count),
        .token_total   (token_total)
    );

    lce_crossbar u_crossbar (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (scan_en),
        .advance          (advance),
        .token_valid      (token_valid),
        .token_header     (token_header),
        .token_first      (token_first),
        .token_data       (token_data),
        .token_mask       (token_mask),
        .token_shift      (token_shift),
        .token_count      (token_count),
        .token_total      (token_total),
        .beat_valid       (beat_valid),
        .beat_ready       (beat_ready),
        .beat_data        (beat_data),
        .beat_keep        (beat_keep),
        .beat_user        (beat_user),
        .beat_last        (beat_last),
        .stat_record      (stat_record),
        .stat_unmatched   (stat_unmatched),
        .stat_range_error (stat_range_error)
    );

endmodule
