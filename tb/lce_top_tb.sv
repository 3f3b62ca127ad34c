// Self-checking testbench of lce_top, driven by the reference model's vectors in tests/cases
module lce_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int BEAT_DEPTH = 65536;
  localparam int LINE_DEPTH = 4096;
  localparam int TABLE_DEPTH = 8192;
  localparam int REPORT_LIMIT = 40;
  localparam int FAR = 1 << 24;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  localparam logic [15:0] ID_ADDRESS = 16'h6000;
  localparam logic [15:0] SLICE_SELECT = 16'h6004;
  localparam logic [15:0] STATUS = 16'h6008;
  localparam logic [15:0] LINES = 16'h6010;
  localparam logic [15:0] RECORDS = 16'h6014;
  localparam logic [15:0] UNMATCHED = 16'h6018;
  localparam logic [15:0] TRUNCATED = 16'h601C;
  localparam logic [15:0] KEEP_ERRORS = 16'h6020;
  localparam logic [15:0] RANGE_ERRORS = 16'h6024;
  localparam logic [15:0] FREE_PAGES = 16'h6028;
  localparam logic [31:0] ID_VALUE = 32'h4C43_4501;
  localparam int PAGES = 128;

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [63:0]  s_axis_tdata = '0;
  logic [7:0]   s_axis_tkeep = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  wire          s_axis_tready;
  wire  [127:0] m_axis_tdata;
  wire  [15:0]  m_axis_tkeep;
  wire          m_axis_tuser;
  wire          m_axis_tlast;
  wire          m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  wire          s_axil_aclk;
  logic         s_axil_aresetn = 1'b0;
  logic [15:0]  s_axil_awaddr = '0;
  logic         s_axil_awvalid = 1'b0;
  wire          s_axil_awready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_wvalid = 1'b0;
  wire          s_axil_wready;
  wire  [1:0]   s_axil_bresp;
  wire          s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic [15:0]  s_axil_araddr = '0;
  logic         s_axil_arvalid = 1'b0;
  wire          s_axil_arready;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;
  wire          s_axil_rvalid;
  logic         s_axil_rready = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [10:0]  scan_in = '0;
  wire  [10:0]  scan_out;

  lce_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .s_axil_aclk    (s_axil_aclk),
    .s_axil_aresetn (s_axil_aresetn),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run settings
  string test_name = "";
  real period_ns = 0.9434;
  int errors = 0;
  int cycle = 0;
  int cycle_limit = 400000;
  int window_cycles = 0;
  string cases = "tests/cases/";

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.9434;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // The AXI4-Lite master's clock. In the balanced build clk_axi rises with clk, before any clk register has
  // updated, as its balanced tree makes it do in the hardware. The master stays at the delta at which
  // s_axil_aclk rises in plain RTL simulation, so that its own steps fall on the same edges in both builds.
  wire master_clock;

`ifdef BALANCED_CLOCK
  logic balanced_enable;

  // clk_axi rises at the next clk edge
  always_latch
    if (!clk)
      balanced_enable = test_mode | ~(dut.u_clock_reset.divider | dut.u_clock_reset.divider_hold);

  // The force is repeated at every change, since Verilator does not follow a forced expression's later changes
  always @(clk or balanced_enable)
    force dut.clk_axi = clk & balanced_enable;

  assign master_clock = test_mode ? clk : dut.u_clock_reset.divider;
`else
  assign master_clock = s_axil_aclk;
