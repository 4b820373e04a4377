// JTAG test access port

module dcs_tap (
  input         tck,
  input         trst_n,
  input         tms,
  input         tdi,
  output        tdo,
  output        mbist_mode,
  output        mbist_start,
  output        scan_mode,
  input         mbist_done,
  input  [11:0] mbist_fail
);

  // controller states
  localparam [3:0] EXIT2_DR         = 4'h0;
  localparam [3:0] EXIT1_DR         = 4'h1;
  localparam [3:0] SHIFT_DR         = 4'h2;
  localparam [3:0] PAUSE_DR         = 4'h3;
  localparam [3:0] SELECT_IR_SCAN   = 4'h4;
  localparam [3:0] UPDATE_DR        = 4'h5;
  localparam [3:0] CAPTURE_DR       = 4'h6;
  localparam [3:0] SELECT_DR_SCAN   = 4'h7;
  localparam [3:0] EXIT2_IR         = 4'h8;
  localparam [3:0] EXIT1_IR         = 4'h9;
  localparam [3:0] SHIFT_IR         = 4'hA;
  localparam [3:0] PAUSE_IR         = 4'hB;
  localparam [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam [3:0] UPDATE_IR        = 4'hD;
  localparam [3:0] CAPTURE_IR       = 4'hE;
  localparam [3:0] TEST_LOGIC_RESET = 4'hF;

  // Every code not listed here selects BYPASS.
  localparam [3:0] IDCODE    = 4'b0001;
  localparam [3:0] MBIST     = 4'b1000;
  localparam [3:0] SCAN_CTRL = 4'b1001;

  localparam [31:0] IDCODE_VALUE = 32'h1DC5_0001;

  reg  [3:0]  state;
  reg  [3:0]  next_state;
  reg  [3:0]  instruction;
  reg  [3:0]  ir_shift;
  reg  [31:0] dr_shift;
  reg  [31:0] dr_capture;
  reg  [31:0] dr_shifted;
  reg         mbist_mode_reg;
  reg         mbist_start_reg;
  reg         scan_mode_reg;
  reg         tdo_reg;
  wire        done_tck;
  wire [11:0] fail_qualified;

  // step the controller
  always @(*) begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   next_state = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      default:          next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= next_state;
  end

  // instruction register
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      ir_shift <= IDCODE;
    else if (state == CAPTURE_IR)
      ir_shift <= 4'b0001;
    else if (state == SHIFT_IR)
      ir_shift <= {tdi, ir_shift[3:1]};
  end

  // Update on the rising edge that leaves Update-IR and clear in Test-Logic-Reset.
  // The new instruction is in place before the next Capture-DR, as the standard requires.
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      instruction <= IDCODE;
    else if (state == TEST_LOGIC_RESET)
      instruction <= IDCODE;
    else if (state == UPDATE_IR)
      instruction <= ir_shift;
  end

  // qualify results with done
  dcs_sync #(
    .WIDTH       (1),
    .ASYNC_RESET (1),
    .RESET_VALUE (0)
  ) u_done_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (mbist_done),
    .q     (done_tck)
  );

  assign fail_qualified = done_tck ? mbist_fail : 12'b0;

  // select capture value
  always @(*) begin
    case (instruction)
      IDCODE:    dr_capture = IDCODE_VALUE;
      MBIST:     dr_capture = {18'b0, fail_qualified, done_tck, mbist_mode_reg};
      SCAN_CTRL: dr_capture = {31'b0, scan_mode_reg};
      default:   dr_capture = 32'b0;
    endcase
  end

  // select shift length
  always @(*) begin
    case (instruction)
      IDCODE:  dr_shifted = {tdi, dr_shift[31:1]};
      MBIST:   dr_shifted = {16'b0, tdi, dr_shift[15:1]};
      default: dr_shifted = {31'b0, tdi};
    endcase
  end

  // shared data register
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      dr_shift <= 32'b0;
    else if (state == CAPTURE_DR)
      dr_shift <= dr_capture;
    else if (state == SHIFT_DR)
      dr_shift <= dr_shifted;
  end

  // update test controls
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_mode_reg  <= 1'b0;
      mbist_start_reg <= 1'b0;
    end
    else if (state == TEST_LOGIC_RESET) begin
      mbist_mode_reg  <= 1'b0;
      mbist_start_reg <= 1'b0;
    end
    else if (state == UPDATE_DR && instruction == MBIST) begin
      mbist_mode_reg  <= dr_shift[0];
      mbist_start_reg <= dr_shift[1];
    end
  end

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      scan_mode_reg <= 1'b0;
    else if (state == TEST_LOGIC_RESET)
      scan_mode_reg <= 1'b0;
    else if (state == UPDATE_DR && instruction == SCAN_CTRL)
      scan_mode_reg <= dr_shift[0];
  end

  // launch tdo on the falling edge
  always @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      tdo_reg <= 1'b0;
    else if (state == SHIFT_IR)
      tdo_reg <= ir_shift[0];
    else if (state == SHIFT_DR)
      tdo_reg <= dr_shift[0];
    else
      tdo_reg <= 1'b0;
  end

  assign tdo = tdo_reg;

  // drive test modes
  dcs_test_buf u_mbist_mode_buf (
    .a (mbist_mode_reg),
    .y (mbist_mode)
  );

  dcs_test_buf u_scan_mode_buf (
    .a (scan_mode_reg),
    .y (scan_mode)
  );

  assign mbist_start = mbist_start_reg;

endmodule
