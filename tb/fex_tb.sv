// ============================================================================
// fex_tb.sv : self-checking bench of the feature extractor top
// ============================================================================

`timescale 1ns/1ps

module fex_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int    PIXEL_WORDS     = 1 << 17;
  localparam int    EXPECT_WORDS    = 1 << 15;
  localparam int    GROUP_WORDS     = 1024;
  localparam int    INDEX_WORDS     = 256;
  localparam int    GROUP_FIELDS    = 6;
  localparam int    BEATS_PER_ROW   = 128;

  localparam int    CORE_RESET      = 32'h01;
  localparam int    IMMEDIATE       = 32'h02;
  localparam int    RING_RESET      = 32'h04;
  localparam int    HOLD            = 32'h08;
  localparam int    RING_TRAFFIC    = 32'h10;
  localparam int    RING_FIRST      = 32'h20;
  localparam int    SWEEP           = 32'h40;
  localparam int    ADDRESS_SCAN    = 32'h80;
  localparam int    KEEP_STREAM     = 32'h100;
  localparam int    TURN_HOLD       = 32'h200;
  localparam int    DESC_WAIT       = 32'h400;
  localparam int    DRAIN           = 32'h800;
  localparam int    LATENCY_POLL    = 32'h1000;
  localparam int    START_WRITE     = 32'h2000;

  localparam real   RING_PERIOD_NS  = 4.0;
  localparam real   RING_PHASE_NS   = 1.37;

  localparam logic [1:0] OP_WRITE   = 2'b00;
  localparam logic [1:0] OP_READ    = 2'b01;
  localparam logic [1:0] OP_RREPLY  = 2'b10;
  localparam logic [1:0] OP_WREPLY  = 2'b11;

  localparam logic [7:0] REG_IDENT        = 8'h00;
  localparam logic [7:0] REG_THRESH       = 8'h01;
  localparam logic [7:0] REG_HEIGHT       = 8'h02;
  localparam logic [7:0] REG_DESC_COUNT   = 8'h03;
  localparam logic [7:0] REG_LANES        = 8'h00;
  localparam logic [7:0] REG_KPT_COUNT    = 8'h01;
  localparam logic [7:0] REG_KPT_CYCLES   = 8'h02;
  localparam logic [7:0] REG_BANK_LATENCY = 8'h03;
  localparam logic [7:0] REG_STALL_CYCLES = 8'h04;
  localparam logic [7:0] REG_QUEUE_PEAK   = 8'h05;

  localparam logic [15:0] IDENT_VALUE   = 16'hFE01;
  localparam logic [15:0] THRESH_RESET  = 16'h0200;
  localparam logic [15:0] HEIGHT_RESET  = 16'h0100;

  // Stream stop under back-pressure counts once the input has waited this long
  localparam int    STOP_CYCLES     = 1000;
  localparam int    PROGRESS_CYCLES = 400000;
  localparam int    MAX_PRINTS      = 20;
  localparam int    SETTLE_CYCLES   = 200;
  localparam int    DRAIN_CYCLES    = 400;
  localparam int    SEGMENT_LIMIT   = 32;

  // Every response passes the six registers from bank address to wx and wy,
  // and none may take longer
  localparam int    BANK_PIPELINE    = 6;
  localparam int    BANK_LATENCY_MAX = 6;
  localparam int    HAAR_LATENCY_MIN = 4;
  localparam int    READY_STEPS      = 10;
  localparam int    READY_REPEAT     = 23;

  // Capture sweep: first offset from the ring write to the pix_tuser beat, one
  // more than the capture latency measured on the design
  localparam int    SWEEP_START     = 5;

  localparam int    CHOICE_OPEN     = 0;
  localparam int    CHOICE_FLOOR    = 1;
  localparam int    CHOICE_NEXT     = 2;

  // Reset pins move this fraction of a period after a rising edge
  localparam real   PIN_OFFSET      = 0.3;

  // A stream port may stay open for two synchronizer edges and the edge of
  // its port-enable flop after its reset pin falls
  localparam int    CLOSE_EDGES     = 3;

  // Power-up edge on which the port enables clear
  localparam int    PORT_CLEAR_EDGE = 3;

  // A refresh needs the ring's reset synchronizer and its request flop
  // behind it, so pix_tready stays low until this ring edge after ring_rst_n
  // rises
  localparam int    REFRESH_RING_EDGES = 3;
  localparam int    REFRESH_CYCLES     = 64;

  localparam int    RESET_CYCLES      = 12;
  localparam int    RING_RESET_CYCLES = 10;
  localparam int    TURN_ROWS         = 3;
  localparam int    FLIGHT_PACKETS    = 8;

  // Partition 0 is read back to back from the row before the first reports.
  // Its node sees a read every 16 clk cycles, less than one refresh of the
  // status copy, so no copied value is missed.
  localparam int    POLL_ROW        = 61;
  localparam int    POLL_READS      = 48;

  // Deadline forecast, in cycles at one pixel per cycle and partition
  localparam int    ROW_CYCLES      = 256;
  localparam int    FORECAST_MARGIN = 16;
  localparam int    FEW_FRAMES      = 16;
  localparam int    QUIET_PEAK      = 11;
  localparam int    TURN_PEAK       = 12;
  localparam int    SAFE_STRIPE     = 2;

  // The intake holds four beats, so a stop that begins before the fifth beat
  // of a group is taken holds its pix_tuser beat. Behind partition 0's queue
  // hold such a stop lasts well over HELD_STOP_CYCLES.
  localparam int    INTAKE_BEATS     = 4;
  localparam int    HELD_STOP_CYCLES = 100;

  // The queue hold keeps two entries in reserve beyond the reports still
  // owed, so it holds only at an occupancy of 14 or more
  localparam int    HOLD_PEAK        = 14;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================

  logic         clk        = 1'b0;
  logic         ring_clk   = 1'b0;
  logic         rst_n      = 1'b0;
  logic         ring_rst_n = 1'b0;

  logic [63:0]  pix_tdata  = '0;
  logic         pix_tvalid;
  logic         valid_drive  = 1'b0;
  logic         valid_glitch = 1'b0;
  logic         pix_tready;
  logic         pix_tlast  = 1'b0;
  logic         pix_tuser  = 1'b0;

  logic [127:0] desc_tdata;
  logic         desc_tvalid;
  logic         desc_tready = 1'b0;
  logic         desc_tlast;

  logic [7:0]   ring_in_data   = '0;
  logic         ring_in_valid  = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;

  logic         scan_en  = 1'b0;
  logic [17:0]  scan_in  = '0;
  logic [17:0]  scan_out;

  bit           power_up_hold = 1'b1;

  fex_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .pix_tdata      (pix_tdata),
    .pix_tvalid     (pix_tvalid),
    .pix_tready     (pix_tready),
    .pix_tlast      (pix_tlast),
    .pix_tuser      (pix_tuser),
    .desc_tdata     (desc_tdata),
    .desc_tvalid    (desc_tvalid),
    .desc_tready    (desc_tready),
    .desc_tlast     (desc_tlast),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  assign pix_tvalid = valid_drive ^ valid_glitch;

  real period_ns = 1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  initial begin
    #(RING_PHASE_NS);
    forever begin
      #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
    end
  end

  // ==========================================================================
  // Case data
  // ==========================================================================

  string        test_name;
  string        case_dir;

  logic [63:0]  pixel_mem  [PIXEL_WORDS];
  logic [127:0] expect_mem [EXPECT_WORDS];
  logic [31:0]  group_mem  [GROUP_WORDS];
  logic [31:0]  index_mem  [INDEX_WORDS];

  int           group_count;
  int           segment_count;

  function automatic int group_field(int group, int field);
    return int'(group_mem[1 + GROUP_FIELDS * group + field]);
  endfunction

  function automatic int group_offset(int group);  return group_field(group, 0); endfunction
  function automatic int group_height(int group);  return group_field(group, 1); endfunction
  function automatic int group_thresh(int group);  return group_field(group, 2); endfunction
  function automatic int group_flags(int group);   return group_field(group, 3); endfunction
  function automatic int group_event(int group);   return group_field(group, 4); endfunction
  function automatic int group_spare(int group);   return group_field(group, 5); endfunction

  int segment_base [SEGMENT_LIMIT];

  function automatic int segment_first(int segment, int stripe);
    return int'(index_mem[1 + 8 * segment + 2 * stripe]);
  endfunction

  function automatic int segment_length(int segment, int stripe);
    return int'(index_mem[1 + 8 * segment + 2 * stripe + 1]);
  endfunction

  task automatic load_file(string name);
    int handle;
    string path;
    path = {case_dir, "/", name};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("BENCH FAIL missing case file %s", path);
      $finish;
    end
    $fclose(handle);
  endtask

  task automatic load_case();
    case_dir = {"tests/cases/", test_name};
    load_file("pixels.hex");
    load_file("groups.hex");
    load_file("expect.hex");
    load_file("index.hex");
    group_mem[0] = 32'hFFFF_FFFF;
    index_mem[0] = 32'hFFFF_FFFF;
    $readmemh({case_dir, "/pixels.hex"}, pixel_mem);
    $readmemh({case_dir, "/groups.hex"}, group_mem);
    $readmemh({case_dir, "/expect.hex"}, expect_mem);
    $readmemh({case_dir, "/index.hex"}, index_mem);
    group_count   = int'(group_mem[0]);
    segment_count = int'(index_mem[0]);
    if (group_count <= 0 || group_count > 100 || segment_count <= 0 || segment_count > 30) begin
      $display("BENCH FAIL unreadable case %s (groups %0d, segments %0d)", case_dir, group_count, segment_count);
      $finish;
    end

    segment_base[0] = 0;
    for (int group = 0, seg = 0; group < group_count; group++) begin
      if ((group_flags(group) & CORE_RESET) != 0 && seg + 1 < SEGMENT_LIMIT) segment_base[++seg] = group + 1;
    end
  endtask

  // ==========================================================================
  // Errors and watchdog
  // ==========================================================================

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_PRINTS) $display("BENCH FAIL %s (at %0t)", message, $time);
  endfunction

  longint watchdog_ns = 3_000_000;

  initial begin
    #(real'(watchdog_ns));
    $display("BENCH FAIL watchdog after %0d ns in test %s", watchdog_ns, test_name);
    $finish;
  end

  // ==========================================================================
  // Core cycle count and reset monitors
  // ==========================================================================

  longint cycle = 0;
  int     core_low_edges     = 0;
  int     ring_low_edges     = 0;
  int     core_release_edges = 99;
  int     ring_release_edges = 99;
  bit     refresh_wait       = 1'b1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      if (core_low_edges < 99) core_low_edges++;
      if (core_low_edges > CLOSE_EDGES) begin
        if (pix_tready !== 1'b0) fail($sformatf("pix_tready open %0d edges after rst_n fell", core_low_edges));
        if (desc_tvalid !== 1'b0) fail($sformatf("desc_tvalid open %0d edges after rst_n fell", core_low_edges));
      end
      core_release_edges = 0;
      refresh_wait = 1'b1;
    end else begin
      core_low_edges = 0;
      if (core_release_edges < 2) begin
        if (pix_tready !== 1'b0) fail("pix_tready high within two edges of the rst_n release");
        if (desc_tvalid !== 1'b0) fail("desc_tvalid high within two edges of the rst_n release");
      end
      if (core_release_edges < 99) core_release_edges++;
      if ($isunknown(pix_tready) || $isunknown(desc_tvalid)) fail("stream control output unknown after reset");

      // The first opening after a core reset needs a refresh from a running ring
      if (refresh_wait && pix_tready === 1'b1) begin
        if (ring_release_edges < REFRESH_RING_EDGES)
          fail($sformatf("pix_tready opened after a core reset %0d ring edges after ring_rst_n rose (%s)",
                         ring_release_edges, ring_rst_n ? "ring running" : "ring in reset"));
        refresh_wait = 1'b0;
      end
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      if (ring_low_edges < 99) ring_low_edges++;
      if (ring_low_edges > CLOSE_EDGES && ring_out_valid !== 1'b0)
        fail($sformatf("ring_out_valid open %0d edges after ring_rst_n fell", ring_low_edges));
      ring_release_edges = 0;
    end else begin
      ring_low_edges = 0;
      if (ring_release_edges < 2 && ring_out_valid !== 1'b0) fail("ring_out_valid high within two edges of the ring_rst_n release");
      if (ring_release_edges < 99) ring_release_edges++;
      if ($isunknown(ring_out_valid)) fail("ring_out_valid unknown after reset");
    end
  end

  // No transfer may start before the port enables clear, since the ports
  // carry undefined values until then
  always @(posedge clk) begin
    if (cycle < PORT_CLEAR_EDGE) begin
      if (pix_tvalid !== 1'b0 || desc_tready !== 1'b0)
        fail($sformatf("pix_tvalid %b desc_tready %b on clk edge %0d, before the port enable clears",
                       pix_tvalid, desc_tready, cycle + 1));
      if (pix_tvalid === 1'b1 && pix_tready === 1'b1)
        fail($sformatf("pixel beat taken on clk edge %0d, before the port enable clears", cycle + 1));
      if (desc_tvalid === 1'b1 && desc_tready === 1'b1)
        fail($sformatf("descriptor beat taken on clk edge %0d, before the port enable clears", cycle + 1));
    end
  end

  // ==========================================================================
  // Stream port timing
  // ==========================================================================

  // Each stream control port moves only on a rising edge of its own clock,
  // whatever the reset pins do
  realtime clk_rise_time  = -1.0;
  realtime ring_rise_time = -1.0;

  always @(posedge clk)      clk_rise_time  = $realtime;
  always @(posedge ring_clk) ring_rise_time = $realtime;

  always @(pix_tready) begin
    if ($realtime > 0.0 && $realtime != clk_rise_time)
      fail($sformatf("pix_tready moved to %b %0.3f ns after a clk edge, rst_n %b", pix_tready,
                     $realtime - clk_rise_time, rst_n));
  end

  always @(desc_tvalid) begin
    if ($realtime > 0.0 && $realtime != clk_rise_time)
      fail($sformatf("desc_tvalid moved to %b %0.3f ns after a clk edge, rst_n %b", desc_tvalid,
                     $realtime - clk_rise_time, rst_n));
  end

  always @(ring_out_valid) begin
    if ($realtime > 0.0 && $realtime != ring_rise_time)
      fail($sformatf("ring_out_valid moved to %b %0.3f ns after a ring_clk edge, ring_rst_n %b", ring_out_valid,
                     $realtime - ring_rise_time, ring_rst_n));
  end

  // ==========================================================================
  // Pixel driver
  // ==========================================================================

  int      pending_group [$];
  int      active_group  = -1;
  int      active_base;
  int      active_beats;
  int      active_pos;
  bit      active        = 1'b0;
  bit      abort_stream  = 1'b0;
  int      gap_percent   = 0;

  longint  pixel_beats       = 0;
  longint  first_beat_cycle  = -1;
  longint  last_beat_cycle   = -1;
  longint  stopped_cycles    = 0;
  longint  release_cycle     = -1;
  longint  first_after_reset = -1;

  // Start gate of the next group: released gate_offset cycles after the clock
  // edge that follows the ring edge taking the marked ring byte
  bit      gate_closed       = 1'b0;
  int      gate_offset       = 0;
  realtime mark_time         = -1.0;
  longint  mark_cycle        = -1;
  longint  tuser_cycle       = -1;
  bit      group_sent [GROUP_WORDS];

  // Lag behind one beat every second cycle since the first beat; bursts of
  // the pixel FIFOs move it by a few cycles, so only LAG_CYCLES or more marks a stall
  localparam int LAG_CYCLES = 16;

  longint  stream_lag       = 0;
  longint  first_lag_cycle  = -1;
  int      first_lag_row    = -1;
  int      first_lag_group  = -1;

  always @(posedge clk) begin
    if (valid_drive && pix_tready) begin
      if (!active) fail("pixel beat accepted with no group active");
      if (first_beat_cycle >= 0) stream_lag = cycle - first_beat_cycle - 2 * pixel_beats;
      if (stream_lag >= LAG_CYCLES && first_lag_cycle < 0) begin
        first_lag_cycle = cycle;
        first_lag_row   = active_pos / BEATS_PER_ROW;
        first_lag_group = active_group;
      end
      pixel_beats++;
      if (first_beat_cycle < 0) first_beat_cycle = cycle;
      last_beat_cycle = cycle;
      if (first_after_reset < 0 && release_cycle >= 0) first_after_reset = cycle;
      if (active_pos == 0) tuser_cycle = cycle;
      active_pos++;
      if (active_pos == active_beats) active = 1'b0;
    end

    if (valid_drive && !pix_tready && rst_n) stopped_cycles++;
    else stopped_cycles = 0;

    if (abort_stream) begin
      active = 1'b0;
      abort_stream = 1'b0;
    end

    if (mark_time >= 0.0 && $realtime > mark_time) begin
      mark_cycle = cycle;
      mark_time  = -1.0;
    end

    if (!active && pending_group.size() > 0 &&
        (!gate_closed || (mark_cycle >= 0 && cycle >= mark_cycle + gate_offset))) begin
      active_group = pending_group.pop_front();
      active_base  = group_offset(active_group);
      active_beats = group_height(active_group) * BEATS_PER_ROW;
      active_pos   = 0;
      active       = 1'b1;
      gate_closed  = 1'b0;
      group_sent[active_group] = 1'b1;
    end

    if (active && !power_up_hold &&
        ((valid_drive && !pix_tready && rst_n) || gap_percent == 0 || $urandom_range(99) >= gap_percent)) begin
      valid_drive <= 1'b1;
      pix_tdata   <= pixel_mem[active_base + active_pos];
      pix_tuser   <= (active_pos == 0);
      pix_tlast   <= (active_pos % BEATS_PER_ROW == BEATS_PER_ROW - 1);
    end else begin
      valid_drive <= 1'b0;
      pix_tuser   <= 1'b0;
      pix_tlast   <= 1'b0;
    end
  end

  // Mid-cycle pulses on pix_tvalid, undone before the next edge
  bit glitch_valid = 1'b0;

  always @(posedge clk) begin
    if (glitch_valid && !power_up_hold) begin
      #(0.3 * period_ns);
      valid_glitch = 1'b1;
      #(0.4 * period_ns);
      valid_glitch = 1'b0;
    end
  end

  // ==========================================================================
  // Descriptor checker
  // ==========================================================================

  int      ready_percent  = 100;
  bit      ready_pattern  = 1'b0;
  bit      hold_output    = 1'b0;

  // desc_tready patterns of ON cycles high and OFF cycles low, each repeated
  // READY_REPEAT times, so buffer reads fall in every phase of the writes
  localparam int READY_ON  [READY_STEPS] = '{1, 2, 1, 3, 1, 4, 2, 5, 1, 7};
  localparam int READY_OFF [READY_STEPS] = '{1, 1, 2, 1, 3, 2, 3, 1, 4, 3};

  int      ready_step     = 0;
  int      ready_phase    = 0;
  int      ready_rounds   = 0;

  always @(posedge clk) begin
    if (ready_pattern) begin
      desc_tready <= !power_up_hold && !hold_output && ready_phase < READY_ON[ready_step];
      ready_phase++;
      if (ready_phase == READY_ON[ready_step] + READY_OFF[ready_step]) begin
        ready_phase = 0;
        ready_rounds++;
        if (ready_rounds == READY_REPEAT) begin
          ready_rounds = 0;
          ready_step = (ready_step + 1) % READY_STEPS;
        end
      end
    end else begin
      desc_tready <= !hold_output && (ready_percent >= 100 || $urandom_range(99) < ready_percent) && !power_up_hold;
    end
  end

  int           segment        = 0;
  int           mismatches     = 0;
  int           received [4]   = '{0, 0, 0, 0};
  int           since_reset [4] = '{0, 0, 0, 0};
  int           described [4]  = '{0, 0, 0, 0};
  int           expect_pos [4] = '{0, 0, 0, 0};
  int           group_choice [GROUP_WORDS];
  bit           sweep_written [GROUP_WORDS];
  longint       descriptors    = 0;
  longint       last_desc_cycle = 0;
  logic [127:0] beats [5];
  int           beat_count     = 0;
  bit           waiting        = 1'b0;
  logic [127:0] waiting_data;
  logic         waiting_last;
  longint       held_cycles    = 0;

  function automatic string header_text(logic [63:0] header);
    return $sformatf("x %0d y %0d stripe %0d size %0d lap %0d resp %0d group %0d",
                     header[7:0], header[19:8], header[21:20], header[22] ? 21 : 15,
                     header[23], header[38:24], header[47:40]);
  endfunction

  function automatic int expected_word(int stripe, int position);
    return 5 * (segment_first(segment, stripe) + position);
  endfunction

  function automatic int expected_group(int word);
    return segment_base[segment] + int'(expect_mem[word][47:40]);
  endfunction

  // A swept group keeps the entries above its floor threshold, and those up to
  // the next threshold only when the write missed the group
  function automatic bit ambiguous(int word);
    int group;
    group = expected_group(word);
    return group < group_count && sweep_written[group] && int'(expect_mem[word][38:24]) <= group_spare(group);
  endfunction

  function automatic int missing_descriptors(int stripe);
    int count;
    int word;
    int group;
    count = 0;
    for (int position = expect_pos[stripe]; position < segment_length(segment, stripe); position++) begin
      word  = expected_word(stripe, position);
      group = expected_group(word);
      if (group < group_count && !group_sent[group]) continue;
      if (ambiguous(word) && group_choice[group] == CHOICE_NEXT) continue;
      count++;
    end
    return count;
  endfunction

  function automatic void compare_descriptor();
    logic [63:0] header;
    int          stripe;
    int          index;
    int          word;
    int          group;
    int          first_value;
    logic [127:0] expected [5];

    header = beats[0][63:0];
    stripe = int'(header[21:20]);
    if (beats[0][127:64] != '0 || header[63:48] != '0 || header[39] != 1'b0)
      fail($sformatf("descriptor header has nonzero reserved bits: %032h", beats[0]));

    received[stripe]++;
    since_reset[stripe]++;
    described[stripe]++;
    descriptors++;
    last_desc_cycle = cycle;

    forever begin
      index = expect_pos[stripe];
      if (index >= segment_length(segment, stripe)) begin
        mismatches++;
        fail($sformatf("unexpected descriptor %0d of stripe %0d in segment %0d: %s",
                       index, stripe, segment, header_text(header)));
        return;
      end
      word = expected_word(stripe, index);
      if (!ambiguous(word)) break;
      group = expected_group(word);
      if (group_choice[group] == CHOICE_OPEN) begin
        group_choice[group] = (expect_mem[word][63:0] == header) ? CHOICE_FLOOR : CHOICE_NEXT;
        $display("sweep: group %0d decided by stripe %0d: THRESH %04h", group, stripe,
                 (group_choice[group] == CHOICE_FLOOR) ? group_thresh(group) : group_spare(group));
      end
      if (group_choice[group] == CHOICE_FLOOR) break;
      expect_pos[stripe]++;
    end
    expect_pos[stripe]++;

    for (int b = 0; b < 5; b++) expected[b] = expect_mem[word + b];

    if (expected[0] != beats[0]) begin
      mismatches++;
      fail($sformatf("descriptor %0d of stripe %0d segment %0d header: expected %s, got %s",
                     index, stripe, segment, header_text(expected[0][63:0]), header_text(header)));
      return;
    end

    first_value = -1;
    for (int v = 63; v >= 0; v--) begin
      if (beats[1 + v / 16][8 * (v % 16) +: 8] != expected[1 + v / 16][8 * (v % 16) +: 8]) first_value = v;
    end
    if (first_value >= 0) begin
      mismatches++;
      fail($sformatf("descriptor %0d of stripe %0d segment %0d (%s) value %0d: expected %0d, got %0d",
                     index, stripe, segment, header_text(header), first_value,
                     $signed(expected[1 + first_value / 16][8 * (first_value % 16) +: 8]),
                     $signed(beats[1 + first_value / 16][8 * (first_value % 16) +: 8])));
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      beat_count = 0;
      waiting = 1'b0;
    end else begin
      if (waiting) begin
        if (desc_tvalid !== 1'b1) fail("desc_tvalid dropped before the beat was accepted");
        else if (desc_tdata !== waiting_data || desc_tlast !== waiting_last)
          fail("desc_tdata or desc_tlast changed while waiting for desc_tready");
      end

      if (desc_tvalid && desc_tready) begin
        if ($isunknown(desc_tdata) || $isunknown(desc_tlast)) fail("descriptor beat carries unknown bits");
        beats[beat_count] = desc_tdata;
        if (desc_tlast !== (beat_count == 4))
          fail($sformatf("desc_tlast is %0b on beat %0d of a descriptor", desc_tlast, beat_count));
        if (desc_tlast || beat_count == 4) begin
          compare_descriptor();
          beat_count = 0;
        end else begin
          beat_count++;
        end
      end

      waiting      = desc_tvalid && !desc_tready;
      if (waiting) held_cycles++;
      waiting_data = desc_tdata;
      waiting_last = desc_tlast;
    end
  end

  // ==========================================================================
  // Bank latency monitor
  // ==========================================================================

  // A row tile is a read of all sixteen integral banks at one row field, of
  // sixteen consecutive words. The row tile of lattice row v + 2 of each
  // sample row is read in the same slot of every frame, and rows 0 and 1 of
  // the next keypoint in the other descriptor slot. The first row tile after
  // a reset is a row 0 or 1, which marks that slot. Each sample row takes the
  // oldest row tile of the other slot when pass 0 loads its Haar responses,
  // and every response of the row is counted from the cycle the banks took
  // that tile's address to the cycle its register loads, both counted. Every
  // pass loads the lane registers, pass 1 the queue registers and passes 0
  // and 2 the hold registers, so a hold load just after pass 1 is pass 2. The
  // lane load after pass 2 moves samples 15 to 19 from the hold registers and
  // is no Haar response.
  localparam int TILE_QUEUE_LIMIT = 2;
  localparam int SAMPLE_ROWS      = 20;

  bit     monitor_on     [4] = '{default: 1'b0};
  longint tile_cycles    [4][$];
  int     prefetch_slot  [4] = '{default: -1};
  int     sample_slot    [4] = '{default: -1};
  longint sample_tile    [4] = '{default: -1};
  int     last_pass      [4] = '{default: -1};
  int     sample_rows    [4] = '{default: 0};
  int     latency_peak   [4] = '{default: 0};

  // Whether the sixteen banks took sixteen consecutive words of the row
  function automatic bit consecutive_words(int partition, int row);
    bit held [64];
    int first;
    held  = '{default: 1'b0};
    first = -1;
    for (int bank = 0; bank < 16; bank++)
      held[16 * int'(fex_bench_probe::bank_address[partition][bank][1:0]) + (bank - row + 64) % 16] = 1'b1;
    for (int word = 0; word < 64; word++) if (held[word] && !held[(word + 63) % 64]) first = word;
    if (first < 0) return 1'b0;
    for (int j = 0; j < 16; j++) if (!held[(first + j) % 64]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void monitor_clear(int partition);
    tile_cycles[partition].delete();
    prefetch_slot[partition] = -1;
    sample_slot[partition]   = -1;
    sample_tile[partition]   = -1;
    last_pass[partition]     = -1;
  endfunction

  // Falling edge, with what the models saw on the rising edge before it
  function automatic void monitor_edge(int partition);
    bit full_row;
    int row;
    int slot;
    bit hold;
    bit queue;
    bit lane;
    int pass;
    int latency;

    // Row tile
    full_row = fex_bench_probe::bank_reads[partition] == '1;
    row      = int'(fex_bench_probe::bank_address[partition][0][7:2]);
    slot     = int'(cycle % 4);
    for (int bank = 1; bank < 16 && full_row; bank++)
      if (int'(fex_bench_probe::bank_address[partition][bank][7:2]) != row) full_row = 1'b0;
    if (full_row && !consecutive_words(partition, row)) begin
      fail($sformatf("partition %0d read all banks at row %0d, not sixteen consecutive words", partition, row));
    end else if (full_row && prefetch_slot[partition] < 0) begin
      prefetch_slot[partition] = slot;
    end else if (full_row && slot != prefetch_slot[partition]) begin
      if (sample_slot[partition] < 0) sample_slot[partition] = slot;
      if (slot != sample_slot[partition])
        fail($sformatf("partition %0d read a row tile in slot %0d, sample rows use %0d and rows 0 and 1 use %0d",
                       partition, slot, sample_slot[partition], prefetch_slot[partition]));
      tile_cycles[partition].push_back(cycle);
      if (tile_cycles[partition].size() > TILE_QUEUE_LIMIT)
        fail($sformatf("partition %0d: %0d row tiles wait for their sample rows", partition, tile_cycles[partition].size()));
    end

    // Haar response loads
    hold  = fex_bench_probe::gate_loads[partition][fex_bench_probe::GATE_HOLD];
    queue = fex_bench_probe::gate_loads[partition][fex_bench_probe::GATE_QUEUE];
    lane  = fex_bench_probe::gate_loads[partition][fex_bench_probe::GATE_LANE];
    pass  = queue ? 1 : hold ? (last_pass[partition] == 1 ? 2 : 0) : -1;
    if (hold && queue)
      fail($sformatf("partition %0d loaded hold and queue registers in one cycle", partition));
    else if (pass >= 0 && !lane)
      fail($sformatf("partition %0d loaded the Haar responses of pass %0d without the lane registers", partition, pass));
    else if (pass < 0 && lane && last_pass[partition] != 2)
      fail($sformatf("partition %0d loaded the lane registers outside the passes of a sample row", partition));
    last_pass[partition] = pass;

    if (pass == 0) begin
      if (tile_cycles[partition].size() == 0) begin
        fail($sformatf("partition %0d formed a sample row with no row tile read for it", partition));
        sample_tile[partition] = -1;
      end else begin
        sample_tile[partition] = tile_cycles[partition].pop_front();
        sample_rows[partition]++;
      end
    end

    if (pass >= 0 && sample_tile[partition] >= 0) begin
      latency = int'(cycle - sample_tile[partition]) + 1;
      if (latency > latency_peak[partition]) latency_peak[partition] = latency;
      if (latency > BANK_LATENCY_MAX)
        fail($sformatf("partition %0d: Haar responses of pass %0d took %0d cycles from the row tile address, above the limit of %0d",
                       partition, pass, latency, BANK_LATENCY_MAX));
    end
  endfunction

  always @(negedge clk) begin
    for (int partition = 0; partition < 4; partition++) begin
      if (!rst_n) monitor_clear(partition);
      else if (monitor_on[partition] && (fex_bench_probe::bank_reads[partition] == '1 ||
                                         fex_bench_probe::gate_loads[partition] != '0 || last_pass[partition] >= 0))
        monitor_edge(partition);
      fex_bench_probe::bank_reads[partition] = '0;
      fex_bench_probe::gate_loads[partition] = '0;
    end
  end

  // In a netlist the clock gates are library cells with no model to report,
  // so the monitor leaves that partition out. In RTL the sixteen banks and
  // three Haar gates must all report.
  task automatic monitor_start();
    int banks;
    int gates;
    for (int partition = 0; partition < 4; partition++) begin
      banks = $countones(fex_bench_probe::bank_found[partition]);
      gates = $countones(fex_bench_probe::gate_found[partition]);
      if (fex_bench_probe::gate_count[partition] == 0) begin
        $display("bank latency monitor: partition %0d left out, its clock gates are netlist cells", partition);
      end else if (banks != 16 || gates != fex_bench_probe::HAAR_GATES) begin
        fail($sformatf("bank latency monitor: partition %0d has %0d of 16 integral banks and %0d of 3 Haar gates reporting",
                       partition, banks, gates));
      end else begin
        monitor_on[partition] = 1'b1;
      end
    end
  endtask

  // Every described keypoint formed its twenty sample rows, and no row tile
  // is left without its sample row
  task automatic monitor_finish();
    for (int partition = 0; partition < 4; partition++) begin
      if (!monitor_on[partition]) continue;
      $display("bank latency monitor: partition %0d formed %0d sample rows, largest latency %0d cycles",
               partition, sample_rows[partition], latency_peak[partition]);
      if (sample_rows[partition] < SAMPLE_ROWS * described[partition])
        fail($sformatf("bank latency monitor: partition %0d formed %0d sample rows for %0d descriptors",
                       partition, sample_rows[partition], described[partition]));
      if (tile_cycles[partition].size() != 0)
        fail($sformatf("bank latency monitor: partition %0d has %0d row tiles with no sample row",
                       partition, tile_cycles[partition].size()));
    end
  endtask

  // ==========================================================================
  // Ring driver and collector
  // ==========================================================================

  // Ring bytes to send, with flags: EARLY may be driven during the ring reset,
  // MARK records the time of the ring edge that takes the byte
  localparam int TX_EARLY = 9;
  localparam int TX_MARK  = 8;

  logic [9:0]  ring_tx [$];
  logic [31:0] ring_rx [$];
  logic [31:0] ring_collect;
  int          ring_bytes = 0;
  bit          mark_next  = 1'b0;
  bit          mark_first = 1'b0;

  always @(posedge ring_clk) begin
    logic [9:0] entry;
    if (ring_tx.size() > 0 && (ring_rst_n || ring_tx[0][TX_EARLY])) begin
      entry = ring_tx.pop_front();
      ring_in_valid <= 1'b1;
      ring_in_data  <= entry[7:0];
      if (entry[TX_MARK]) mark_time = $realtime + RING_PERIOD_NS;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data  <= '0;
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_bytes = 0;
    end else if (ring_out_valid) begin
      ring_collect[8 * ring_bytes +: 8] = ring_out_data;
      ring_bytes++;
      if (ring_bytes == 4) begin
        ring_rx.push_back(ring_collect);
        ring_bytes = 0;
      end
    end else if (ring_bytes != 0) begin
      fail($sformatf("ring_out_valid fell after %0d bytes of a packet", ring_bytes));
      ring_bytes = 0;
    end
  end

  // ==========================================================================
  // Ring transactions
  // ==========================================================================

  typedef struct {
    logic [1:0]  op;
    logic [2:0]  hop;
    logic [7:0]  address;
    logic [15:0] data;
    logic [31:0] expected;
    logic [31:0] mask;
  } ring_request_t;

  ring_request_t ring_batch [$];
  logic [15:0]   ring_reply [$];

  logic [15:0] ring_thresh = THRESH_RESET;
  logic [15:0] ring_height = HEIGHT_RESET;
  logic [15:0] core_thresh = THRESH_RESET;
  logic [15:0] core_height = HEIGHT_RESET;
  logic [15:0] lanes       = '0;

  function automatic logic [31:0] packet(logic [1:0] op, logic [2:0] hop, logic [7:0] address, logic [15:0] data);
    return {data, address, op, 3'b000, hop};
  endfunction

  // Register value a read should return, with a mask of the bits to check
  function automatic void register_value(int node, logic [7:0] address, output logic [15:0] value,
                                         output logic [15:0] mask);
    value = '0;
    mask  = 16'hFFFF;
    if (node == 0) begin
      case (address)
        REG_IDENT:      value = IDENT_VALUE;
        REG_THRESH:     value = ring_thresh;
        REG_HEIGHT:     value = ring_height;
        REG_DESC_COUNT: mask = '0;
        default:        value = '0;
      endcase
    end else begin
      case (address)
        REG_LANES:      begin value = lanes; mask = (lanes == 0) ? 16'h0000 : 16'hFFFF; end
        REG_KPT_COUNT, REG_KPT_CYCLES, REG_BANK_LATENCY, REG_STALL_CYCLES, REG_QUEUE_PEAK: mask = '0;
        default:        value = '0;
      endcase
    end
  endfunction

  function automatic void ring_add(logic [1:0] op, int hop, logic [7:0] address, logic [15:0] data);
    ring_request_t request;
    logic [15:0]   value;
    logic [15:0]   mask;
    request.op      = op;
    request.hop     = 3'(hop);
    request.address = address;
    request.data    = data;
    if (hop >= 5) begin
      request.expected = packet(op, 3'(hop - 5), address, data);
      request.mask     = 32'hFFFF_FFFF;
    end else if (op == OP_READ) begin
      register_value(hop, address, value, mask);
      request.expected = packet(OP_RREPLY, 3'd0, address, value);
      request.mask     = {mask, 16'hFFFF};
    end else begin
      request.expected = packet(OP_WREPLY, 3'd0, address, data);
      request.mask     = 32'hFFFF_FFFF;
      if (hop == 0 && address == REG_THRESH) ring_thresh = data & 16'h7FFF;
      if (hop == 0 && address == REG_HEIGHT) ring_height = data & 16'h0FFF;
    end
    ring_batch.push_back(request);
  endfunction

  // Send the batch back to back and check the replies in order
  task automatic ring_flush();
    ring_request_t sent [$];
    logic [31:0]   bytes;
    logic [31:0]   reply;
    int            waited;

    ring_reply.delete();
    sent = ring_batch;
    ring_batch.delete();
    foreach (sent[i]) begin
      bytes = packet(sent[i].op, sent[i].hop, sent[i].address, sent[i].data);
      for (int b = 0; b < 4; b++)
        ring_tx.push_back({1'b0, (mark_next && i == sent.size() - 1 && b == 3) || (mark_first && i == 0 && b == 0),
                           bytes[8 * b +: 8]});
    end
    mark_next  = 1'b0;
    mark_first = 1'b0;

    foreach (sent[i]) begin
      waited = 0;
      while (ring_rx.size() == 0) begin
        @(posedge ring_clk);
        waited++;
        if (waited > 2000) begin
          fail($sformatf("no ring reply for request %0d (op %0d hop %0d address %02h)",
                         i, sent[i].op, sent[i].hop, sent[i].address));
          ring_tx.delete();
          return;
        end
      end
      reply = ring_rx.pop_front();
      ring_reply.push_back(reply[31:16]);
      if ((reply & sent[i].mask) !== (sent[i].expected & sent[i].mask))
        fail($sformatf("ring reply to op %0d hop %0d address %02h data %04h: expected %08h, got %08h",
                       sent[i].op, sent[i].hop, sent[i].address, sent[i].data, sent[i].expected, reply));
    end
  endtask

  // ==========================================================================
  // Register checks
  // ==========================================================================

  logic [15:0] status [5][256];

  task automatic read_status();
    int k;
    for (int node = 0; node < 5; node++) begin
      for (int address = 0; address < ((node == 0) ? 4 : 6); address++) ring_add(OP_READ, node, 8'(address), 16'h0000);
    end
    ring_flush();
    k = 0;
    for (int node = 0; node < 5; node++) begin
      for (int address = 0; address < ((node == 0) ? 4 : 6); address++) status[node][address] = ring_reply[k++];
    end
  endtask

  task automatic check_lanes();
    if (!(status[1][REG_LANES] inside {16'd4, 16'd5, 16'd8}))
      fail($sformatf("LANES of partition 0 reads %0d", status[1][REG_LANES]));
    for (int node = 2; node < 5; node++) begin
      if (status[node][REG_LANES] != status[1][REG_LANES])
        fail($sformatf("LANES of partition %0d reads %0d, partition 0 reads %0d",
                       node - 1, status[node][REG_LANES], status[1][REG_LANES]));
    end
    lanes = status[1][REG_LANES];
  endtask

  // Counters while the block is idle, all cleared by the last core reset
  task automatic check_idle_status();
    int total;
    read_status();
    check_lanes();
    total = since_reset[0] + since_reset[1] + since_reset[2] + since_reset[3];
    if (status[0][REG_DESC_COUNT] != 16'(total))
      fail($sformatf("DESC_COUNT reads %0d, %0d descriptors sent since the core reset",
                     status[0][REG_DESC_COUNT], total));
    for (int j = 0; j < 4; j++) begin
      if (status[j + 1][REG_KPT_COUNT] != 16'(since_reset[j]))
        fail($sformatf("KPT_COUNT of partition %0d reads %0d, %0d descriptors seen",
                       j, status[j + 1][REG_KPT_COUNT], since_reset[j]));
      if (status[j + 1][REG_QUEUE_PEAK] > 16)
        fail($sformatf("QUEUE_PEAK of partition %0d reads %0d", j, status[j + 1][REG_QUEUE_PEAK]));
      if (since_reset[j] == 0) begin
        if (status[j + 1][REG_KPT_CYCLES] != 0 || status[j + 1][REG_BANK_LATENCY] != 0 ||
            status[j + 1][REG_QUEUE_PEAK] != 0)
          fail($sformatf("partition %0d status not zero with no keypoint since reset", j));
      end else begin
        if (status[j + 1][REG_KPT_CYCLES] < 400 / lanes)
          fail($sformatf("KPT_CYCLES of partition %0d reads %0d, below 400 / LANES", j, status[j + 1][REG_KPT_CYCLES]));
        if (status[j + 1][REG_BANK_LATENCY] < BANK_PIPELINE)
          fail($sformatf("BANK_LATENCY of partition %0d reads %0d after %0d keypoints, below the %0d registers of the path",
                         j, status[j + 1][REG_BANK_LATENCY], since_reset[j], BANK_PIPELINE));
        else if (status[j + 1][REG_BANK_LATENCY] > BANK_LATENCY_MAX)
          fail($sformatf("BANK_LATENCY of partition %0d reads %0d after %0d keypoints, above the limit of %0d",
                         j, status[j + 1][REG_BANK_LATENCY], since_reset[j], BANK_LATENCY_MAX));
        if (status[j + 1][REG_QUEUE_PEAK] == 0)
          fail($sformatf("QUEUE_PEAK of partition %0d reads 0 after %0d keypoints", j, since_reset[j]));
      end
    end
    $display("status: DESC_COUNT %0d", status[0][REG_DESC_COUNT]);
    for (int j = 0; j < 4; j++)
      $display("status: partition %0d LANES %0d KPT_COUNT %0d KPT_CYCLES %0d BANK_LATENCY %0d STALL_CYCLES %0d QUEUE_PEAK %0d",
               j, status[j + 1][0], status[j + 1][1], status[j + 1][2], status[j + 1][3],
               status[j + 1][4], status[j + 1][5]);
  endtask

  // Every address of every node at every hop, and requests that pass through
  task automatic ring_exercise();
    for (int node = 0; node < 5; node++) begin
      for (int address = 0; address < 8; address++) ring_add(OP_READ, node, 8'(address), 16'h0000);
      ring_add(OP_READ, node, 8'h80, 16'h0000);
      ring_add(OP_READ, node, 8'hFF, 16'h0000);
    end
    for (int hop = 5; hop < 8; hop++) begin
      ring_add(OP_READ, hop, 8'(hop), 16'hA5C3 ^ 16'(hop));
      ring_add(OP_WRITE, hop, REG_THRESH, 16'h1234 + 16'(hop));
      ring_add(OP_WRITE, hop, REG_HEIGHT, 16'h0040);
    end
    ring_flush();

    ring_add(OP_WRITE, 0, REG_IDENT, 16'h1111);
    ring_add(OP_WRITE, 0, REG_DESC_COUNT, 16'h2222);
    ring_add(OP_WRITE, 0, 8'h04, 16'h3333);
    ring_add(OP_WRITE, 0, 8'hC0, 16'h4444);
    for (int node = 1; node < 5; node++) begin
      for (int address = 0; address < 8; address++) ring_add(OP_WRITE, node, 8'(address), 16'hBEEF ^ 16'(node << 4 | address));
    end
    ring_add(OP_READ, 0, REG_IDENT, 16'h0000);
    ring_add(OP_READ, 0, 8'h04, 16'h0000);
    ring_add(OP_READ, 0, 8'hC0, 16'h0000);
    for (int node = 1; node < 5; node++) begin
      ring_add(OP_READ, node, REG_LANES, 16'h0000);
      ring_add(OP_READ, node, 8'h06, 16'h0000);
      ring_add(OP_READ, node, 8'h07, 16'h0000);
    end
    ring_flush();
  endtask

  // THRESH and HEIGHT keep only their listed bits and read back what was written
  task automatic ring_config_exercise();
    logic [15:0] thresh;
    logic [15:0] height;
    thresh = ring_thresh;
    height = ring_height;
    ring_add(OP_WRITE, 0, REG_THRESH, 16'hFFFF);
    ring_add(OP_WRITE, 0, REG_HEIGHT, 16'hFFFF);
    ring_add(OP_READ,  0, REG_THRESH, 16'h0000);
    ring_add(OP_READ,  0, REG_HEIGHT, 16'h0000);
    ring_add(OP_WRITE, 0, REG_THRESH, 16'h8001);
    ring_add(OP_WRITE, 0, REG_HEIGHT, 16'hF040);
    ring_add(OP_READ,  0, REG_THRESH, 16'h0000);
    ring_add(OP_READ,  0, REG_HEIGHT, 16'h0000);
    ring_add(OP_WRITE, 0, REG_THRESH, thresh);
    ring_add(OP_WRITE, 0, REG_HEIGHT, height);
    ring_add(OP_READ,  0, REG_THRESH, 16'h0000);
    ring_add(OP_READ,  0, REG_HEIGHT, 16'h0000);
    ring_flush();
  endtask

  // Unlisted addresses read 0 at every hop, bit 7 set or not; the partitions
  // go first, while the status they hold is nonzero
  localparam int SCAN_ORDER [5] = '{1, 2, 3, 4, 0};

  task automatic ring_address_scan();
    foreach (SCAN_ORDER[k]) begin
      for (int address = (SCAN_ORDER[k] == 0) ? 4 : 6; address < 256; address++)
        ring_add(OP_READ, SCAN_ORDER[k], 8'(address), 16'h0000);
      ring_flush();
    end
  endtask

  // Once traffic has stopped, two reads a refresh apart agree register by register
  task automatic check_status_settled();
    logic [15:0] first [5][256];
    first = status;
    repeat (SETTLE_CYCLES) @(posedge clk);
    read_status();
    for (int node = 0; node < 5; node++) begin
      for (int address = 0; address < ((node == 0) ? 4 : 6); address++)
        if (status[node][address] != first[node][address])
          fail($sformatf("node %0d register %0d read %0d and then %0d with no traffic",
                         node, address, first[node][address], status[node][address]));
    end
  endtask

  // Every Haar response takes four to six cycles and BANK_LATENCY keeps the
  // largest, so each reading is 0 or 4 to 6 and none is below the one before
  task automatic poll_bank_latency();
    logic [15:0] last;
    last = '0;
    repeat (POLL_READS) ring_add(OP_READ, 1, REG_BANK_LATENCY, 16'h0000);
    ring_flush();
    foreach (ring_reply[k]) begin
      if (ring_reply[k] != 0 && (ring_reply[k] < HAAR_LATENCY_MIN || ring_reply[k] > BANK_LATENCY_MAX))
        fail($sformatf("BANK_LATENCY of partition 0 reads %0d in read %0d of the poll", ring_reply[k], k));
      else if (ring_reply[k] < last)
        fail($sformatf("BANK_LATENCY of partition 0 fell from %0d to %0d in read %0d of the poll", last, ring_reply[k], k));
      last = ring_reply[k];
    end
    $display("poll: %0d reads of BANK_LATENCY in partition 0, %0d at the end", ring_reply.size(), last);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Pins move a fraction of a period after a rising edge, never on one
  task automatic core_pin(logic level);
    @(posedge clk);
    #(PIN_OFFSET * period_ns);
    rst_n = level;
  endtask

  task automatic ring_pin(logic level);
    @(posedge ring_clk);
    #(PIN_OFFSET * RING_PERIOD_NS);
    ring_rst_n = level;
  endtask

  // Power-up: both pins are low from the start and rise together once each
  // clock has had the shortest hold, so the core's refresh waits for the ring.
  // The source and the sink offer nothing until the port enables have cleared.
  localparam int POWER_UP_EDGES       = 8;
  localparam int PARTITION_RESET_EDGE = 7;

  task automatic reset_both();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      repeat (POWER_UP_EDGES) @(posedge clk);
      repeat (POWER_UP_EDGES) @(posedge ring_clk);
      begin
        repeat (PORT_CLEAR_EDGE) @(posedge clk);
        power_up_hold = 1'b0;
      end
    join
    #(PIN_OFFSET * period_ns);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (100) @(posedge clk);
  endtask

  // The partitions keep their power-up state until their registered reset
  // falls on the seventh clk edge, so their assertions count from the eighth
  initial begin
    $assertoff;
    repeat (PARTITION_RESET_EDGE) @(posedge clk);
    @(negedge clk);
    $asserton;
  end

  // A core reset clears the partition counters and keeps the configuration.
  // The pin falls while pix_tready is high, with DESC_WAIT while a descriptor
  // waits at the output, and with DRAIN once the segment's descriptors are
  // all out. With KEEP_STREAM it falls in the middle of the event row and the
  // source sends the rest of the group and then the next. A next group marked
  // IMMEDIATE is offered from the cycles of the reset on, and the registers
  // are written to its values while the core is in reset, so that the copy
  // from before the reset is stale. With RING_RESET the ring pin falls during
  // the core reset and rises well after it.
  task automatic core_reset(int group);
    int     flags;
    int     next_group;
    bit     immediate;
    bit     keep;
    bit     with_ring;
    bit     desc_wait;
    int     limit;
    longint start;

    flags      = group_flags(group);
    next_group = group + 1;
    immediate  = next_group < group_count && (group_flags(next_group) & IMMEDIATE) != 0;
    keep       = (flags & KEEP_STREAM) != 0;
    with_ring  = (flags & RING_RESET) != 0;
    desc_wait  = (flags & DESC_WAIT) != 0;

    if (keep) wait_beat(group, group_event(group) * BEATS_PER_ROW + BEATS_PER_ROW / 2);
    if ((flags & DRAIN) != 0) wait_descriptors(8 * ROW_CYCLES);

    // Drop point
    hold_output = desc_wait;
    limit = desc_wait ? 3 * ROW_CYCLES : 64;
    start = cycle;
    do begin
      @(posedge clk);
      #(PIN_OFFSET * period_ns);
    end while (!(pix_tready === 1'b1 && (desc_tvalid === 1'b1 || !desc_wait)) && cycle - start < limit);
    if (desc_wait && desc_tvalid !== 1'b1) fail("no descriptor waiting at the output for the core reset");
    else if (pix_tready !== 1'b1) fail("pix_tready low at every edge before the core reset");
    $display("core reset: rst_n falls in row %0d of group %0d, pix_tready %b desc_tvalid %b", active_pos / BEATS_PER_ROW,
             active_group, pix_tready, desc_tvalid);
    rst_n = 1'b0;

    if (keep && next_group < group_count) pending_group.push_back(next_group);
    if (!keep) abort_stream = 1'b1;
    segment++;
    for (int j = 0; j < 4; j++) begin
      received[j] = 0;
      since_reset[j] = 0;
      expect_pos[j] = 0;
    end

    // The ports may take a beat in the first edges, so the next group waits
    repeat (CLOSE_EDGES + 1) @(posedge clk);
    if (immediate) pending_group.push_back(next_group);
    if (with_ring) begin
      ring_pin(1'b0);
      ring_tx.delete();
      ring_thresh = THRESH_RESET;
      ring_height = HEIGHT_RESET;
    end else if (immediate) begin
      configure(next_group);
    end

    repeat (RESET_CYCLES) @(posedge clk);
    core_pin(1'b1);
    first_after_reset = -1;
    release_cycle = cycle;
    hold_output = 1'b0;

    // No ring byte is sent before the node takes bytes again
    if (with_ring) begin
      repeat (RING_RESET_CYCLES) @(posedge ring_clk);
      ring_pin(1'b1);
      start = cycle;
      repeat (2 * REFRESH_RING_EDGES) @(posedge ring_clk);
      ring_rx.delete();
    end

    // The core runs on the registers as they stand, once the refresh is in
    core_thresh = ring_thresh;
    core_height = ring_height;

    if (immediate) begin
      if (!with_ring) start = cycle;
      while (first_after_reset < 0 && cycle - start < REFRESH_CYCLES) @(posedge clk);
      if (first_after_reset < 0)
        fail($sformatf("no pixel beat accepted within %0d cycles of the last reset release", REFRESH_CYCLES));
      else if (with_ring)
        $display("core reset: first beat accepted %0d cycles after rst_n rose, %0d after ring_rst_n rose",
                 first_after_reset - release_cycle, first_after_reset - start);
      else
        $display("core reset: first beat accepted %0d cycles after rst_n rose", first_after_reset - release_cycle);
    end

    // Configuration as the ring holds it
    ring_add(OP_READ, 0, REG_THRESH, 16'h0000);
    ring_add(OP_READ, 0, REG_HEIGHT, 16'h0000);
    ring_flush();

    repeat (SETTLE_CYCLES) @(posedge clk);
    read_status();
    check_lanes();
    if (status[0][REG_DESC_COUNT] != 16'(since_reset[0] + since_reset[1] + since_reset[2] + since_reset[3]))
      fail($sformatf("DESC_COUNT reads %0d after a core reset", status[0][REG_DESC_COUNT]));
    for (int j = 0; j < 4; j++) begin
      for (int address = 1; address < 6; address++) begin
        if (status[j + 1][address] != 0 && !(address == REG_KPT_COUNT && status[j + 1][address] == 16'(since_reset[j])))
          fail($sformatf("partition %0d register %0d reads %0d after a core reset", j, address, status[j + 1][address]));
      end
    end
  endtask

  // The ring registers return to reset values, the core keeps its copy and
  // the pixel stream runs on. The pin falls while replies leave the ring.
  task automatic ring_reset(bit first_cycle);
    logic [31:0] bytes;
    longint      beats_before;
    int          reset_beats;
    int          waited;

    bytes = packet(OP_READ, 3'd4, REG_LANES, 16'h0000);
    repeat (FLIGHT_PACKETS) begin
      for (int b = 0; b < 4; b++) ring_tx.push_back({1'b0, 1'b0, bytes[8 * b +: 8]});
    end
    waited = 0;
    do begin
      @(posedge ring_clk);
      #(PIN_OFFSET * RING_PERIOD_NS);
      waited++;
    end while (ring_out_valid !== 1'b1 && waited < 200);
    if (ring_out_valid !== 1'b1) fail("no ring reply leaving the ring for the ring reset");
    ring_rst_n = 1'b0;
    ring_tx.delete();

    // Pixels keep at least half their pace once the reset has crossed
    repeat (3) @(negedge ring_clk);
    beats_before = pixel_beats;
    repeat (6) @(negedge ring_clk);
    reset_beats = int'(pixel_beats - beats_before);
    if (reset_beats < 6 * int'(RING_PERIOD_NS / period_ns) / 4)
      fail($sformatf("%0d pixel beats taken in six ring cycles of a ring reset alone", reset_beats));
    ring_rx.delete();
    ring_thresh = THRESH_RESET;
    ring_height = HEIGHT_RESET;

    // Two synchronizer stages and the registered reset take three edges, so the
    // node takes bytes from the fourth edge on. Three junk bytes, which would
    // start a THRESH write if taken, are offered on the edges before it.
    if (first_cycle) begin
      ring_tx.push_back({1'b1, 1'b0, 8'h00});
      ring_tx.push_back({1'b0, 1'b0, 8'h01});
      ring_tx.push_back({1'b0, 1'b0, 8'h33});
    end
    ring_add(OP_READ, 0, REG_HEIGHT, 16'h0000);
    ring_add(OP_READ, 0, REG_THRESH, 16'h0000);
    ring_add(OP_READ, 0, REG_IDENT, 16'h0000);
    ring_add(OP_READ, 4, REG_LANES, 16'h0000);
    fork
      begin
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
      begin
        if (!first_cycle) repeat (41) @(negedge ring_clk);
        ring_flush();
      end
    join
    $display("ring reset: %0d pixel beats in six ring cycles of the reset, THRESH %04h HEIGHT %04h read back",
             reset_beats, ring_reply[1], ring_reply[0]);
  endtask

  // ==========================================================================
  // Configuration
  // ==========================================================================

  // Write what group needs, so that the next capture carries the whole vector
  task automatic configure(int group);
    logic [15:0] thresh;
    logic [15:0] height;
    thresh = 16'(group_thresh(group));
    height = 16'(group_height(group));
    if (thresh == core_thresh && height == core_height) return;
    if (thresh != ring_thresh || height == ring_height) ring_add(OP_WRITE, 0, REG_THRESH, thresh);
    if (height != ring_height) ring_add(OP_WRITE, 0, REG_HEIGHT, height);
    ring_add(OP_READ, 0, REG_THRESH, 16'h0000);
    ring_add(OP_READ, 0, REG_HEIGHT, 16'h0000);
    ring_flush();
    core_thresh = thresh;
    core_height = height;
    $display("config: group %0d THRESH %04h HEIGHT %0d written at cycle %0d", group, thresh, height, cycle);
  endtask

  function automatic void check_group_config(int group);
    if (group_thresh(group) != core_thresh || group_height(group) != core_height)
      fail($sformatf("case group %0d expects THRESH %04h HEIGHT %0d, the core holds THRESH %04h HEIGHT %0d",
                     group, group_thresh(group), group_height(group), core_thresh, core_height));
  endfunction

  // ==========================================================================
  // Back-pressure
  // ==========================================================================

  int hold_peaks [4];

  localparam int PAUSE_POLLS = 12;

  task automatic hold_until_stopped();
    longint start;
    longint beats_at_stop;
    int     total;
    int     stalls;
    int     held;
    int     longest [4];
    hold_output = 1'b1;
    start = cycle;
    while (stopped_cycles < STOP_CYCLES) begin
      @(posedge clk);
      if (cycle - start > PROGRESS_CYCLES) begin
        fail("pixel stream never stopped under desc_tready back-pressure");
        hold_output = 1'b0;
        return;
      end
      if (!active && pending_group.size() == 0) begin
        fail("case ran out of pixels before the stream stopped under back-pressure");
        hold_output = 1'b0;
        return;
      end
    end
    beats_at_stop = pixel_beats;
    read_status();
    total = 0;
    stalls = 0;
    for (int j = 0; j < 4; j++) begin
      total += status[j + 1][REG_KPT_COUNT];
      stalls += status[j + 1][REG_STALL_CYCLES];
      hold_peaks[j] = status[j + 1][REG_QUEUE_PEAK];
    end
    if (stalls == 0) fail("stream stopped under back-pressure with no queue or deadline stall counted");
    $display("hold: stream stopped after %0d cycles, DESC_COUNT %0d, keypoints sent %0d, QUEUE_PEAK %0d %0d %0d %0d",
             cycle - start, status[0][REG_DESC_COUNT], total, hold_peaks[0], hold_peaks[1], hold_peaks[2], hold_peaks[3]);
    if (status[0][REG_DESC_COUNT] != 16'(since_reset[0] + since_reset[1] + since_reset[2] + since_reset[3]))
      fail("DESC_COUNT moved while desc_tready was low");
    if (total - int'(status[0][REG_DESC_COUNT]) < 256)
      fail($sformatf("descriptor buffer not full under back-pressure: %0d keypoints sent, %0d descriptors out",
                     total, status[0][REG_DESC_COUNT]));
    repeat (STOP_CYCLES) @(posedge clk);
    if (pixel_beats != beats_at_stop) fail("pixel stream moved while the descriptor buffer was full");
    held = int'(stopped_cycles);
    hold_output = 1'b0;

    // Keypoints paused across the stop
    // Each partition's full queue waited behind a keypoint paused at a band end
    // for the whole stop. That keypoint ends soon after the release and holds
    // KPT_CYCLES for about a keypoint's time, so the reads follow each other
    // closely and the largest one must cover the stop.
    for (int j = 0; j < 4; j++) longest[j] = 0;
    repeat (PAUSE_POLLS) begin
      for (int j = 0; j < 4; j++) ring_add(OP_READ, j + 1, REG_KPT_CYCLES, 16'h0000);
    end
    ring_flush();
    foreach (ring_reply[k]) begin
      if (int'(ring_reply[k]) > longest[k % 4]) longest[k % 4] = int'(ring_reply[k]);
    end
    $display("hold: stream stood %0d cycles, largest KPT_CYCLES read after the release %0d %0d %0d %0d",
             held, longest[0], longest[1], longest[2], longest[3]);
    for (int j = 0; j < 4; j++) begin
      if (longest[j] < held)
        fail($sformatf("KPT_CYCLES of partition %0d read at most %0d after a stop of %0d cycles", j, longest[j], held));
    end
  endtask

  // ==========================================================================
  // Group sequence
  // ==========================================================================

  function automatic bit starts_segment(int group);
    return group == 0 || (group_flags(group - 1) & CORE_RESET) != 0;
  endfunction

  task automatic wait_beat(int group, int beat);
    longint start;
    start = cycle;
    while (!(active_group > group || (active_group == group && active_pos >= beat))) begin
      @(posedge clk);
      if (cycle - start > PROGRESS_CYCLES) begin
        fail($sformatf("stream stuck before row %0d of group %0d", beat / BEATS_PER_ROW, group));
        return;
      end
    end
  endtask

  task automatic wait_row(int group, int row);
    wait_beat(group, row * BEATS_PER_ROW);
  endtask

  // desc_tready stays low from the event row to row TURN_ROWS of the next
  // group, while the pixels keep their pace
  task automatic hold_across_turn(int group);
    longint start;
    longint held_before;
    int     rows;
    if (group + 1 >= group_count) begin
      fail("no group after the turn under back-pressure");
      return;
    end
    rows = group_height(group) - group_event(group) + TURN_ROWS;
    hold_output = 1'b1;
    start = cycle;
    held_before = held_cycles;
    wait_row(group + 1, TURN_ROWS);
    hold_output = 1'b0;
    $display("turn: desc_tready low for %0d cycles into row %0d of group %0d, a descriptor waited in %0d of them",
             cycle - start, TURN_ROWS, group + 1, held_cycles - held_before);
    if (held_cycles == held_before) fail("no descriptor waited while desc_tready was low across the group turn");
    if (cycle - start > (rows + 1) * ROW_CYCLES)
      fail($sformatf("pixel stream took %0d cycles for %0d rows across the group turn", cycle - start, rows));
  endtask

  // THRESH takes the group's spare value from the first ring cycle after its
  // pix_tuser beat is taken. The group before leaves partition 0 on its queue
  // hold, so the beat waits in the intake while pix_tready is low, and the
  // first ring byte must reach ring_in after the transfer and within that
  // stop for the write to meet the waiting beat.
  int start_writes = 0;

  task automatic write_at_start(int group);
    longint taken;
    longint run_first;
    longint stop_first;
    longint stop_last;
    int     run;
    int     longest;

    wait_beat(group, 1);
    taken      = tuser_cycle;
    mark_cycle = -1;
    mark_first = 1'b1;
    ring_add(OP_WRITE, 0, REG_THRESH, 16'(group_spare(group)));

    run        = 0;
    longest    = 0;
    run_first  = -1;
    stop_first = -1;
    stop_last  = -1;
    fork
      ring_flush();
      while (active_group == group && active_pos <= INTAKE_BEATS && cycle - taken < 4 * ROW_CYCLES) begin
        @(posedge clk);
        if (valid_drive && pix_tready !== 1'b1) begin
          if (run == 0) run_first = cycle;
          run++;
          if (run > longest) begin
            longest    = run;
            stop_first = run_first;
            stop_last  = cycle;
          end
        end else begin
          run = 0;
        end
      end
    join
    core_thresh = 16'(group_spare(group));
    start_writes++;

    $display("start write: group %0d pix_tuser taken at cycle %0d, pix_tready low for %0d cycles from cycle %0d, THRESH %04h first byte at cycle %0d",
             group, taken, longest, stop_first, group_spare(group), mark_cycle);
    if (longest < HELD_STOP_CYCLES)
      fail($sformatf("pix_tready low for at most %0d cycles while the pix_tuser beat of group %0d was in the intake, a queue hold of over %0d was expected",
                     longest, group, HELD_STOP_CYCLES));
    else if (mark_cycle < 0)
      fail($sformatf("first byte of the THRESH write at the start of group %0d never taken", group));
    else if (mark_cycle <= taken || mark_cycle < stop_first || mark_cycle > stop_last)
      fail($sformatf("first byte of the THRESH write taken at cycle %0d, outside the stop from cycle %0d to %0d after the pix_tuser beat of group %0d at cycle %0d",
                     mark_cycle, stop_first, stop_last, group, taken));
  endtask

  task automatic wait_stream_done();
    longint start;
    start = cycle;
    while (active || pending_group.size() > 0) begin
      @(posedge clk);
      if (cycle - start > 4 * PROGRESS_CYCLES) begin
        fail("pixel stream did not finish");
        return;
      end
    end
  endtask

  task automatic run_groups();
    int  height;
    int  flags;
    int  event_row;
    bit  event_done;
    bit  next_configured;

    for (int group = 0; group < group_count; group++) begin
      height = group_height(group);
      flags  = group_flags(group);
      event_row = group_event(group);

      // A group sent at once after a core reset runs on the registers as they stand
      if (starts_segment(group)) begin
        if ((flags & IMMEDIATE) != 0 || (group > 0 && (group_flags(group - 1) & KEEP_STREAM) != 0)) begin
          if (group == 0) fail("case starts with a group that follows a core reset");
          check_group_config(group);
        end else begin
          configure(group);
          repeat (SETTLE_CYCLES) @(posedge clk);
          check_group_config(group);
          pending_group.push_back(group);
        end
      end else begin
        check_group_config(group);
      end

      wait_row(group, 0);
      if (group + 1 < group_count && (flags & CORE_RESET) == 0) pending_group.push_back(group + 1);
      if ((flags & START_WRITE) != 0) write_at_start(group);

      // Bank latency poll, before the event
      if ((flags & LATENCY_POLL) != 0) begin
        wait_row(group, POLL_ROW);
        poll_bank_latency();
      end

      event_done = (flags & (CORE_RESET | RING_RESET | HOLD | RING_TRAFFIC | ADDRESS_SCAN | TURN_HOLD)) == 0;
      next_configured = !(group + 1 < group_count && (flags & CORE_RESET) == 0);

      for (int step = 0; step < 2; step++) begin
        if (!event_done && (next_configured || event_row <= height / 2)) begin
          wait_row(group, event_row);
          $display("event: group %0d row %0d flags %02h at cycle %0d", group, event_row, flags, cycle);
          if ((flags & (RING_RESET | CORE_RESET)) == RING_RESET) ring_reset((flags & RING_FIRST) != 0);
          if ((flags & HOLD) != 0) hold_until_stopped();
          if ((flags & TURN_HOLD) != 0) hold_across_turn(group);
          if ((flags & ADDRESS_SCAN) != 0) ring_address_scan();
          if ((flags & RING_TRAFFIC) != 0) begin
            ring_exercise();
            read_status();
            check_lanes();
          end
          if ((flags & CORE_RESET) != 0) core_reset(group);
          event_done = 1'b1;
        end else if (!next_configured) begin
          wait_row(group, height / 2);
          configure(group + 1);
          next_configured = 1'b1;
        end
      end
    end
    wait_stream_done();
  endtask

  // ==========================================================================
  // Capture sweep
  // ==========================================================================

  // Each probe writes the next THRESH and offers the group's pix_tuser beat a
  // chosen number of cycles after the ring edge that takes the write. The
  // offsets close in on the last one that misses the write; the probe at that
  // offset met the capture in its own cycle, and the group after it, sent with
  // no write, shows that the capture was kept.
  task automatic wait_choice(int group);
    longint start;
    start = cycle;
    while (group_choice[group] == CHOICE_OPEN) begin
      @(posedge clk);
      if (cycle - start > 4 * group_height(group) * BEATS_PER_ROW) begin
        fail($sformatf("no descriptor decided the threshold of swept group %0d", group));
        return;
      end
    end
  endtask

  task automatic wait_tuser(int group);
    longint start;
    start = cycle;
    while (active_group != group) begin
      @(posedge clk);
      if (cycle - start > PROGRESS_CYCLES) begin
        fail($sformatf("pix_tuser beat of group %0d never accepted", group));
        return;
      end
    end
    while (tuser_cycle < 0 || active_pos == 0) @(posedge clk);
  endtask

  task automatic run_sweep();
    int  offset;
    int  taken;
    int  missed;
    int  caught;
    int  step;
    bit  met;
    bit  probe;

    configure(0);
    repeat (SETTLE_CYCLES) @(posedge clk);
    check_group_config(0);

    offset = SWEEP_START;
    missed = -1;
    caught = -1;
    step   = 1;
    met    = 1'b0;

    for (int group = 0; group < group_count; group++) begin
      if (group > 0 && sweep_written[group - 1]) begin
        wait_choice(group - 1);
        if (group_choice[group - 1] == CHOICE_NEXT) begin
          if (caught < 0 || taken < caught) caught = taken;
        end else begin
          if (taken > missed) missed = taken;
        end
        if (group_choice[group - 1] == CHOICE_FLOOR && taken == missed && caught == missed + 1) met = 1'b1;
        else if (caught >= 0 && caught == missed + 1) offset = missed;
        else if (missed < 0) offset = caught - step;
        else if (caught < 0) offset = missed + step;
        else offset = (missed + caught + 1) / 2;
        if (missed < 0 || caught < 0) step = 2 * step;
        if (offset < 1) offset = 1;
      end

      probe = !met && group + 1 < group_count && (group_flags(group) & SWEEP) != 0;
      tuser_cycle = -1;
      if (probe) begin
        sweep_written[group] = 1'b1;
        mark_cycle  = -1;
        gate_offset = offset - 1;
        gate_closed = 1'b1;
        pending_group.push_back(group);
        mark_next = 1'b1;
        ring_add(OP_WRITE, 0, REG_THRESH, 16'(group_spare(group)));
        ring_flush();
        wait_tuser(group);
        taken = int'(tuser_cycle - mark_cycle);
        $display("sweep: group %0d pix_tuser %0d cycles after the THRESH write (asked %0d)", group, taken, offset);
      end else begin
        pending_group.push_back(group);
        wait_tuser(group);
        $display("sweep: group %0d sent with no write, %s", group,
                 met ? "the capture met its pix_tuser beat before it" : "the capture never met a pix_tuser beat");
        break;
      end
    end
    wait_stream_done();
  endtask

  task automatic wait_descriptors(int patience);
    int     missing;
    longint last_progress;
    last_progress = cycle;
    forever begin
      missing = 0;
      for (int j = 0; j < 4; j++) missing += missing_descriptors(j);
      if (missing <= 0) break;
      @(posedge clk);
      if (last_desc_cycle > last_progress) last_progress = last_desc_cycle;
      if (cycle - last_progress > patience) begin
        for (int j = 0; j < 4; j++)
          fail($sformatf("stripe %0d: %0d received in segment %0d, %0d more expected",
                         j, received[j], segment, missing_descriptors(j)));
        return;
      end
    end
    repeat (DRAIN_CYCLES) @(posedge clk);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic check_reset_status();
    read_status();
    check_lanes();
    if (status[0][REG_IDENT] != IDENT_VALUE) fail($sformatf("IDENT reads %04h", status[0][REG_IDENT]));
    if (status[0][REG_THRESH] != THRESH_RESET || status[0][REG_HEIGHT] != HEIGHT_RESET)
      fail("configuration registers not at reset values");
    if (status[0][REG_DESC_COUNT] != 0) fail("DESC_COUNT not zero after reset");
    for (int j = 0; j < 4; j++) begin
      for (int address = 1; address < 6; address++)
        if (status[j + 1][address] != 0) fail($sformatf("partition %0d register %0d not zero after reset", j, address));
    end
  endtask

  task automatic report_workload();
    real rate;
    real density;
    int  cycles;
    int  latency;
    rate = 8.0 * real'(pixel_beats) / real'(last_beat_cycle - first_beat_cycle);
    density = 1000.0 * real'(descriptors) / (8.0 * real'(pixel_beats));
    cycles = 0;
    latency = -1;
    for (int j = 0; j < 4; j++) begin
      if (status[j + 1][REG_KPT_CYCLES] > cycles) cycles = status[j + 1][REG_KPT_CYCLES];
      if (monitor_on[j] && latency_peak[j] > latency) latency = latency_peak[j];
    end
    for (int j = 0; j < 4; j++)
      if (status[j + 1][REG_STALL_CYCLES] != 0)
        $display("workload: partition %0d held %0d frames", j, status[j + 1][REG_STALL_CYCLES]);
    if (first_lag_cycle >= 0)
      $display("workload: stream %0d cycles behind four pixels per cycle from cycle %0d (row %0d of group %0d), %0d behind at the end",
               LAG_CYCLES, first_lag_cycle, first_lag_row, first_lag_group, stream_lag);
    $display("FIGURE pixels_per_cycle %0.4f", rate);
    $display("FIGURE keypoints_per_kpixel %0.3f", density);
    $display("FIGURE keypoint_cycles %0d", cycles);
    $display("FIGURE lanes %0d", lanes);
    if (latency >= 0) $display("FIGURE bank_read_latency_cycles %0d", latency);
    else $display("workload: no partition measured by the bank latency monitor, no latency figure");

    // Below the stall-free density the stream runs at full rate
    if (rate < 4.0) fail($sformatf("workload took %0.4f pixels per cycle, 4 expected", rate));
    for (int j = 0; j < 4; j++) begin
      if (status[j + 1][REG_STALL_CYCLES] != 0)
        fail($sformatf("partition %0d held %0d frames below the stall-free density", j, status[j + 1][REG_STALL_CYCLES]));
      if (status[j + 1][REG_KPT_CYCLES] != 400 / lanes)
        fail($sformatf("KPT_CYCLES of partition %0d reads %0d, 400 / LANES is %0d",
                       j, status[j + 1][REG_KPT_CYCLES], 400 / lanes));
    end
  endtask

  function automatic void require_stall(int stripe);
    if (status[stripe + 1][REG_STALL_CYCLES] == 0)
      fail($sformatf("STALL_CYCLES of partition %0d reads 0, a stall was expected", stripe));
  endfunction

  // Least slack between the start of a keypoint and its deadline, and the
  // queue peak, when every keypoint starts once it is ready and the one before
  // it has taken 400 / LANES cycles, with the write running at one pixel per
  // cycle. A keypoint is queued at its report and leaves at its start.
  function automatic void forecast(int stripe, output int slack, output int peak);
    int          report [$];
    int          starts [$];
    int          start;
    int          ready;
    int          deadline;
    int          x;
    int          y;
    int          base;
    int          word;
    int          group;
    int          span;
    int          depth;
    logic [63:0] header;
    span  = 400 / int'(lanes);
    slack = 1 << 30;
    peak  = 0;
    start = -(1 << 30);
    for (int position = 0; position < segment_length(segment, stripe); position++) begin
      word   = expected_word(stripe, position);
      header = expect_mem[word][63:0];
      group  = expected_group(word);
      base   = 0;
      for (int g = segment_base[segment]; g < group; g++) base += group_height(g) * ROW_CYCLES;
      x = int'(header[7:0]);
      y = int'(header[19:8]);
      report.push_back(base + (y + 31) * ROW_CYCLES + x);
      if (header[22]) begin
        ready    = base + (y + 31) * ROW_CYCLES + 4 * ((x + 31) / 4) + 4;
        deadline = base + (y + 32) * ROW_CYCLES + 4 * ((x < 32) ? 0 : (x - 32) / 4);
      end else begin
        ready    = base + (y + 31) * ROW_CYCLES + 4 * ((x + 21) / 4) + 4;
        deadline = base + (y + 43) * ROW_CYCLES + 4 * ((x - 21) / 4);
      end
      start = (ready > start + span) ? ready : start + span;
      starts.push_back(start);
      if (deadline - start < slack) slack = deadline - start;
    end

    // Reports up to each start, less the keypoints started before it
    foreach (starts[position]) begin
      depth = -position;
      foreach (report[k]) if (report[k] <= starts[position]) depth++;
      if (depth > peak) peak = depth;
    end
  endfunction

  // A stripe whose forecast misses a deadline must stall, and a few frames
  // suffice when it misses by little. One with clear slack and a forecast
  // queue peak of QUIET_PEAK or less must not stall. The quiet stripes of
  // these runs have keypoints at least 12 columns apart, so the suppression
  // window owes at most one report, and the queue keeps room for it and for
  // the reports that the hold's latency admits.
  task automatic check_forecast();
    int slack;
    int peak;
    int stalls;
    for (int j = 0; j < 4; j++) begin
      forecast(j, slack, peak);
      stalls = int'(status[j + 1][REG_STALL_CYCLES]);
      $display("forecast: partition %0d least deadline slack %0d cycles, queue peak %0d, STALL_CYCLES %0d QUEUE_PEAK %0d",
               j, slack, peak, stalls, status[j + 1][REG_QUEUE_PEAK]);
      if (slack < -FORECAST_MARGIN) begin
        require_stall(j);
        if (slack > -4 * FEW_FRAMES && stalls > (-slack + 3) / 4 + FEW_FRAMES)
          fail($sformatf("partition %0d stalled %0d frames for a deadline missed by %0d cycles", j, stalls, -slack));
      end else if (slack > FORECAST_MARGIN && peak <= QUIET_PEAK && stalls != 0) begin
        fail($sformatf("partition %0d stalled %0d frames with %0d cycles of deadline slack and a queue peak of %0d",
                       j, stalls, slack, peak));
      end
    end
  endtask

  function automatic void require_no_stall(int stripe);
    if (status[stripe + 1][REG_STALL_CYCLES] != 0)
      fail($sformatf("partition %0d held %0d frames, none was expected", stripe, status[stripe + 1][REG_STALL_CYCLES]));
  endfunction

  // Rows of a stripe whose size-21 keypoints are count keypoints, each
  // spacing columns after the one before
  function automatic int burst_rows(int stripe, int count, int spacing);
    logic [63:0] header;
    int          row;
    int          found;
    int          length;
    int          last_x;
    bit          spaced;
    row    = -1;
    found  = 0;
    length = 0;
    last_x = 0;
    spaced = 1'b1;
    for (int position = 0; position <= segment_length(segment, stripe); position++) begin
      if (position < segment_length(segment, stripe)) header = expect_mem[expected_word(stripe, position)][63:0];
      if (position == segment_length(segment, stripe) || int'(header[19:8]) != row) begin
        if (length == count && spaced) found++;
        if (position == segment_length(segment, stripe)) break;
        row    = int'(header[19:8]);
        length = 0;
        spaced = 1'b1;
      end
      if (!header[22]) continue;
      if (length > 0 && int'(header[7:0]) - last_x != spacing) spaced = 1'b0;
      last_x = int'(header[7:0]);
      length++;
    end
    return found;
  endfunction

  function automatic void require_full_queue(int stripe);
    if (status[stripe + 1][REG_QUEUE_PEAK] != 16)
      fail($sformatf("QUEUE_PEAK of partition %0d reads %0d, a full queue was expected",
                     stripe, status[stripe + 1][REG_QUEUE_PEAK]));
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    load_case();
    $display("test %s: %0d groups, %0d segments, clk period %0.3f ns", test_name, group_count, segment_count, period_ns);

    case (test_name)
      "row_turns": begin
        gap_percent = 12;
        ready_percent = 70;
        glitch_valid = 1'b1;
      end
      "mixed21":      ready_pattern = 1'b1;
      "backpressure": ready_pattern = 1'b1;
      default: ;
    endcase

    reset_both();
    monitor_start();
    check_reset_status();

    if (test_name == "row_turns") begin
      ring_exercise();
      ring_config_exercise();
    end

    if ((group_flags(0) & SWEEP) != 0) run_sweep();
    else run_groups();
    wait_descriptors(50000);
    check_idle_status();
    check_status_settled();
    monitor_finish();

    case (test_name)
      "workload":   report_workload();
      "queue_full": begin
        require_full_queue(0);
        require_full_queue(1);
        require_full_queue(2);
        require_full_queue(3);
        require_stall(0);
        require_stall(1);
        require_stall(2);
        require_stall(3);
      end
      "mixed21": check_forecast();

      // Stripe 2 carries three size-21 keypoints two columns apart and five
      // 34 columns apart, the densest bursts that must not hold a frame
      "burst21": begin
        check_forecast();
        if (burst_rows(SAFE_STRIPE, 3, 2) != 1 || burst_rows(SAFE_STRIPE, 5, 34) != 1)
          fail($sformatf("stripe %0d of the case lacks a row of three size-21 keypoints 2 apart or of five 34 apart",
                         SAFE_STRIPE));
        require_no_stall(SAFE_STRIPE);
      end

      // Partition 0 still holds 12 keypoints while columns 0 to 30 of row 41
      // pass. No column there can be reported, so the stream must not stop.
      "group_turn": begin
        if (status[1][REG_QUEUE_PEAK] < TURN_PEAK)
          fail($sformatf("QUEUE_PEAK of partition 0 reads %0d, %0d were expected at the row turn",
                         status[1][REG_QUEUE_PEAK], TURN_PEAK));
        for (int j = 0; j < 4; j++) require_no_stall(j);
      end
      "row_turns": begin
        ring_exercise();
        ring_config_exercise();
      end

      // Partition 0 alone holds on its queue at the group turn
      "config_hold": begin
        if (start_writes == 0) fail("no THRESH write was sent at a held pix_tuser beat");
        if (status[1][REG_QUEUE_PEAK] < HOLD_PEAK)
          fail($sformatf("QUEUE_PEAK of partition 0 reads %0d, the queue hold needs %0d or more",
                         status[1][REG_QUEUE_PEAK], HOLD_PEAK));
        require_stall(0);
        for (int j = 1; j < 4; j++) require_no_stall(j);
      end
      default: ;
    endcase

    $display("descriptors %0d, mismatching %0d, pixel beats %0d, cycles %0d", descriptors, mismatches, pixel_beats, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