`endif

  function automatic void fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("ERROR [%s] cycle %0d: %s", test_name, cycle, message);
  endfunction

  function automatic void note(input string message);
    $display("[%s] cycle %0d: %s", test_name, cycle, message);
  endfunction

  // outputs as they stand late in each clk cycle, just before the next edge
  logic         snap_s_tready = 1'b0;
  logic [127:0] snap_m_tdata = '0;
  logic [15:0]  snap_m_tkeep = '0;
  logic         snap_m_tuser = 1'b0;
  logic         snap_m_tlast = 1'b0;
  logic         snap_m_tvalid = 1'b0;
  logic         snap_awready = 1'b0;
  logic         snap_wready = 1'b0;
  logic         snap_arready = 1'b0;
  logic         snap_bvalid = 1'b0;
  logic [1:0]   snap_bresp = '0;
  logic         snap_rvalid = 1'b0;
  logic [1:0]   snap_rresp = '0;
  logic [31:0]  snap_rdata = '0;

  always @(negedge clk) begin
    snap_s_tready = s_axis_tready;
    snap_m_tdata = m_axis_tdata;
    snap_m_tkeep = m_axis_tkeep;
    snap_m_tuser = m_axis_tuser;
    snap_m_tlast = m_axis_tlast;
    snap_m_tvalid = m_axis_tvalid;
    snap_awready = s_axil_awready;
    snap_wready = s_axil_wready;
    snap_arready = s_axil_arready;
    snap_bvalid = s_axil_bvalid;
    snap_bresp = s_axil_bresp;
    snap_rvalid = s_axil_rvalid;
    snap_rresp = s_axil_rresp;
    snap_rdata = s_axil_rdata;
  end

  // vectors
  logic [79:0]  beat_memory [0:BEAT_DEPTH-1];
  logic [447:0] expect_memory [0:LINE_DEPTH-1];
  logic [31:0]  meta_memory [0:15];
  logic [51:0]  table_memory [0:TABLE_DEPTH-1];
  int           line_base [0:LINE_DEPTH];
  int           line_count = 0;
  int           table_count = 0;

  task automatic read_vectors(input string stem);
    int beat;
    for (int i = 0; i < BEAT_DEPTH; i++)
      beat_memory[i] = '0;
    for (int i = 0; i < LINE_DEPTH; i++)
      expect_memory[i] = '0;
    for (int i = 0; i < 16; i++)
      meta_memory[i] = '0;
    $readmemh({cases, stem, ".lines.hex"}, beat_memory);
    $readmemh({cases, stem, ".exp.hex"}, expect_memory);
    $readmemh({cases, stem, ".meta.hex"}, meta_memory);
    line_count = 0;
    line_base[0] = 0;
    beat = 0;
    while (beat < BEAT_DEPTH && beat_memory[beat][76]) begin
      if (beat_memory[beat][72]) begin
        line_count++;
        line_base[line_count] = beat + 1;
      end
      beat++;
    end
    if (line_count == 0 || line_count != int'(meta_memory[0]))
      fail($sformatf("vectors %s: %0d lines read, %0d listed", stem, line_count, meta_memory[0]));
    for (int i = 0; i < line_count; i++)
      if (expect_memory[i][447:444] != 4'h1)
        fail($sformatf("vectors %s: no expected record for line %0d", stem, i));
  endtask

  task automatic read_table(input string name);
    for (int i = 0; i < TABLE_DEPTH; i++)
      table_memory[i] = '0;
    $readmemh({cases, name}, table_memory);
    table_count = 0;
    while (table_count < TABLE_DEPTH && table_memory[table_count][51:48] != 4'h0)
      table_count++;
    if (table_count == 0)
      fail($sformatf("table %s is empty", name));
  endtask

  function automatic logic [7:0] line_byte(input int line, input int offset);
    logic [79:0] word;
    word = beat_memory[line_base[line] + offset / 8];
    return word[8 * (offset % 8) +: 8];
  endfunction

  function automatic int keep_bytes(input logic [7:0] keep);
    int count = 0;
    while (count < 8 && keep[count])
      count++;
    return count;
  endfunction

  // scoreboard: lines by sequence number since the last core reset
  int sequence_line [0:65535];
  bit sequence_pending [0:65535];
  int sequence_cycle [0:65535];
  int sequence_next = 0;
  int pending_count = 0;
  int records_received = 0;
  int records_total = 0;
  longint record_line_bytes = 0;
  int     done_start [0:LINE_DEPTH-1];
  int     done_cycle [0:LINE_DEPTH-1];
  int     done_length [0:LINE_DEPTH-1];
  int     done_count = 0;
  int lines_lost = 0;
  int epoch_lines = 0;
  int epoch_unmatched = 0;
  int epoch_truncated = 0;
  int epoch_keep_errors = 0;
  int epoch_range_errors = 0;

  initial begin
    for (int i = 0; i < 65536; i++) begin
      sequence_line[i] = 0;
      sequence_pending[i] = 1'b0;
    end
  end

  function automatic void register_line(input int line);
    int serial;
    logic [7:0] status;
    serial = sequence_next & 16'hFFFF;
    if (sequence_pending[serial])
      fail($sformatf("sequence %0d reused while its record is outstanding", serial));
    sequence_line[serial] = line;
    sequence_pending[serial] = 1'b1;
    sequence_cycle[serial] = cycle;
    sequence_next++;
    pending_count++;
    status = expect_memory[line][31:24];
    epoch_lines++;
    if (!status[0])
      epoch_unmatched++;
    if (status[1])
      epoch_truncated++;
    if (status[2])
      epoch_range_errors++;
    if (status[3])
      epoch_keep_errors++;
  endfunction

  function automatic void close_epoch();
    int last;
    last = sequence_next < 65536 ? sequence_next : 65536;
    for (int i = 0; i < last; i++)
      sequence_pending[i] = 1'b0;
    lines_lost += pending_count;
    pending_count = 0;
    sequence_next = 0;
    epoch_lines = 0;
    epoch_unmatched = 0;
    epoch_truncated = 0;
    epoch_keep_errors = 0;
    epoch_range_errors = 0;
  endfunction

  // sequence numbers of the records in the order they leave, while order_logging is set
  int order_serial [0:255];
  int order_count = 0;
  bit order_logging = 1'b0;

  // record assembly
  logic [255:0] record_header = '0;
  int           record_beats = 0;
  int           record_total = 0;
  int           record_count = 0;
  int           record_cycle = 0;
  logic [7:0]   record_payload [0:2047];
  int           last_record_cycle = 0;

  function automatic int announced_bytes(input logic [255:0] header);
    int total = 0;
    int count;
    count = header[52:48] > 16 ? 16 : int'(header[52:48]);
    for (int i = 0; i < count; i++)
      total += int'(header[64 + 12 * i +: 12]);
    return total;
  endfunction

  function automatic void check_record();
    int serial;
    int line;
    int count;
    int offset;
    int size;
    int start;
    logic [447:0] expected;
    logic [255:0] want;
    bit header_ok;
    serial = record_header[15:0];
    if (!sequence_pending[serial]) begin
      fail($sformatf("record with sequence %0d, which no line is waiting for", serial));
      return;
    end
    line = sequence_line[serial];
    expected = expect_memory[line];
    want = expected[255:0];
    header_ok = record_header[255:16] == want[255:16];
    if (!header_ok) begin
      string where;
      where = $sformatf("record %0d (line %0d)", serial, line);
      if (record_header[23:16] != want[23:16])
        fail($sformatf("%s template expected %0d seen %0d", where, want[23:16], record_header[23:16]));
      if (record_header[31:24] != want[31:24])
        fail($sformatf("%s status expected 0x%02h seen 0x%02h", where, want[31:24], record_header[31:24]));
      if (record_header[43:32] != want[43:32])
        fail($sformatf("%s length expected %0d seen %0d", where, want[43:32], record_header[43:32]));
      if (record_header[52:48] != want[52:48])
        fail($sformatf("%s field count expected %0d seen %0d", where, want[52:48], record_header[52:48]));
      if (record_header[47:44] != 0 || record_header[63:53] != 0)
        fail($sformatf("%s reserved header bits set", where));
      for (int i = 0; i < 16; i++)
        if (record_header[64 + 12 * i +: 12] != want[64 + 12 * i +: 12])
          fail($sformatf("%s field %0d length expected %0d seen %0d", where, i, want[64 + 12 * i +: 12],
                         record_header[64 + 12 * i +: 12]));
    end else begin
      count = int'(record_header[52:48]);
      offset = 0;
      for (int i = 0; i < count; i++) begin
        size = int'(record_header[64 + 12 * i +: 12]);
        start = int'(expected[256 + 11 * i +: 11]);
        for (int k = 0; k < size; k++) begin
          if (record_payload[offset + k] != line_byte(line, start + k)) begin
            fail($sformatf("record %0d (line %0d) field %0d byte %0d expected 0x%02h seen 0x%02h", serial,
                           line, i, k, line_byte(line, start + k), record_payload[offset + k]));
            break;
          end
        end
        offset += size;
      end
    end
    sequence_pending[serial] = 1'b0;
    pending_count--;
    if (order_logging && order_count < 256) begin
      order_serial[order_count] = serial;
      order_count++;
    end
    records_received++;
    records_total++;
    record_line_bytes += record_header[43:32];
    if (done_count < LINE_DEPTH) begin
      done_start[done_count] = sequence_cycle[serial];
      done_cycle[done_count] = record_cycle;
      done_length[done_count] = int'(record_header[43:32]);
      done_count++;
    end
    last_record_cycle = cycle;
  endfunction

  function automatic void take_record_beat();
    int remaining;
    int lanes;
    logic [15:0] keep;
    if (record_beats >= 2 && snap_m_tuser) begin
      fail("tuser on a field beat; record dropped");
      record_beats = 0;
      record_count = 0;
    end
    if (record_beats < 2) begin
      if (!snap_m_tuser || snap_m_tkeep != 16'hFFFF)
        fail($sformatf("header beat %0d with tuser %0b tkeep 0x%04h", record_beats, snap_m_tuser, snap_m_tkeep));
      if (record_beats == 0) begin
        record_header[127:0] = snap_m_tdata;
        record_cycle = cycle;
        if (snap_m_tlast)
          fail("tlast on header beat 0");
      end else begin
        record_header[255:128] = snap_m_tdata;
        record_total = announced_bytes(record_header);
        record_count = 0;
        if (snap_m_tlast != (record_total == 0))
          fail($sformatf("record %0d: tlast %0b on header beat 1 with %0d field bytes", record_header[15:0],
                         snap_m_tlast, record_total));
      end
    end else begin
      remaining = record_total - record_count;
      lanes = remaining > 16 ? 16 : remaining;
      keep = lanes == 16 ? 16'hFFFF : 16'((1 << lanes) - 1);
      if (remaining <= 0)
        fail($sformatf("record %0d: field beat past its %0d bytes", record_header[15:0], record_total));
      else if (snap_m_tkeep != keep || snap_m_tlast != (remaining <= 16))
        fail($sformatf("record %0d: beat %0d tkeep 0x%04h tlast %0b, expected 0x%04h %0b", record_header[15:0],
                       record_beats, snap_m_tkeep, snap_m_tlast, keep, remaining <= 16));
      for (int lane = 0; lane < 16; lane++) begin
        if (lane < lanes)
          record_payload[record_count + lane] = snap_m_tdata[8 * lane +: 8];
        else if (snap_m_tdata[8 * lane +: 8] != 8'h00)
          fail($sformatf("record %0d: lane %0d beyond tkeep carries 0x%02h", record_header[15:0], lane,
                         snap_m_tdata[8 * lane +: 8]));
      end
      if (lanes > 0)
        record_count += lanes;
    end
    record_beats++;
    if (snap_m_tlast) begin
      if (record_beats >= 2)
        check_record();
      record_beats = 0;
      record_count = 0;
    end
  endfunction

  // core reset as seen at the pins: edges since rst_n was last sampled falling and rising
  int   core_fall_count = FAR;
  int   core_rise_count = FAR;
  logic core_reset_sampled = 1'b0;
  int   core_reset_number = 0;
  bit   core_checks_on = 1'b0;
  int   core_reset_request = 0;
  int   core_reset_left = 0;
  int   core_hold_left = 0;
  bit   input_hold_reset = 1'b0;

  function automatic bit core_reset_low();
    return core_fall_count < core_rise_count;
  endfunction

  // the domain must be in reset for these samples: from the third edge on, for at least four cycles
  function automatic bit core_closed_required();
    return core_fall_count >= 4 && (core_fall_count <= 7 || core_reset_low() || core_rise_count <= 2);
  endfunction

  function automatic bit core_quiet();
    return !core_reset_low() && core_rise_count > 48;
  endfunction

  // control reset as seen on clk: edges since s_axil_aresetn was last sampled falling and rising, whether it
  // fell on an s_axil_aclk edge, and the s_axil_aclk edges since it rose
  int   control_fall_count = FAR;
  int   control_rise_count = FAR;
  logic control_reset_sampled = 1'b1;
  bit   control_fall_on_edge = 1'b0;
  int   control_open_edges = FAR;
  int   axi_cycle_seen = 0;
  bit   axi_rose = 1'b0;

  function automatic bit control_reset_low();
    return control_fall_count < control_rise_count;
  endfunction

  // The port is closed from the third clk edge after s_axil_aresetn falls on an s_axil_aclk edge, or the fourth
  // after it falls between them, until four s_axil_aclk edges have passed after it rises. The divider may
  // stop meanwhile.
  function automatic bit control_closed_required();
    return control_fall_count >= (control_fall_on_edge ? 4 : 5) && (control_reset_low() || control_open_edges < 4);
  endfunction

  // from the fall until the port may open again, a response may be dropped
  function automatic bit control_resetting();
    return control_fall_count < FAR && (control_reset_low() || control_open_edges < 4);
  endfunction

  // line input
  int  input_line = 0;
  int  input_beat = 0;
  int  input_remaining = 0;
  int  input_gap = 0;
  bit  input_hold = 1'b1;
  bit  input_in_line = 1'b0;
  longint input_bytes = 0;
  int  input_idle = 0;
  int  input_stall = 0;
  bit  input_finish = 1'b0;

  // record output
  int  output_mode = 0;
  int  output_percent = 80;
  bit  output_hold = 1'b0;
  logic [127:0] output_held_data = '0;
  logic [15:0] output_held_keep = '0;
  logic [1:0] output_held_flags = '0;

  localparam int READY_ALWAYS = 0;
  localparam int READY_TOGGLE = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_LOW = 3;

  always @(posedge clk) begin
    logic [79:0] word;
    cycle++;

    // reset edges
    if (!rst_n && core_reset_sampled)
      core_fall_count = 1;
    else if (core_fall_count < FAR)
      core_fall_count++;
    if (rst_n && !core_reset_sampled)
      core_rise_count = 1;
    else if (core_rise_count < FAR)
      core_rise_count++;
    core_reset_sampled = rst_n;

    // axi_cycle holds the master's edges up to the clk edge before this one
    axi_rose = axi_cycle != axi_cycle_seen;
    axi_cycle_seen = axi_cycle;
    if (!s_axil_aresetn && control_reset_sampled) begin
      control_fall_count = 1;
      control_fall_on_edge = axi_rose;
    end else if (control_fall_count < FAR) begin
      control_fall_count++;
    end
    if (s_axil_aresetn && !control_reset_sampled) begin
      control_rise_count = 1;
      control_open_edges = 0;
    end else begin
      if (control_rise_count < FAR)
        control_rise_count++;
      if (axi_rose && control_open_edges < FAR)
        control_open_edges++;
    end
    control_reset_sampled = s_axil_aresetn;

    // a one-edge rst_n pulse a set number of clk edges after a write is accepted
    if (write_reset_countdown == 0)
      core_reset_request = 1;
    if (write_reset_countdown >= 0)
      write_reset_countdown--;

    // rst_n pulses of an exact number of edges; the input waits until the reset has taken effect
    if (core_reset_request > 0) begin
      rst_n <= 1'b0;
      core_reset_number++;
      core_reset_left = core_reset_request;
      core_hold_left = core_reset_request > 3 ? core_reset_request : 3;
      core_reset_request = 0;
      input_hold_reset = 1'b1;
    end else begin
      if (core_reset_left > 0) begin
        core_reset_left--;
        if (core_reset_left == 0)
          rst_n <= 1'b1;
      end
      if (core_hold_left > 0) begin
        core_hold_left--;
        if (core_hold_left == 0)
          input_hold_reset = 1'b0;
      end
    end

    // input beat taken on this edge
    if (!s_axis_tvalid)
      input_idle++;
    if (s_axis_tvalid && !snap_s_tready)
      input_stall++;
    else
      input_stall = 0;
    if (s_axis_tvalid && snap_s_tready) begin
      input_bytes += s_axis_tlast ? keep_bytes(s_axis_tkeep) : 8;
      input_beat++;
      if (s_axis_tlast) begin
        register_line(input_line);
        input_remaining--;
        input_line++;
        if (input_line >= line_count) begin
          input_line = 0;
          input_beat = 0;
        end
        input_in_line = 1'b0;
      end else begin
        input_in_line = 1'b1;
      end
    end

    // a stop finishes the line in hand
    if (input_finish) begin
      input_remaining = input_in_line || s_axis_tvalid ? 1 : 0;
      input_finish = 1'b0;
    end

    // record beat taken on this edge
    if (core_checks_on && snap_m_tvalid && m_axis_tready)
      take_record_beat();
    if (core_checks_on && output_hold && core_fall_count > 4) begin
      if (!snap_m_tvalid || snap_m_tdata != output_held_data || snap_m_tkeep != output_held_keep
          || {snap_m_tuser, snap_m_tlast} != output_held_flags)
        fail("m_axis beat changed or withdrawn before it was taken");
    end
    output_hold = core_checks_on && snap_m_tvalid && !m_axis_tready;
    output_held_data = snap_m_tdata;
    output_held_keep = snap_m_tkeep;
    output_held_flags = {snap_m_tuser, snap_m_tlast};

    // a core reset takes effect on the third edge: lines in flight are lost
    if (core_fall_count == 3) begin
      close_epoch();
      record_beats = 0;
      record_count = 0;
      output_hold = 1'b0;
    end

    if (core_checks_on && core_closed_required()) begin
      if (snap_s_tready || snap_m_tvalid || snap_m_tlast || snap_m_tuser)
        fail($sformatf("core port open during reset: tready %0b tvalid %0b tlast %0b tuser %0b", snap_s_tready,
                       snap_m_tvalid, snap_m_tlast, snap_m_tuser));
    end

    // a control reset drops what is owed once it has taken effect
    if (control_fall_count == (control_fall_on_edge ? 4 : 5)) begin
      owe_b = 1'b0;
      owe_r = 1'b0;
    end
    if (control_checks_on && control_closed_required()) begin
      if (snap_awready || snap_wready || snap_arready || snap_bvalid || snap_rvalid)
        fail($sformatf("control port open during reset: ready %0b%0b%0b valid %0b%0b", snap_awready, snap_wready,
                       snap_arready, snap_bvalid, snap_rvalid));
    end

    // next input beat
    if (input_hold || input_hold_reset) begin
      s_axis_tvalid <= 1'b0;
      if (input_in_line || s_axis_tvalid) begin
        input_beat = line_base[input_line];
        input_in_line = 1'b0;
      end
    end else if (s_axis_tvalid && !snap_s_tready) begin
      s_axis_tvalid <= 1'b1;
    end else if (input_remaining > 0 && !(input_gap > 0 && $urandom_range(99) < input_gap)) begin
      word = beat_memory[input_beat];
      s_axis_tdata <= word[63:0];
      s_axis_tkeep <= word[71:64];
      s_axis_tlast <= word[72];
      s_axis_tvalid <= 1'b1;
    end else begin
      s_axis_tvalid <= 1'b0;
    end

    // output ready
    case (output_mode)
      READY_ALWAYS: m_axis_tready <= 1'b1;
      READY_TOGGLE: m_axis_tready <= !m_axis_tready;
      READY_RANDOM: m_axis_tready <= $urandom_range(99) < output_percent;
      default: m_axis_tready <= 1'b0;
    endcase
  end

  initial begin
    wait (cycle > cycle_limit);
    fail($sformatf("watchdog: %0d cycles", cycle));
    finish_run();
  end

  // AXI4-Lite master on s_axil_aclk; one access at a time, taken from the request below
  int   axi_cycle = 0;
  int   control_reset_number = 0;
  bit   control_checks_on = 1'b0;
  int   control_reset_request = 0;
  int   control_reset_left = 0;
  int   reset_on_accept = 0;
  bit   reset_due = 1'b0;
  int   reset_on_accept_cycles = 6;
  int   reset_after_write = -1;
  int   write_reset_countdown = -1;
  bit   log_responses = 1'b0;
  bit   bvalid_before = 1'b0;
  bit   rvalid_before = 1'b0;

  localparam int RESET_NONE = 0;
  localparam int RESET_CORE = 1;
  localparam int RESET_CONTROL = 2;

  localparam int ACCESS_READ = 0;
  localparam int ACCESS_WRITE = 1;
  localparam int ACCESS_BOTH = 2;

  bit          axil_lock = 1'b0;
  bit          axil_request = 1'b0;
  bit          axil_busy = 1'b0;
  int          axil_ticket = 0;
  int          axil_current = 0;
  int          axil_finished = 0;
  int          axil_kind = 0;
  logic [15:0] axil_address = '0;
  logic [31:0] axil_data = '0;
  logic [3:0]  axil_strobe = 4'hF;
  logic [15:0] axil_read_address = '0;
  bit          axil_b_answered = 1'b0;
  bit          axil_r_answered = 1'b0;
  logic [1:0]  axil_bresp = '0;
  logic [1:0]  axil_rresp = '0;
  logic [31:0] axil_rdata = '0;
  bit          axil_read_accepted = 1'b0;
  int          axil_present_cycle = 0;
  bit          axil_check = 1'b0;
  logic [1:0]  axil_want_response = OKAY;
  logic [31:0] axil_want_data = '0;
  logic [31:0] axil_want_mask = '0;
  logic [15:0] current_address = '0;
  bit          current_write = 1'b0;
  bit          current_check = 1'b0;
  logic [1:0]  current_want_response = OKAY;
  logic [31:0] current_want_data = '0;
  logic [31:0] current_want_mask = '0;
  int          axil_accept_delay = 0;
  int          ready_mode = 0;

  localparam int AXIL_RANDOM = 0;
  localparam int AXIL_HIGH = 1;
  localparam int AXIL_LOW = 2;

  bit   present_write = 1'b0;
  bit   present_read = 1'b0;
  bit   owe_b = 1'b0;
  bit   owe_r = 1'b0;
  int   owe_b_since = 0;
  int   owe_r_since = 0;
  bit   b_hold = 1'b0;
  bit   r_hold = 1'b0;
  logic [1:0] b_held = '0;
  logic [33:0] r_held = '0;

  always @(posedge master_clock) begin
    axi_cycle++;

    // s_axil_aresetn pulses of an exact number of edges, on request or one cycle after a read is accepted
    if (reset_due) begin
      reset_due = 1'b0;
      if (reset_on_accept == RESET_CORE)
        core_reset_request = reset_on_accept_cycles;
      else
        control_reset_request = 1;
      reset_on_accept = RESET_NONE;
    end
    if (control_reset_request > 0) begin
      s_axil_aresetn <= 1'b0;
      control_reset_number++;
      control_reset_left = control_reset_request;
      control_reset_request = 0;
      expected_slice = 0;
    end else if (control_reset_left > 0) begin
      control_reset_left--;
      if (control_reset_left == 0)
        s_axil_aresetn <= 1'b1;
    end

    // responses taken on this edge
    if (snap_bvalid && s_axil_bready) begin
      if (!owe_b) begin
        if (control_checks_on)
          fail("BVALID with no write outstanding");
      end else begin
        owe_b = 1'b0;
        axil_b_answered = 1'b1;
        axil_bresp = snap_bresp;
      end
    end
    if (snap_rvalid && s_axil_rready) begin
      if (!owe_r) begin
        if (control_checks_on)
          fail("RVALID with no read outstanding");
      end else begin
        owe_r = 1'b0;
        axil_r_answered = 1'b1;
        axil_rresp = snap_rresp;
        axil_rdata = snap_rdata;
      end
    end

    // responses must stay until taken, unless the control reset has fallen
    if (control_checks_on && !control_resetting()) begin
      if (b_hold && (!snap_bvalid || snap_bresp != b_held))
        fail("BVALID or BRESP changed before the response was taken");
      if (r_hold && (!snap_rvalid || {snap_rresp, snap_rdata} != r_held))
        fail("RVALID, RRESP or RDATA changed before the response was taken");
    end
    b_hold = control_checks_on && !control_resetting() && snap_bvalid && !s_axil_bready;
    b_held = snap_bresp;
    r_hold = control_checks_on && !control_resetting() && snap_rvalid && !s_axil_rready;
    r_held = {snap_rresp, snap_rdata};

    // one line for each response as it is first offered, to compare clock models
    if (log_responses && snap_bvalid && !bvalid_before)
      $display("RESPONSE edge %0d write response %0d", axi_cycle, snap_bresp);
    if (log_responses && snap_rvalid && !rvalid_before)
      $display("RESPONSE edge %0d read response %0d data 0x%08h", axi_cycle, snap_rresp, snap_rdata);
    bvalid_before = snap_bvalid;
    rvalid_before = snap_rvalid;

    // accesses accepted on this edge
    if (present_write && snap_awready && snap_wready) begin
      if (owe_b || owe_r)
        fail("write accepted while a response is still owed");
      present_write = 1'b0;
      owe_b = 1'b1;
      owe_b_since = axi_cycle;
      if (reset_after_write >= 0) begin
        write_reset_countdown = reset_after_write;
        reset_after_write = -1;
      end
      axil_accept_delay = axi_cycle - axil_present_cycle;
      s_axil_awvalid <= 1'b0;
      s_axil_wvalid <= 1'b0;
    end else if (present_write && (snap_awready || snap_wready)) begin
      fail($sformatf("awready %0b and wready %0b in one cycle", snap_awready, snap_wready));
    end
    if (present_read && snap_arready) begin
      if (present_write || owe_b || owe_r)
        fail("read accepted before the write presented with it had been answered");
      present_read = 1'b0;
      owe_r = 1'b1;
      owe_r_since = axi_cycle;
      axil_read_accepted = 1'b1;
      axil_accept_delay = axi_cycle - axil_present_cycle;
      s_axil_arvalid <= 1'b0;
      if (reset_on_accept != RESET_NONE)
        reset_due = 1'b1;
    end

    // every access is answered within 64 cycles
    if (owe_b && axi_cycle - owe_b_since > 64 && !control_reset_low()) begin
      fail($sformatf("write to 0x%04h not answered within 64 cycles", current_address));
      owe_b = 1'b0;
    end
    if (owe_r && axi_cycle - owe_r_since > 64 && !control_reset_low()) begin
      fail($sformatf("read of 0x%04h not answered within 64 cycles", current_address));
      owe_r = 1'b0;
    end

    // a control reset withdraws what is presented
    if (!s_axil_aresetn) begin
      present_write = 1'b0;
      present_read = 1'b0;
      s_axil_awvalid <= 1'b0;
      s_axil_wvalid <= 1'b0;
      s_axil_arvalid <= 1'b0;
    end

    if (axil_busy && !present_write && !present_read && !owe_b && !owe_r) begin
      axil_busy = 1'b0;
      axil_finished = axil_current;
      if (current_check) begin
        if (current_write && !axil_b_answered)
          fail($sformatf("write to 0x%04h got no response", current_address));
        else if (current_write && axil_bresp != current_want_response)
          fail($sformatf("write to 0x%04h: response %0d, expected %0d", current_address, axil_bresp,
                         current_want_response));
        else if (!current_write && !axil_r_answered)
          fail($sformatf("read of 0x%04h got no response", current_address));
        else if (!current_write && axil_rresp != current_want_response)
          fail($sformatf("read of 0x%04h: response %0d, expected %0d", current_address, axil_rresp,
                         current_want_response));
        else if (!current_write && (axil_rdata & current_want_mask) != (current_want_data & current_want_mask))
          fail($sformatf("read of 0x%04h: 0x%08h, expected 0x%08h", current_address, axil_rdata & current_want_mask,
                         current_want_data & current_want_mask));
      end
    end

    // next access
    if (axil_request && !axil_busy && s_axil_aresetn) begin
      axil_request = 1'b0;
      axil_busy = 1'b1;
      axil_current = axil_ticket;
      current_address = axil_address;
      current_write = axil_kind == ACCESS_WRITE;
      current_check = axil_check;
      current_want_response = axil_want_response;
      current_want_data = axil_want_data;
      current_want_mask = axil_want_mask;
      axil_b_answered = 1'b0;
      axil_r_answered = 1'b0;
      axil_read_accepted = 1'b0;
      axil_present_cycle = axi_cycle;
      if (axil_kind != ACCESS_READ) begin
        s_axil_awaddr <= axil_address;
        s_axil_wdata <= axil_data;
        s_axil_wstrb <= axil_strobe;
        s_axil_awvalid <= 1'b1;
        s_axil_wvalid <= 1'b1;
        present_write = 1'b1;
      end
      if (axil_kind != ACCESS_WRITE) begin
        s_axil_araddr <= axil_kind == ACCESS_BOTH ? axil_read_address : axil_address;
        s_axil_arvalid <= 1'b1;
        present_read = 1'b1;
      end
    end

    // response readies
    case (ready_mode)
      AXIL_HIGH: begin
        s_axil_bready <= 1'b1;
        s_axil_rready <= 1'b1;
      end
      AXIL_LOW: begin
        s_axil_bready <= 1'b0;
        s_axil_rready <= 1'b0;
      end
      default: begin
        s_axil_bready <= $urandom_range(99) < 60;
        s_axil_rready <= $urandom_range(99) < 60;
      end
    endcase
  end

  // access tasks
  task automatic axil_start(input int kind, input logic [15:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, input logic [15:0] read_address);
    while (axil_lock || axil_request)
      @(posedge clk);
    axil_lock = 1'b1;
    axil_kind = kind;
    axil_address = address;
    axil_data = data;
    axil_strobe = strobe;
    axil_read_address = read_address;
    axil_read_accepted = 1'b0;
    axil_check = 1'b0;
    axil_ticket++;
    axil_request = 1'b1;
  endtask

  // a checked access queued behind the one in hand, so that accesses follow each other without a gap
  task automatic axil_post(input bit write, input logic [15:0] address, input logic [31:0] data,
                           input logic [1:0] response = OKAY, input logic [31:0] mask = 32'hFFFF_FFFF);
    while (axil_lock || axil_request)
      @(posedge clk);
    axil_kind = write ? ACCESS_WRITE : ACCESS_READ;
    axil_address = address;
    axil_data = data;
    axil_strobe = 4'hF;
    axil_check = 1'b1;
    axil_want_response = response;
    axil_want_data = data;
    axil_want_mask = mask;
    axil_ticket++;
    axil_request = 1'b1;
  endtask

  task automatic axil_drain();
    int waited = 0;
    while (axil_request || axil_finished != axil_ticket) begin
      @(posedge clk);
      waited++;
      if (waited > 4000 && !control_reset_low()) begin
        fail("posted accesses never completed");
        break;
      end
    end
  endtask

  task automatic axil_finish();
    int waited = 0;
    while (axil_finished != axil_ticket) begin
      @(posedge clk);
      waited++;
      if (waited > 4000 && !control_reset_low() && !(axil_request && !s_axil_aresetn)) begin
        fail($sformatf("access to 0x%04h never completed", axil_address));
        axil_finished = axil_ticket;
        axil_request = 1'b0;
        axil_busy = 1'b0;
        present_write = 1'b0;
        present_read = 1'b0;
        owe_b = 1'b0;
        owe_r = 1'b0;
        break;
      end
    end
    axil_lock = 1'b0;
  endtask

  task automatic axil_write(input logic [15:0] address, input logic [31:0] data,
                            input logic [1:0] expected = OKAY, input logic [3:0] strobe = 4'hF);
    axil_start(ACCESS_WRITE, address, data, strobe, '0);
    axil_finish();
    if (!axil_b_answered)
      fail($sformatf("write to 0x%04h got no response", address));
    else if (axil_bresp != expected)
      fail($sformatf("write to 0x%04h strobe 0x%h: response %0d, expected %0d", address, strobe, axil_bresp,
                     expected));
  endtask

  task automatic axil_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                           output bit answered);
    axil_start(ACCESS_READ, address, '0, 4'hF, '0);
    axil_finish();
    answered = axil_r_answered;
    response = axil_rresp;
    data = axil_rdata;
  endtask

  task automatic axil_expect(input logic [15:0] address, input logic [31:0] expected,
                             input logic [1:0] expected_response = OKAY, input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    logic [1:0] response;
    bit answered;
    axil_read(address, data, response, answered);
    if (!answered)
      fail($sformatf("read of 0x%04h got no response", address));
    else if (response != expected_response)
      fail($sformatf("read of 0x%04h: response %0d, expected %0d", address, response, expected_response));
    else if ((data & mask) != (expected & mask))
      fail($sformatf("read of 0x%04h: 0x%08h, expected 0x%08h", address, data & mask, expected & mask));
  endtask

  task automatic load_table(input string name);
    int mode;
    read_table(name);
    mode = ready_mode;
    ready_mode = AXIL_HIGH;
    for (int i = 0; i < table_count; i++)
      axil_post(1'b1, table_memory[i][47:32], table_memory[i][31:0]);
    axil_drain();
    ready_mode = mode;
  endtask

  function automatic int table_find(input logic [15:0] address);
    for (int i = 0; i < table_count; i++)
      if (table_memory[i][47:32] == address)
        return i;
    return -1;
  endfunction

  // resets
  int expected_slice = 0;

  task automatic core_reset(input int cycles);
    core_reset_request = cycles;
    while (core_reset_request > 0 || core_reset_left > 0 || core_hold_left > 0)
      @(posedge clk);
  endtask

  task automatic control_reset(input int cycles);
    control_reset_request = cycles;
    while (control_reset_request > 0 || control_reset_left > 0)
      @(posedge clk);
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    repeat (24)
      @(posedge clk);
    rst_n <= 1'b1;
    s_axil_aresetn <= 1'b1;
    core_checks_on = 1'b1;
    control_checks_on = 1'b1;
    input_hold = 1'b0;
    repeat (16)
      @(posedge clk);
  endtask

  // traffic
  task automatic send_lines(input int first, input int count);
    while (input_remaining > 0 || s_axis_tvalid)
      @(posedge clk);
    input_line = first;
    input_beat = line_base[first];
    input_remaining = count;
  endtask

  task automatic stop_lines();
    input_finish = 1'b1;
    while (input_finish)
      @(posedge clk);
  endtask

  task automatic wait_sent();
    int quiet = 0;
    int last = 0;
    while (input_remaining > 0) begin
      @(posedge clk);
      quiet = input_beat == last ? quiet + 1 : 0;
      last = input_beat;
      if (quiet > 40000) begin
        fail($sformatf("input stalled with %0d lines to send", input_remaining));
        input_remaining = 0;

        // the stuck beat is withdrawn, so that later steps can send again
        input_hold = 1'b1;
        repeat (2)
          @(posedge clk);
        input_hold = 1'b0;
      end
    end
  endtask

  task automatic wait_records(input int quiet_limit = 30000);
    int last_count;
    int last_change;
    wait_sent();
    last_count = records_received;
    last_change = cycle;
    while (pending_count > 0) begin
      @(posedge clk);
      if (records_received != last_count) begin
        last_count = records_received;
        last_change = cycle;
      end
      if (cycle - last_change > quiet_limit) begin
        fail($sformatf("%0d records outstanding after %0d quiet cycles", pending_count, quiet_limit));
        begin
          int shown = 0;
          for (int i = 0; i < sequence_next && i < 65536 && shown < 8; i++)
            if (sequence_pending[i]) begin
              note($sformatf("missing record %0d (line %0d)", i, sequence_line[i]));
              shown++;
            end
        end

        // the missing records are given up, so that later steps don't wait for them again
        for (int i = 0; i < 65536; i++)
          sequence_pending[i] = 1'b0;
        pending_count = 0;
        break;
      end
    end
  endtask

  task automatic check_counters(input bit drained = 1'b1);
    axil_expect(LINES, epoch_lines);
    axil_expect(RECORDS, epoch_lines);
    axil_expect(UNMATCHED, epoch_unmatched);
    axil_expect(TRUNCATED, epoch_truncated);
    axil_expect(KEEP_ERRORS, epoch_keep_errors);
    axil_expect(RANGE_ERRORS, epoch_range_errors);
    if (drained)
      axil_expect(FREE_PAGES, PAGES);
  endtask

  task automatic finish_run();
    repeat (8)
      @(posedge clk);
    if (pending_count != 0)
      fail($sformatf("%0d lines have no record", pending_count));
    $display("[%s] %0d records checked, %0d lines lost to core resets, %0d cycles", test_name, records_total,
             lines_lost, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // Throughput as bytes stepped by the slices over a steady window. The ports can't show when a byte is stepped,
  // so each line's bytes are spread evenly from the cycle its tlast beat is taken to the cycle its record starts.
  int     window_start = 0;
  int     window_end = 0;
  int     window_lines = 0;
  longint window_input = 0;
  longint window_output = 0;

  function automatic real stepped_by(input int at);
    real total = 0.0;
    for (int i = 0; i < done_count; i++) begin
      if (done_cycle[i] <= at)
        total += real'(done_length[i]);
      else if (done_start[i] < at)
        total += real'(done_length[i]) * real'(at - done_start[i]) / real'(done_cycle[i] - done_start[i]);
    end
    return total;
  endfunction

  task automatic measure(input int warm_up, input int window);
    longint input_start;
    longint output_start;
    int idle_start;
    int start;
    while (input_bytes == 0)
      @(posedge clk);
    start = cycle;
    while (cycle < start + warm_up)
      @(posedge clk);
    window_start = cycle;
    input_start = input_bytes;
    output_start = record_line_bytes;
    idle_start = input_idle;
    while (cycle < window_start + window)
      @(posedge clk);
    window_end = cycle;
    window_lines = sequence_next;
    window_input = input_bytes - input_start;
    window_output = record_line_bytes - output_start;
    if (input_idle != idle_start)
      fail($sformatf("input ran dry for %0d cycles inside the window", input_idle - idle_start));
  endtask

  // Traffic goes on until every line taken in the window has left, so that those lines end at the steady rate.
  task automatic settle_window();
    int serial = 0;
    while (serial < window_lines) begin
      @(posedge clk);
      while (serial < window_lines && !sequence_pending[serial])
        serial++;
    end
  endtask

  // after the drain, when every line in flight at the window's end has left
  task automatic report_rate(input string figure);
    real stepped;
    int cycles;
    cycles = window_end - window_start;
    stepped = stepped_by(window_end) - stepped_by(window_start);
    note($sformatf("window of %0d cycles from cycle %0d: %0d bytes taken at the input, %0d line bytes in records, %0d stepped",
                   cycles, window_start, window_input, window_output, longint'(stepped)));
    $display("FIGURE %s %0d", figure, int'(stepped * 1000.0 / cycles));
    $display("FIGURE %s_start_ns %0d", figure, int'(window_start * period_ns));
    $display("FIGURE %s_end_ns %0d", figure, int'(window_end * period_ns));
  endtask

  // runs
  task automatic run_throughput(input string table_file, input string figure, input int warm_up, input int window);
    start_up();
    load_table(table_file);
    output_mode = READY_ALWAYS;
    input_gap = 0;
    send_lines(0, line_count);
    measure(warm_up, window_cycles > 0 ? window_cycles : window);
    settle_window();
    if (input_remaining == 0)
      fail("the lines ran out before the window's lines had left");
    stop_lines();
    wait_records();
    report_rate(figure);
    check_counters();
  endtask

  task automatic run_errors();
    int free_pages;
    logic [31:0] data;
    logic [1:0] response;
    bit answered;
    int burst_start;
    int fill_start;
    int after_start;
    burst_start = meta_memory[1];
    fill_start = meta_memory[2];
    after_start = meta_memory[3];
    start_up();
    load_table("mixed.tbl.hex");

    // lengths, TKEEP, unmatched lines, empty fields and the range rule
    output_mode = READY_RANDOM;
    output_percent = 70;
    input_gap = 10;
    send_lines(0, burst_start);
    wait_records();

    // single-beat lines back to back
    output_mode = READY_ALWAYS;
    input_gap = 0;
    send_lines(burst_start, fill_start - burst_start);
    wait_records();

    // the output stalls long enough for the line buffer to fill
    output_mode = READY_LOW;
    send_lines(fill_start, after_start - fill_start);
    for (int i = 0; i < 20000 && input_stall < 300; i++)
      @(posedge clk);
    if (input_stall < 300)
      fail("the input never stalled behind a stopped output");
    axil_read(FREE_PAGES, data, response, answered);
    free_pages = data;
    note($sformatf("input stalled with FREE_PAGES %0d", free_pages));
    if (!answered || response != OKAY || free_pages > 2)
      fail($sformatf("FREE_PAGES %0d (response %0d) while the input is stalled", free_pages, response));
    repeat (2000)
      @(posedge clk);
    if (!snap_m_tvalid)
      fail("no record offered during the output stall");
    output_mode = READY_RANDOM;
    output_percent = 50;
    wait_records();
    output_mode = READY_ALWAYS;
    input_gap = 20;
    send_lines(after_start, line_count - after_start);
    wait_records();
    check_counters();
  endtask

  bit background_running = 1'b0;

  task automatic background_control(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] data;
    logic [1:0] response;
    bit answered;
    int core_number;
    int control_number;
    bit quiet;
    int slice;
    while (background_running) begin
      control_number = control_reset_number;
      slice = expected_slice;
      axil_read(ID_ADDRESS, data, response, answered);
      if (answered && (response != OKAY || data != ID_VALUE))
        fail($sformatf("ID read 0x%08h response %0d during traffic", data, response));
      axil_read(SLICE_SELECT, data, response, answered);
      if (answered && control_number == control_reset_number && !control_reset_low()
          && (response != OKAY || data[1:0] != slice[1:0]))
        fail($sformatf("SLICE_SELECT read %0d response %0d, expected %0d", data[1:0], response, slice));
      core_number = core_reset_number;
      quiet = core_quiet();
      axil_read(address, data, response, answered);
      if (answered) begin
        if (response == OKAY && data != value)
          fail($sformatf("read of 0x%04h gave 0x%08h, expected 0x%08h", address, data, value));
        else if (response == SLVERR && core_number == core_reset_number && quiet && core_quiet())
          fail($sformatf("read of 0x%04h gave SLVERR away from any core reset", address));
        else if (response != OKAY && response != SLVERR)
          fail($sformatf("read of 0x%04h gave response %0d", address, response));
      end
    end
  endtask

  // reads a core-domain word until the core answers, checking that nothing but SLVERR comes before
  task automatic read_after_core_reset(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] data;
    logic [1:0] response;
    bit answered;
    int okay = 0;
    int errors_seen = 0;
    int first = 0;
    for (int i = 0; i < 400 && okay < 3; i++) begin
      axil_read(address, data, response, answered);
      if (!answered) begin
        fail($sformatf("read of 0x%04h after a core reset got no response", address));
      end else if (response == OKAY) begin
        if (data != value)
          fail($sformatf("read of 0x%04h after a core reset gave 0x%08h, expected 0x%08h", address, data, value));
        if (okay == 0)
          first = core_rise_count;
        okay++;
      end else if (response == SLVERR) begin
        if (okay > 0)
          fail("SLVERR after the core domain had answered OKAY");
        errors_seen++;
      end else begin
        fail($sformatf("read of 0x%04h gave response %0d", address, response));
      end
    end
    if (okay == 0)
      fail("the core domain never answered after its reset");
    note($sformatf("core access answered %0d cycles after rst_n rose, after %0d SLVERR", first, errors_seen));
  endtask

  // Word 3 of the row of state 500, classes 0 to 7, which the traffic never reaches. A core reset keeps the
  // tables, so a write answered OKAY must read back after the reset; one answered SLVERR may or may not be done.
  localparam logic [15:0] SPARE_ROW_WORD = 16'h3E8C;

  task automatic write_behind_core_reset();
    logic [31:0] data;
    logic [1:0] response;
    bit answered;
    logic [31:0] value;
    logic [31:0] previous;
    int okay = 0;
    int refused = 0;
    axil_read(SPARE_ROW_WORD, previous, response, answered);
    for (int delay = 0; delay < 16; delay++) begin
      value = 32'hC0DE_0000 + delay;
      reset_after_write = delay;
      axil_start(ACCESS_WRITE, SPARE_ROW_WORD, value, 4'hF, '0);
      axil_finish();
      while (write_reset_countdown >= 0 || core_reset_request > 0 || core_reset_left > 0 || core_hold_left > 0)
        @(posedge clk);
      if (!axil_b_answered) begin
        fail($sformatf("table write %0d cycles ahead of a core reset got no response", delay));
        continue;
      end
      for (int i = 0; i < 100; i++) begin
        axil_read(SPARE_ROW_WORD, data, response, answered);
        if (answered && response == OKAY)
          break;
      end
      if (!answered || response != OKAY)
        fail("the core domain never answered after its reset");
      else if (axil_bresp == OKAY && data != value)
        fail($sformatf("table write %0d cycles ahead of a core reset answered OKAY but not performed: 0x%08h",
                       delay, data));
      else if (axil_bresp == SLVERR && data != value && data != previous)
        fail($sformatf("table write %0d cycles ahead of a core reset left 0x%08h", delay, data));
      else if (axil_bresp != OKAY && axil_bresp != SLVERR)
        fail($sformatf("table write ahead of a core reset answered %0d", axil_bresp));
      if (axil_bresp == OKAY)
        okay++;
      else
        refused++;
      previous = data;
    end
    note($sformatf("table writes ahead of a core reset: %0d answered OKAY, %0d SLVERR", okay, refused));
  endtask

  task automatic run_resets();
    logic [15:0] word_address;
    logic [31:0] word_value;
    logic [15:0] other_address;
    logic [31:0] other_value;
    logic [15:0] spare_address;
    logic [31:0] data;
    logic [1:0] response;
    bit answered;
    int edges;

    start_up();
    load_table("mixed.tbl.hex");
    word_address = table_memory[40][47:32];
    word_value = table_memory[40][31:0];
    other_address = table_memory[77][47:32];
    other_value = table_memory[77][31:0];
    spare_address = 16'h5000 + 16'(4 * (4 * 200 + 3));
    axil_write(SLICE_SELECT, 2);
    expected_slice = 2;
    axil_write(spare_address, 32'h1234_5678);

    output_mode = READY_RANDOM;
    output_percent = 80;
    input_gap = 10;
    send_lines(0, 1 << 30);
    background_running = 1'b1;
    fork
      background_control(word_address, word_value);
    join_none
    repeat (500)
      @(posedge clk);

    // core reset alone, long enough for the control port to see it
    core_reset(60);
    note($sformatf("core reset: %0d lines lost", lines_lost));
    repeat (600)
      @(posedge clk);

    // control reset alone: traffic goes on, and every line sent around it must give its record
    control_reset(4);
    repeat (800)
      @(posedge clk);
    stop_lines();
    wait_records();
    send_lines(input_line, 1 << 30);

    // short core reset pulses
    for (int width = 1; width <= 3; width++) begin
      core_reset(width);
      repeat (500)
        @(posedge clk);
    end
    control_reset(1);
    repeat (500)
      @(posedge clk);
    stop_lines();
    wait_records();
    send_lines(input_line, 1 << 30);
    repeat (200)
      @(posedge clk);
    background_running = 1'b0;
    while (axil_lock)
      @(posedge clk);

    // accesses to the core domain during a core reset end with SLVERR and change nothing
    axil_write(SLICE_SELECT, 1);
    expected_slice = 1;
    core_reset_request = 200;
    repeat (12)
      @(posedge clk);
    axil_expect(STATUS, 1, OKAY, 32'h1);
    axil_write(spare_address, 32'hDEAD_BEEF, SLVERR);
    axil_expect(word_address, 0, SLVERR, 32'h0);
    axil_expect(SLICE_SELECT, 1, OKAY, 32'h3);
    axil_expect(ID_ADDRESS, ID_VALUE);
    while (core_reset_left > 24)
      @(posedge clk);
    read_after_core_reset(spare_address, 32'h1234_5678);
    axil_expect(STATUS, 0, OKAY, 32'h1);
    repeat (300)
      @(posedge clk);

    // a core reset one cycle after a slice table read is accepted
    reset_on_accept = RESET_CORE;
    axil_start(ACCESS_READ, word_address, '0, 4'hF, '0);
    axil_finish();
    if (!axil_r_answered)
      fail("slice read in flight at a core reset got no response");
    else if (axil_rresp == OKAY && axil_rdata != word_value)
      fail($sformatf("slice read in flight at a core reset gave 0x%08h", axil_rdata));
    else if (axil_rresp != OKAY && axil_rresp != SLVERR)
      fail($sformatf("slice read in flight at a core reset gave response %0d", axil_rresp));
    else
      note($sformatf("slice read in flight at a core reset: response %0d", axil_rresp));
    read_after_core_reset(other_address, other_value);
    repeat (300)
      @(posedge clk);

    // a core reset at each distance behind a table write: a write answered OKAY has been performed
    write_behind_core_reset();

    // a control reset one cycle after a slice table read is accepted
    reset_on_accept = RESET_CONTROL;
    axil_start(ACCESS_READ, word_address, '0, 4'hF, '0);
    axil_finish();
    if (axil_r_answered && (axil_rresp != OKAY || axil_rdata != word_value))
      fail($sformatf("read answered at a control reset with 0x%08h response %0d", axil_rdata, axil_rresp));
    axil_start(ACCESS_READ, other_address, '0, 4'hF, '0);
    axil_finish();
    if (!axil_r_answered || axil_rresp != OKAY || axil_rdata != other_value)
      fail($sformatf("first read after a control reset gave 0x%08h response %0d, expected 0x%08h", axil_rdata,
                     axil_rresp, other_value));
    else
      note($sformatf("first read after the control reset accepted %0d cycles after it was presented",
                     axil_accept_delay));
    axil_expect(SLICE_SELECT, 0, OKAY, 32'h3);

    // a core reset while BVALID waits for bready; s_axil_aclk must keep running
    ready_mode = AXIL_LOW;
    axil_start(ACCESS_WRITE, SLICE_SELECT, 3, 4'hF, '0);
    while (!snap_bvalid)
      @(posedge clk);
    edges = axi_cycle;
    core_reset(20);
    repeat (20)
      @(posedge clk);
    if (axi_cycle - edges < 18)
      fail($sformatf("s_axil_aclk gave %0d edges in 40 cycles of a core reset", axi_cycle - edges));
    if (!snap_bvalid)
      fail("BVALID dropped by a core reset");
    ready_mode = AXIL_RANDOM;
    axil_finish();
    if (!axil_b_answered || axil_bresp != OKAY)
      fail("write response held across a core reset was lost or changed");
    expected_slice = 3;
    axil_expect(SLICE_SELECT, 3, OKAY, 32'h3);

    // drain, then the counters of the last core reset's epoch
    repeat (400)
      @(posedge clk);
    stop_lines();
    wait_records();
    output_mode = READY_ALWAYS;
    check_counters();
    axil_read(spare_address, data, response, answered);
    if (data != 32'h1234_5678)
      fail("a write during a core reset changed the field map");
  endtask

  task automatic check_clock_held(input string when);
    int edges;
    repeat (16)
      @(posedge clk);
    edges = axi_cycle;
    for (int i = 0; i < 12; i++) begin
      @(negedge clk);
      if (s_axil_aclk || axi_cycle != edges)
        fail($sformatf("s_axil_aclk runs while both resets are asserted (%s)", when));
    end
  endtask

  task automatic check_clock_running(input string when);
    int edges;
    edges = axi_cycle;
    repeat (24)
      @(posedge clk);
    if (axi_cycle - edges < 10)
      fail($sformatf("s_axil_aclk gave %0d edges in 24 cycles after %s", axi_cycle - edges, when));
  endtask

  // both resets low: the access in hand is forgotten, since clk_axi stops
  task automatic both_resets_low(input string when);
    @(posedge clk);
    input_hold = 1'b1;
    core_reset_number++;
    control_reset_number++;
    rst_n <= 1'b0;
    s_axil_aresetn <= 1'b0;
    check_clock_held(when);
    present_write = 1'b0;
    present_read = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    expected_slice = 0;
  endtask

  // leaves SLICE_SELECT at 3 and a read response waiting for rready
  task automatic leave_response_pending();
    axil_write(SLICE_SELECT, 3);
    ready_mode = AXIL_LOW;
    axil_start(ACCESS_READ, ID_ADDRESS, '0, 4'hF, '0);
    while (!snap_rvalid)
      @(posedge clk);
    axil_lock = 1'b0;
    ready_mode = AXIL_RANDOM;
  endtask

  // the control port after its reset: nothing pending, SLICE_SELECT 0, and the read taken when the port opens
  task automatic check_control_after_reset(input string when);
    axil_start(ACCESS_READ, SLICE_SELECT, '0, 4'hF, '0);
    axil_finish();
    if (!axil_r_answered || axil_rresp != OKAY || axil_rdata[1:0] != 2'd0)
      fail($sformatf("SLICE_SELECT after reset (%s): 0x%08h response %0d", when, axil_rdata, axil_rresp));
    note($sformatf("%s: first access accepted %0d s_axil_aclk cycles after it was presented", when,
                   axil_accept_delay));
    if (axil_accept_delay > 16)
      fail($sformatf("control port closed for %0d cycles after its reset (%s)", axil_accept_delay, when));
  endtask

  task automatic run_powerup();
    logic [15:0] word_address;
    logic [31:0] word_value;
    int first;
    int second;
    first = meta_memory[1];
    second = meta_memory[2];

    // together, from time zero
    rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    repeat (16)
      @(posedge clk);
    core_checks_on = 1'b1;
    control_checks_on = 1'b1;
    check_clock_held("power-up");
    @(posedge clk);
    rst_n <= 1'b1;
    s_axil_aresetn <= 1'b1;
    input_hold = 1'b0;
    check_control_after_reset("released together");
    load_table("mixed.tbl.hex");
    word_address = table_memory[40][47:32];
    word_value = table_memory[40][31:0];
    check_counters();
    output_mode = READY_RANDOM;
    send_lines(0, first);
    wait_records();
    check_counters();

    // rst_n first: lines flow while the control domain is still in reset
    leave_response_pending();
    both_resets_low("rst_n released first");
    @(posedge clk);
    rst_n <= 1'b1;
    input_hold = 1'b0;
    check_clock_running("rst_n released");
    send_lines(first, second - first);
    wait_records();
    @(posedge clk);
    s_axil_aresetn <= 1'b1;
    check_control_after_reset("rst_n released first");
    check_counters();

    // s_axil_aresetn first: the control port answers while the core is in reset
    leave_response_pending();
    both_resets_low("s_axil_aresetn released first");
    @(posedge clk);
    s_axil_aresetn <= 1'b1;
    check_clock_running("s_axil_aresetn released");
    check_control_after_reset("s_axil_aresetn released first");
    axil_expect(STATUS, 1, OKAY, 32'h1);
    axil_expect(word_address, 0, SLVERR, 32'h0);
    @(posedge clk);
    rst_n <= 1'b1;
    input_hold = 1'b0;
    read_after_core_reset(word_address, word_value);
    axil_expect(STATUS, 0, OKAY, 32'h1);
    send_lines(second, line_count - second);
    wait_records();
    check_counters();
  endtask

  localparam int RELEASE_CONTROL_FIRST = 0;
  localparam int RELEASE_CORE_FIRST = 1;
  localparam int RELEASE_TOGETHER = 2;

  function automatic string release_word(input int order);
    case (order)
      RELEASE_CONTROL_FIRST: return "control";
      RELEASE_CORE_FIRST: return "core";
      default: return "together";
    endcase
  endfunction

  function automatic string release_name(input int order);
    case (order)
      RELEASE_CONTROL_FIRST: return "s_axil_aresetn released first";
      RELEASE_CORE_FIRST: return "rst_n released first";
      default: return "released together";
    endcase
  endfunction

  task automatic release_resets(input int order, input int gap);
    if (order != RELEASE_CORE_FIRST)
      s_axil_aresetn <= 1'b1;
    if (order != RELEASE_CONTROL_FIRST)
      rst_n <= 1'b1;
    if (order != RELEASE_TOGETHER) begin
      repeat (gap)
        @(posedge clk);
      s_axil_aresetn <= 1'b1;
      rst_n <= 1'b1;
    end
  endtask

  function automatic string access_name(input bit write);
    if (write)
      return "write of SLICE_SELECT";
    return "read of ID";
  endfunction

  function automatic string phase_name(input bit between);
    if (between)
      return "between s_axil_aclk edges";
    return "on an s_axil_aclk edge";
  endfunction

  // a write of SLICE_SELECT or a read of ID, left to the master; with the readies low its response is held
  task automatic leave_access(input bit write);
    if (write)
      axil_start(ACCESS_WRITE, SLICE_SELECT, 3, 4'hF, '0);
    else
      axil_start(ACCESS_READ, ID_ADDRESS, '0, 4'hF, '0);
    while (axil_request)
      @(posedge clk);
    if (ready_mode == AXIL_LOW)
      while (!(write ? snap_bvalid : snap_rvalid))
        @(posedge clk);
    axil_lock = 1'b0;
  endtask

  // Waits for the clk edge at which a change made on return is taken just after an s_axil_aclk edge, or just
  // after the clk edge that follows one. In Verilator the clk registers take a change that a task makes on
  // resuming at a clk edge at that same edge, and one made after an s_axil_aclk edge at the next.
  task automatic align_to_axi(input bit between);
    @(posedge master_clock);
    @(posedge clk);
    if (between)
      @(posedge clk);
  endtask

  // the first accesses after a control reset, taken as soon as they are offered
  task automatic check_first_accesses(input string when);
    ready_mode = AXIL_HIGH;
    check_control_after_reset(when);
    axil_expect(ID_ADDRESS, ID_VALUE);
  endtask

  // Both resets fall, rst_n lead clk cycles after s_axil_aresetn, stay low together for 40 cycles and are
  // released in the given order.
  task automatic skewed_resets(input int lead, input int order, input int gap);
    int control_at;
    int core_at;
    control_at = lead < 0 ? -lead : 0;
    core_at = lead < 0 ? 0 : lead;
    core_reset_number++;
    control_reset_number++;
    expected_slice = 0;
    for (int i = 0; i <= (control_at > core_at ? control_at : core_at); i++) begin
      if (i == control_at)
        s_axil_aresetn <= 1'b0;
      if (i == core_at)
        rst_n <= 1'b0;
      @(posedge clk);
    end
    repeat (39)
      @(posedge clk);
    release_resets(order, gap);
  endtask

  // Both resets with a response held (readies low), or with the readies high and an access in flight. The
  // resets fall on an s_axil_aclk edge or between edges, or from 0 to 9 clk cycles after the access is
  // presented, and the second release is 2 or 9 cycles after the first.
  task automatic run_restarts(input bit ready_high);
    int cases = 0;
    int steps;
    string when;
    steps = ready_high ? 10 : 2;
    start_up();
    for (int lead = -3; lead <= 2; lead++)
      for (int order = RELEASE_CONTROL_FIRST; order <= RELEASE_TOGETHER; order++)
        for (int write = 0; write < 2; write++)
          for (int step = 0; step < steps; step++) begin
            when = $sformatf("%s, rst_n falling %0d cycles after s_axil_aresetn %s, %s", access_name(write), lead,
                             ready_high ? $sformatf("%0d cycles after the access", step) : phase_name(step),
                             release_name(order));
            ready_mode = ready_high ? AXIL_HIGH : AXIL_LOW;
            leave_access(write);
            if (ready_high)
              repeat (step)
                @(posedge clk);
            else
              align_to_axi(step);
            skewed_resets(lead, order, step % 2 ? 9 : 2);
            check_first_accesses(when);
            repeat (12)
              @(posedge clk);
            cases++;
          end
    note($sformatf("%0d restarts", cases));
  endtask

  // s_axil_aresetn pulses of one and two clk cycles, on an s_axil_aclk edge or between edges, with a response held
  task automatic run_pulses();
    string when;
    start_up();
    for (int width = 1; width <= 2; width++)
      for (int between = 0; between < 2; between++)
        for (int write = 0; write < 2; write++) begin
          when = $sformatf("%s held, pulse of %0d cycles %s", access_name(write), width, phase_name(between));
          ready_mode = AXIL_LOW;
          leave_access(write);
          align_to_axi(between);
          control_reset_number++;
          expected_slice = 0;
          s_axil_aresetn <= 1'b0;
          repeat (width)
            @(posedge clk);
          s_axil_aresetn <= 1'b1;
          check_first_accesses(when);
          repeat (4)
            @(posedge clk);
        end
  endtask

  // Power-up with the control port's flops at 1, both resets low for low_cycles and then released. The flops
  // are set by assignment, since Verilator's release would return them to their last assigned value.
  task automatic run_forced(input int low_cycles, input int order);
`ifdef BENCH_RTL_PROBES
    dut.u_ctrl.port_awready = 1'b1;
    dut.u_ctrl.port_wready = 1'b1;
    dut.u_ctrl.port_bvalid = 1'b1;
    dut.u_ctrl.port_arready = 1'b1;
    dut.u_ctrl.port_rvalid = 1'b1;
