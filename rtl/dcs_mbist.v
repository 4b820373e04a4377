// March C- memory test controller

module dcs_mbist (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          mbist_mode_tck,
  input          mbist_start_tck,
  output         mbist_mode,
  output         done,
  output [11:0]  fail,
  output         mbist_ce_big,
  output         mbist_ce_small,
  output         mbist_we,
  output [7:0]   mbist_addr,
  output         mbist_wdata,
  input  [511:0] desc_rdata,
  input  [127:0] link_rdata,
  input  [255:0] ctx_rdata
);

  // march elements
  localparam [2:0] WRITE_ZERO      = 3'd0;
  localparam [2:0] UP_READ_ZERO    = 3'd1;
  localparam [2:0] UP_READ_ONE     = 3'd2;
  localparam [2:0] DOWN_READ_ZERO  = 3'd3;
  localparam [2:0] DOWN_READ_ONE   = 3'd4;
  localparam [2:0] FINAL_READ_ZERO = 3'd5;

  wire        mode_sync;
  wire        start_sync;
  reg         start_previous;
  reg         mode_previous;
  wire        mode_clock;
  wire        data_clock;
  wire        start_pulse;

  reg         running;
  reg  [2:0]  element;
  reg         write;
  reg         background;
  reg  [7:0]  address;
  reg         small_enable;

  wire        element_down;
  wire        address_done;
  wire        element_done;
  wire        test_done;
  reg  [2:0]  next_element;
  reg         next_write;
  reg         next_background;
  reg  [7:0]  next_address;

  reg         check_big;
  reg         check_small;
  reg         check_expected;
  reg         check_last;
  reg  [11:0] any_one;
  reg  [11:0] any_zero;
  reg         compare_big;
  reg         compare_small;
  reg         compare_expected;
  reg         compare_last;
  wire [11:0] compare_enable;
  wire [11:0] mismatch;
  reg  [11:0] fail_flags;
  reg         done_flag;

  integer index;

  // Synchronise the tck controls
  // The synchroniser stays out of the core reset, and the start edge detector can only fall
  // during it, so that a start that the TAP holds across a core reset begins no new run.
  dcs_sync #(
    .WIDTH       (2),
    .ASYNC_RESET (0),
    .RESET_VALUE (0)
  ) u_tck_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     ({mbist_start_tck, mbist_mode_tck}),
    .q     ({start_sync, mode_sync})
  );

  assign mbist_mode = mode_sync;

  // Gate the sequencer, flags and results
  // Outside MBIST mode they hold their reset values, which they take on the first edge after
  // the mode falls, so the gate stays open for that edge.
  always @(posedge clk) begin
    if (!rst_n)
      mode_previous <= 1'b0;
    else
      mode_previous <= mode_sync;
  end

  dcs_clock_gate u_mode_gate (
    .clk     (clk),
    .enable  (~rst_n | mode_sync | mode_previous),
    .scan_en (scan_en),
    .gclk    (mode_clock)
  );

  // Gate the compare data
  // The summaries and the expected value are read only in compare cycles, so they load only
  // while the test runs or a check is pending.
  dcs_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (running | check_big | check_small),
    .scan_en (scan_en),
    .gclk    (data_clock)
  );

  // Detect the rise of start and mode together, not of start alone. One TAP update can
  // set both bits, and their synchronisers may resolve a cycle apart.
  always @(posedge mode_clock) begin
    start_previous <= start_sync & mode_sync & (rst_n | start_previous);
  end

  assign start_pulse = rst_n & start_sync & mode_sync & ~start_previous;

  // decode the current operation
  assign element_down = (element == DOWN_READ_ZERO) || (element == DOWN_READ_ONE);
  assign address_done = write || (element == FINAL_READ_ZERO);
  assign element_done = address_done && (address == (element_down ? 8'd0 : 8'd255));
  assign test_done    = element_done && (element == FINAL_READ_ZERO);

  // step through the march
  always @(*) begin
    next_element = element;
    next_address = address;
    next_write   = write;
    if (!address_done) begin
      next_write = 1'b1;
    end
    else if (element_done) begin
      next_element = element + 3'd1;
      next_write   = 1'b0;
      if (next_element == DOWN_READ_ZERO || next_element == DOWN_READ_ONE)
        next_address = 8'd255;
      else
        next_address = 8'd0;
    end
    else begin
      next_write = (element == WRITE_ZERO);
      if (element_down)
        next_address = address - 8'd1;
      else
        next_address = address + 8'd1;
    end
  end

  // Drive the read value on mbist_wdata during reads as well. It then travels down the
  // compare pipeline as the expected bit.
  always @(*) begin
    case (next_element)
      UP_READ_ZERO:   next_background = next_write;
      UP_READ_ONE:    next_background = ~next_write;
      DOWN_READ_ZERO: next_background = next_write;
      DOWN_READ_ONE:  next_background = ~next_write;
      default:        next_background = 1'b0;
    endcase
  end

  // sequencer registers
  always @(posedge mode_clock) begin
    if (!rst_n || !mode_sync) begin
      running      <= 1'b0;
      element      <= WRITE_ZERO;
      write        <= 1'b0;
      background   <= 1'b0;
      address      <= 8'd0;
      small_enable <= 1'b0;
    end
    else if (start_pulse) begin
      running      <= 1'b1;
      element      <= WRITE_ZERO;
      write        <= 1'b1;
      background   <= 1'b0;
      address      <= 8'd0;
      small_enable <= 1'b1;
    end
    else if (running) begin
      running      <= !test_done;
      element      <= next_element;
      write        <= next_write;
      background   <= next_background;
      address      <= next_address;
      small_enable <= !test_done && !next_address[7];
    end
  end

  assign mbist_ce_big   = running;
  assign mbist_ce_small = small_enable;
  assign mbist_we       = write;
  assign mbist_addr     = address;
  assign mbist_wdata    = background;

  // follow reads to their data
  always @(posedge mode_clock) begin
    if (!rst_n || !mode_sync || start_pulse) begin
      check_big      <= 1'b0;
      check_small    <= 1'b0;
      check_last     <= 1'b0;
      compare_big    <= 1'b0;
      compare_small  <= 1'b0;
      compare_last   <= 1'b0;
    end
    else begin
      check_big      <= running && !write;
      check_small    <= small_enable && !write;
      check_last     <= running && test_done;
      compare_big    <= check_big;
      compare_small  <= check_small;
      compare_last   <= check_last;
    end
  end

  always @(posedge data_clock) begin
    check_expected   <= background;
    compare_expected <= check_expected;
  end

  // Register both reductions of every read word, one cycle after its read. The macro
  // output arrives late in the cycle, so the expected bit is applied only after the flops.
  always @(posedge data_clock) begin
    for (index = 0; index < 4; index = index + 1) begin
      any_one[index]      <= |desc_rdata[index*128 +: 128];
      any_zero[index]     <= ~&desc_rdata[index*128 +: 128];
      any_one[4 + index]  <= |link_rdata[index*32 +: 32];
      any_zero[4 + index] <= ~&link_rdata[index*32 +: 32];
      any_one[8 + index]  <= |ctx_rdata[index*64 +: 64];
      any_zero[8 + index] <= ~&ctx_rdata[index*64 +: 64];
    end
  end

  // compare against the background
  assign compare_enable = {{4{compare_small}}, {8{compare_big}}};
  assign mismatch       = compare_enable & (compare_expected ? any_zero : any_one);

  // Hold results until the next start
  // A core reset leaves the flags alone, because the TAP still reads done for up to two tck
  // cycles after the core has cleared it.
  always @(posedge mode_clock) begin
    if (start_pulse)
      fail_flags <= 12'b0;
    else
      fail_flags <= fail_flags | mismatch;
  end

  always @(posedge mode_clock) begin
    if (!rst_n || !mode_sync || !start_sync || start_pulse)
      done_flag <= 1'b0;
    else if (compare_last)
      done_flag <= 1'b1;
  end

  assign done = done_flag;
  assign fail = fail_flags;

endmodule
