// ============================================================================
// fex_pixel_dealer.sv : pixel intake and beat dealer to four partitions
// ============================================================================

module fex_pixel_dealer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [63:0]      pix_tdata,
  input  logic             pix_tvalid,
  input  logic             pix_tlast,
  input  logic             pix_tuser,
  output logic             pix_ready,
  input  logic             intake_enable,

  input  logic [26:0]      config_vector,

  output logic [3:0]       stripe_valid,
  output logic [3:0][63:0] stripe_data,
  output logic [3:0]       stripe_first,
  output logic [3:0][26:0] stripe_config,
  input  logic [3:0]       stripe_credit
);

  localparam int DEPTH = 4;

  // ==========================================================================
  // Pin flops
  // ==========================================================================

  logic [63:0] pin_data;
  logic        pin_last;
  logic        pin_user;
  logic [26:0] pin_config;
  logic        pin_valid;
  logic        space_ready;

  assign pix_ready = space_ready && intake_enable;

  always_ff @(posedge clk) begin
    pin_data   <= pix_tdata;
    pin_last   <= pix_tlast;
    pin_user   <= pix_tuser;
    pin_config <= config_vector;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= pix_tvalid && pix_ready;
    end
  end

  // Beats before the first group start after a reset are dropped
  logic seeking;
  logic pin_keep;

  assign pin_keep = pin_valid && (pin_user || !seeking);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seeking <= 1'b1;
    end else if (pin_valid && pin_user) begin
      seeking <= 1'b0;
    end
  end

  // Group configuration, held from the port transfer of its pix_tuser beat.
  // One copy serves, since a group row of 128 beats keeps a second pix_tuser
  // beat out of the pin flop and the intake while the first one waits there.
  logic [26:0] taken_config;
  logic        taken_clk;

  fex_clock_gate u_taken_gate (
    .clk         (clk),
    .enable      (pin_valid && pin_user),
    .test_enable (scan_en),
    .gated_clk   (taken_clk)
  );

  always_ff @(posedge taken_clk) begin
    taken_config <= pin_config;
  end

  // ==========================================================================
  // Intake FIFO
  // ==========================================================================

  logic [65:0] intake_entry [DEPTH];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  occupancy;
  logic [65:0] head;
  logic        head_valid;
  logic        send;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_intake
    logic entry_clk;

    fex_clock_gate u_gate (
      .clk         (clk),
      .enable      (pin_keep && write_pointer == 2'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [65:0] value;

    always_ff @(posedge entry_clk) begin
      value <= {pin_user, pin_last, pin_data};
    end

    assign intake_entry[entry] = value;
  end

  assign head       = intake_entry[read_pointer];
  assign head_valid = occupancy != 3'd0;

  // Space counts the beat in the pin flop and the one that may arrive behind it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      occupancy     <= 3'd0;
      space_ready   <= 1'b0;
    end else begin
      if (pin_keep) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (send) begin
        read_pointer <= read_pointer + 2'd1;
      end
      occupancy   <= occupancy + 3'(pin_keep) - 3'(send);
      space_ready <= (occupancy + 3'(pin_keep) + 3'(space_ready) - 3'(send)) < 3'(DEPTH);
    end
  end

  // ==========================================================================
  // Dealer and credits
  // ==========================================================================

  logic [1:0]      beat_index;
  logic [1:0]      target;
  logic [3:0][2:0] credit_count;
  logic [3:0]      credit_return;
  logic            head_last;
  logic            head_user;

  assign head_last = head[64];
  assign head_user = head[65];
  assign target    = head_user ? 2'd0 : beat_index;
  assign send      = head_valid && credit_count[target] != 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_index <= 2'd0;
    end else if (send) begin
      beat_index <= head_last ? 2'd0 : target + 2'd1;
    end
  end

  // Group start, marked on the first beat each partition receives
  logic [3:0]  first_pending;
  logic        beat_first;
  logic [26:0] active_config;
  logic [26:0] beat_config;

  assign beat_first  = head_user || first_pending[target];
  assign beat_config = head_user ? taken_config : active_config;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_pending <= 4'b0000;
    end else if (send) begin
      if (head_user) begin
        first_pending <= 4'b1110;
      end else begin
        first_pending[target] <= 1'b0;
      end
    end
  end

  // No reset, since every beat dealt after a reset follows a tuser beat
  always_ff @(posedge clk) begin
    if (send && head_user) begin
      active_config <= taken_config;
    end
  end

  for (genvar stripe = 0; stripe < 4; stripe++) begin : g_credit
    logic taken;

    assign taken = send && target == 2'(stripe);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_count[stripe] <= 3'd4;
      end else begin
        credit_count[stripe] <= credit_count[stripe] - 3'(taken) + 3'(credit_return[stripe]);
      end
    end
  end

  // ==========================================================================
  // Deal stage
  // ==========================================================================

  logic [3:0]  deal_valid;
  logic [63:0] deal_data;
  logic        deal_first;
  logic [26:0] deal_config;
  logic        deal_clk;

  fex_clock_gate u_deal_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (deal_clk)
  );

  always_ff @(posedge deal_clk) begin
    deal_data   <= head[63:0];
    deal_first  <= beat_first;
    deal_config <= beat_config;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deal_valid <= 4'd0;
    end else begin
      for (int stripe = 0; stripe < 4; stripe++) begin
        deal_valid[stripe] <= send && target == 2'(stripe);
      end
    end
  end

  // ==========================================================================
  // Relay stage for the east partitions
  // ==========================================================================

  logic [3:2]  relay_valid;
  logic [63:0] relay_data;
  logic        relay_first;
  logic [26:0] relay_config;
  logic        relay_clk;

  fex_clock_gate u_relay_gate (
    .clk         (clk),
    .enable      (deal_valid[2] || deal_valid[3]),
    .test_enable (scan_en),
    .gated_clk   (relay_clk)
  );

  always_ff @(posedge relay_clk) begin
    relay_data   <= deal_data;
    relay_first  <= deal_first;
    relay_config <= deal_config;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      relay_valid <= 2'd0;
    end else begin
      relay_valid <= deal_valid[3:2];
    end
  end

  // ==========================================================================
  // Port stage and credit return
  // ==========================================================================

  logic [3:0] credit_capture;
  logic [3:2] credit_relay;

  for (genvar stripe = 0; stripe < 4; stripe++) begin : g_port
    logic        source_valid;
    logic [63:0] source_data;
    logic        source_first;
    logic [26:0] source_config;
    logic        port_clk;

    if (stripe < 2) begin : g_west
      assign source_valid  = deal_valid[stripe];
      assign source_data   = deal_data;
      assign source_first  = deal_first;
      assign source_config = deal_config;
    end else begin : g_east
      assign source_valid  = relay_valid[stripe];
      assign source_data   = relay_data;
      assign source_first  = relay_first;
      assign source_config = relay_config;
    end

    fex_clock_gate u_port_gate (
      .clk         (clk),
      .enable      (source_valid),
      .test_enable (scan_en),
      .gated_clk   (port_clk)
    );

    always_ff @(posedge port_clk) begin
      stripe_data[stripe]   <= source_data;
      stripe_first[stripe]  <= source_first;
      stripe_config[stripe] <= source_config;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stripe_valid[stripe]   <= 1'b0;
        credit_capture[stripe] <= 1'b0;
      end else begin
        stripe_valid[stripe]   <= source_valid;
        credit_capture[stripe] <= stripe_credit[stripe];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_relay <= 2'd0;
    end else begin
      credit_relay <= credit_capture[3:2];
    end
  end

  assign credit_return = {credit_relay, credit_capture[1:0]};

endmodule