`else
    fail("this build sets no flops; it needs BENCH_RTL_PROBES");
`endif
    rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    ready_mode = AXIL_HIGH;
    control_checks_on = 1'b1;
    repeat (low_cycles)
      @(posedge clk);
    release_resets(order, 5);
    core_checks_on = 1'b1;
    check_first_accesses(release_name(order));
    repeat (12)
      @(posedge clk);
    axil_expect(STATUS, 0, OKAY, 32'h1);
  endtask

  // every table row through each slice (the vectors select the slices), the registers and the unmapped addresses
  task automatic address_map();
    logic [31:0] class_word;
    logic [15:0] unmapped [0:10];
    read_table("tables.map.hex");
    ready_mode = AXIL_HIGH;
    for (int i = 0; i < table_count; i++)
      axil_post(table_memory[i][51:48] == 4'h1, table_memory[i][47:32], table_memory[i][31:0]);
    axil_drain();

    // a read right behind the write of its own word sees the new value
    for (int round = 0; round < 4; round++) begin
      axil_post(1'b1, SLICE_SELECT, round);
      axil_post(1'b1, 16'h4000 + 16'(4 * (7 + round)), 32'h1234_5678 + round);
      axil_post(1'b0, 16'h4000 + 16'(4 * (7 + round)), 32'h1234_5678 + round);
      for (int w = 0; w < 4; w++)
        axil_post(1'b1, 16'h0140 + 16'(64 * round) + 16'(4 * w), 32'h5A5A_0000 + 16 * round + w);
      axil_post(1'b0, 16'h014C + 16'(64 * round), 32'h5A5A_0003 + 16 * round);
      axil_post(1'b0, 16'h0140 + 16'(64 * round), 32'h5A5A_0000 + 16 * round);
      for (int w = 0; w < 4; w++)
        axil_post(1'b1, 16'h5090 + 16'(16 * round) + 16'(4 * w), 32'hC3C3_0000 + 16 * round + w);
      axil_post(1'b0, 16'h509C + 16'(16 * round), 32'hC3C3_0003 + 16 * round);
    end
    axil_drain();
    ready_mode = AXIL_RANDOM;
    for (int slice = 0; slice < 4; slice++) begin
      axil_write(SLICE_SELECT, slice);
      axil_expect(SLICE_SELECT, slice, OKAY, 32'h3);
    end

    // registers
    axil_expect(ID_ADDRESS, ID_VALUE);
    axil_expect(16'h6001, ID_VALUE);
    axil_expect(16'h6003, ID_VALUE);
    axil_write(16'h6006, 1);
    axil_expect(SLICE_SELECT, 1, OKAY, 32'h3);
    axil_write(SLICE_SELECT, 32'hFFFF_FFFF);
    axil_expect(SLICE_SELECT, 3, OKAY, 32'h3);
    axil_write(SLICE_SELECT, 0);
    axil_expect(STATUS, 0, OKAY, 32'h1);
    axil_write(ID_ADDRESS, 0);
    axil_write(STATUS, 1);
    axil_write(LINES, 32'h1234);
    axil_write(FREE_PAGES, 0);
    axil_expect(ID_ADDRESS, ID_VALUE);
    axil_expect(STATUS, 0, OKAY, 32'h1);
    check_counters();

    // unmapped addresses: DECERR, reads give 0, writes change nothing
    unmapped = '{16'h4080, 16'h40FC, 16'h4FFC, 16'h600C, 16'h602C, 16'h6030, 16'h6FFC, 16'h7000, 16'h8000,
                 16'hC000, 16'hFFFC};
    class_word = table_memory[table_find(16'h4000)][31:0];
    foreach (unmapped[i]) begin
      axil_expect(unmapped[i], 0, DECERR);
      axil_write(unmapped[i], 32'hFFFF_FFFF, DECERR);
    end
    axil_expect(16'h4000, class_word);
    axil_expect(SLICE_SELECT, 0, OKAY, 32'h3);
    axil_expect(ID_ADDRESS, ID_VALUE);

    // a strobe other than 0xF: SLVERR, nothing written or staged
    axil_write(16'h4000, ~class_word, SLVERR, 4'h7);
    axil_write(16'h4000, ~class_word, SLVERR, 4'h0);
    axil_expect(16'h4000, class_word);
    axil_write(SLICE_SELECT, 2, SLVERR, 4'h1);
    axil_expect(SLICE_SELECT, 0, OKAY, 32'h3);
  endtask

  // rows are written by word 3 from the staged words 0 to 2; reads never see staged words
  task automatic staging(input logic [15:0] row_a, input logic [15:0] row_b, input bit through_slices);
    logic [31:0] old_a [0:3];
    logic [31:0] old_b [0:3];
    logic [31:0] data;
    logic [1:0] response;
    bit answered;
    for (int w = 0; w < 4; w++) begin
      axil_read(row_a + 16'(4 * w), data, response, answered);
      old_a[w] = data;
      axil_read(row_b + 16'(4 * w), data, response, answered);
      old_b[w] = data;
    end
    for (int w = 0; w < 3; w++)
      axil_write(row_a + 16'(4 * w), 32'hA0A0_0000 | w);
    for (int w = 0; w < 4; w++)
      axil_expect(row_a + 16'(4 * w), old_a[w]);
    axil_write(row_a + 16'(4 * 1), 32'hBAD0_0001, SLVERR, 4'hC);
    axil_write(row_a + 16'(4 * 3), 32'hA0A0_0003);
    for (int slice = 0; slice < (through_slices ? 4 : 1); slice++) begin
      if (through_slices)
        axil_write(SLICE_SELECT, slice);
      for (int w = 0; w < 4; w++)
        axil_expect(row_a + 16'(4 * w), 32'hA0A0_0000 | w);
    end
    axil_write(SLICE_SELECT, 0);

    // word 3 of another row takes the words staged for the first
    for (int w = 0; w < 3; w++)
      axil_write(row_a + 16'(4 * w), 32'hC0C0_0000 | w);
    axil_write(row_b + 16'(4 * 3), 32'hC0C0_0003);
    for (int w = 0; w < 4; w++) begin
      axil_expect(row_a + 16'(4 * w), 32'hA0A0_0000 | w);
      axil_expect(row_b + 16'(4 * w), 32'hC0C0_0000 | w);
    end

    // a bad strobe on word 3 writes nothing
    axil_write(row_b + 16'(4 * 3), 32'hBAD0_0003, SLVERR, 4'h0);
    for (int w = 0; w < 4; w++)
      axil_expect(row_b + 16'(4 * w), 32'hC0C0_0000 | w);
  endtask

  task automatic run_tables();
    int live_start;
    logic [15:0] address;
    live_start = meta_memory[1];
    start_up();
    address_map();
    staging(16'h3E80, 16'h3F00, 1'b1);
    staging(16'h5FC0, 16'h5FD0, 1'b0);

    // sixteen classes, one template for each
    load_table("classes.tbl.hex");
    output_mode = READY_RANDOM;
    output_percent = 75;
    input_gap = 5;
    send_lines(0, live_start);
    wait_records();

    // table writes during traffic, to entries that the traffic never reads
    read_table("tables.live.hex");
    input_gap = 60;
    output_percent = 25;
    send_lines(live_start, line_count - live_start);
    repeat (100)
      @(posedge clk);
    if (input_remaining == 0)
      fail("traffic ended before the table writes");
    for (int i = 0; i < table_count; i++)
      axil_write(table_memory[i][47:32], table_memory[i][31:0]);
    if (input_remaining == 0)
      fail("table writes outlasted the traffic");
    wait_records();
    for (int slice = 0; slice < 4; slice++) begin
      axil_write(SLICE_SELECT, slice);
      for (int i = 0; i < table_count; i++) begin
        address = table_memory[i][47:32];
        if (address < 16'h5000 || slice == 0)
          axil_expect(address, table_memory[i][31:0]);
      end
    end
    check_counters();
  endtask

  // Results held back in the slices leave each slice round-robin by context. With the output stopped, two
  // long records fill the record path, so that the top takes no result of the batch behind them. The batch has
  // one line of equal length for each context of each slice: all slices then hold equally many lines while it is
  // dealt, so batch line n goes to slice n mod 4 and context n / 4. Up to four results of a slice leave it in the
  // order in which they ended (its result register, the choice behind it and the spine stage's two-entry buffer),
  // and every later one is the lowest waiting context above the one taken before it, else the lowest.
  // contexts of each of the top's slices
  localparam int CONTEXTS = 12;
  localparam int EARLY_RESULTS = 4;

  task automatic result_order(input int first);
    int base;
    int contexts [0:3][0:CONTEXTS-1];
    int counts [0:3];
    int line;
    int expected;
    int start;
    bit consistent;

    // The dealing rests on every earlier line having left, so the order is judged on a clean run only.
    if (errors > 0) begin
      note("result order not judged after earlier errors");
      return;
    end
    output_mode = READY_LOW;
    input_gap = 0;
    repeat (4)
      @(posedge clk);
    base = sequence_next + 2;
    send_lines(first, 2);
    wait_sent();
    repeat (2500)
      @(posedge clk);
    send_lines(first + 2, 4 * CONTEXTS);
    wait_sent();
    repeat (1200)
      @(posedge clk);
    order_count = 0;
    order_logging = 1'b1;
    output_mode = READY_ALWAYS;
    wait_records();
    order_logging = 1'b0;

    counts = '{0, 0, 0, 0};
    for (int i = 0; i < order_count; i++) begin
      line = order_serial[i] - base;
      if (line >= 0 && line < 4 * CONTEXTS) begin
        contexts[line % 4][counts[line % 4]] = line / 4;
        counts[line % 4]++;
      end
    end
    for (int slice = 0; slice < 4; slice++) begin
      string seen = "";
      for (int i = 0; i < counts[slice]; i++)
        seen = {seen, $sformatf(" %0d", contexts[slice][i])};
      if (counts[slice] != CONTEXTS) begin
        fail($sformatf("result order: %0d records of slice %0d's batch", counts[slice], slice));
        continue;
      end

      // the earliest position from which the rule holds
      start = CONTEXTS;
      for (int k = CONTEXTS - 1; k >= 1; k--) begin
        consistent = 1'b1;
        for (int i = k; i < CONTEXTS && consistent; i++) begin
          expected = -1;
          for (int j = i; j < CONTEXTS; j++)
            if (contexts[slice][j] > contexts[slice][i - 1] && (expected < 0 || contexts[slice][j] < expected))
              expected = contexts[slice][j];
          if (expected < 0)
            for (int j = i; j < CONTEXTS; j++)
              if (expected < 0 || contexts[slice][j] < expected)
                expected = contexts[slice][j];
          consistent = contexts[slice][i] == expected;
        end
        if (!consistent)
          break;
        start = k;
      end
      note($sformatf("slice %0d results by context:%s", slice, seen));
      if (start > EARLY_RESULTS)
        fail($sformatf("slice %0d results left out of round-robin order:%s", slice, seen));
    end
  endtask

  task automatic run_protocol();
    int toggle_start;
    int order_start;
    logic [31:0] value;
    int row;
    toggle_start = meta_memory[1];
    order_start = meta_memory[2];
    ready_mode = AXIL_HIGH;
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    start_up();
    load_table("mixed.tbl.hex");

    // tready held high, then toggling every cycle
    output_mode = READY_ALWAYS;
    input_gap = 0;
    send_lines(0, toggle_start);
    wait_records();
    output_mode = READY_TOGGLE;
    input_gap = 15;
    send_lines(toggle_start, order_start - toggle_start);
    wait_records();
    result_order(order_start);

    // back-to-back accesses with bready and rready tied high
    row = table_find(16'h5000 + 16'(4 * 4 * 8'h11));
    for (int i = 0; i < 24; i++) begin
      axil_write(SLICE_SELECT, i % 4);
      axil_expect(SLICE_SELECT, i % 4, OKAY, 32'h3);
      axil_expect(ID_ADDRESS, ID_VALUE);
      axil_expect(table_memory[row][47:32], table_memory[row][31:0]);
      axil_expect(table_memory[i][47:32], table_memory[i][31:0]);
    end

    // a write and a read presented together: the write goes first
    for (int slice = 0; slice < 4; slice++) begin
      axil_start(ACCESS_BOTH, SLICE_SELECT, slice, 4'hF, SLICE_SELECT);
      axil_finish();
      if (!axil_b_answered || !axil_r_answered || axil_bresp != OKAY || axil_rresp != OKAY
          || axil_rdata[1:0] != slice[1:0])
        fail($sformatf("write and read together: read gave %0d, expected %0d", axil_rdata[1:0], slice));
    end
    value = table_memory[row][31:0];
    axil_start(ACCESS_BOTH, 16'h5000 + 16'(4 * (4 * 201)), 32'h0F1E_2D3C, 4'hF, table_memory[row][47:32]);
    axil_finish();
    if (!axil_b_answered || !axil_r_answered || axil_rdata != value)
      fail("write and read together on the field map: wrong order or data");
    check_counters();
  endtask


  // One line at a time into every context of every slice, on a table whose fields show all sixteen boundaries.
  // With the output stopped, two long records stop the record path, which still takes one more result, that
  // of the short line sent first after them. Each slice then keeps its results, and batch line n (counted from
  // the next line) goes to context n / 4 of some slice. The lines are far enough
  // apart that each context steps its line alone in its slice. The table is written with class map words
  // between the staged words and word 3 of each transition row, and its rows are read back before any line
  // uses them.
  localparam int CONTEXT_LINE_GAP = 80;

  task automatic run_contexts();
    int batch_start;
    batch_start = meta_memory[1];
    start_up();
    load_table("contexts.tbl.hex");

    // rows as written, through slice 0
    ready_mode = AXIL_HIGH;
    for (int i = 0; i < table_count; i++)
      if (table_memory[i][47:32] < 16'h4000)
        axil_post(1'b0, table_memory[i][47:32], table_memory[i][31:0]);
    axil_drain();
    ready_mode = AXIL_RANDOM;

    output_mode = READY_LOW;
    input_gap = 0;
    send_lines(0, batch_start);
    wait_sent();
    repeat (2500)
      @(posedge clk);
    for (int line = batch_start; line < line_count; line++) begin
      send_lines(line, 1);
      wait_sent();
      repeat (CONTEXT_LINE_GAP)
        @(posedge clk);
    end
    output_mode = READY_ALWAYS;
    wait_records();
    check_counters();
  endtask

  initial begin
    string stem;
    int low_cycles;
    int forced_order = -1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    log_responses = $test$plusargs("responses");
    if ($value$plusargs("window=%d", window_cycles))
      note($sformatf("window of %0d cycles", window_cycles));
    if ($value$plusargs("cases=%s", cases))
      note($sformatf("vectors from %s", cases));
    stem = test_name;

    // forced_CYCLES_ORDER
    low_cycles = test_name.len() > 7 ? test_name.substr(7, test_name.len() - 1).atoi() : 0;
    for (int order = RELEASE_CONTROL_FIRST; order <= RELEASE_TOGETHER; order++)
      if (test_name == $sformatf("forced_%0d_%s", low_cycles, release_word(order)))
        forced_order = order;
    if (test_name == "restarts" || test_name == "restarts_ready" || test_name == "pulses" || forced_order >= 0)
      stem = "powerup";
    $display("[%s] period %0.4f ns", test_name, period_ns);
    read_vectors(stem);
    case (test_name)
      "workload": run_throughput("random.tbl.hex", "bytes_per_kcycle", 5000, 40000);
      "short": run_throughput("short.tbl.hex", "short_bytes_per_kcycle", 3000, 20000);
      "resets": run_resets();
      "powerup": run_powerup();
      "errors": run_errors();
      "tables": run_tables();
      "protocol": run_protocol();
      "contexts": run_contexts();
      "restarts": run_restarts(1'b0);
      "restarts_ready": run_restarts(1'b1);
      "pulses": run_pulses();
      default:
        if (forced_order >= 0)
          run_forced(low_cycles, forced_order);
        else
          fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
