// MBIST result across a core reset testbench

`timescale 1ns/1ps

module mbist_reset_tb;

  localparam real CLK_PERIOD = 1.176;
  localparam real HCLK_PERIOD = 2.5;
  localparam real TCK_PERIOD = 20.0;
  localparam int CYCLE_LIMIT = 6000;
  localparam int RESET_CYCLES = 20;
  localparam int POLLS_AFTER_RESET = 12;
  localparam bit [3:0] MBIST = 4'b1000;
  localparam bit [15:0] MODE_ONLY = 16'h0001;
  localparam bit [15:0] MODE_AND_START = 16'h0003;

  // Fail flags of the macros that the stuck link bank model makes fail
  localparam bit [11:0] FAILING = 12'b0000_1111_0000;

  // Offsets of the core reset after the edge that enters Select-DR-Scan, in ns
  localparam int RESET_POINTS = 15;
  localparam real RESET_FIRST = 0.1;
  localparam real RESET_STEP = 0.7;

  // Ports
  reg          clk = 0;
  reg          hclk = 0;
  reg          tck = 0;
  reg          rst_n = 1;
  reg          hresetn = 1;
  reg          trst_n = 1;
  reg          init0_valid = 0;
  reg          init1_valid = 0;
  reg          init2_valid = 0;
  reg          init3_valid = 0;
  wire         init0_ready;
  wire         init1_ready;
  wire         init2_ready;
  wire         init3_ready;
  reg  [127:0] init0_data = 0;
  reg  [127:0] init1_data = 0;
  reg  [127:0] init2_data = 0;
  reg  [127:0] init3_data = 0;
  wire         egr_valid;
  reg          egr_ready = 1;
  wire [255:0] egr_data;
  wire         egr_header;
  wire         egr_last;
  reg  [575:0] dma_in = 0;
  wire [575:0] dma_out;
  reg          ahb_hsel = 0;
  reg          ahb_hwrite = 0;
  reg          ahb_hready = 1;
  reg  [11:0]  ahb_haddr = 0;
  reg  [1:0]   ahb_htrans = 0;
  reg  [2:0]   ahb_hsize = 3'b010;
  reg  [31:0]  ahb_hwdata = 0;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire [31:0]  ahb_hrdata;
  reg          tms = 1;
  reg          tdi = 0;
  wire         tdo;
  reg          scan_en = 0;
  reg  [15:0]  scan_in = 0;
  wire [15:0]  scan_out;

  limmat_dcs dut (.*);

  // Run the clocks at odd offsets so that no edges meet
  initial begin
    #0.3;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    #0.7;
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  int core_cycles = 0;
  always @(posedge clk)
    core_cycles++;

  // Pulse the core reset a set time after a tck edge
  // The reset is held for RESET_CYCLES clk cycles and released on a falling clk edge.
  real  reset_offset;
  event reset_start;

  always begin
    @(reset_start);
    #(reset_offset) rst_n = 0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk) rst_n = 1;
  end

  // Step the TAP
  // The new tms and tdi are set on the falling edge, and tdo is sampled before the rising one.
  task automatic tap_step(input bit select, input bit data, output logic sampled);
    #(TCK_PERIOD / 2) tck = 0;
    tms = select;
    tdi = data;
    #(TCK_PERIOD / 2) sampled = tdo;
    tck = 1;
  endtask

  // Scan the instruction or a data register from Run-Test/Idle back to it
  // With reset set, the core reset is started after the edge that enters Select-DR-Scan.
  task automatic tap_scan(input bit instruction, input int length, input logic [15:0] data_in,
                          input bit reset, output logic [15:0] data_out);
    logic unused;
    data_out = 0;
    tap_step(1, 0, unused);
    if (reset)
      -> reset_start;
    if (instruction)
      tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(0, 0, unused);
    for (int i = 0; i < length; i++)
      tap_step(i == length - 1, data_in[i], data_out[i]);
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
  endtask

  // Name the macros by fail flag
  function automatic string macro_names(input bit [11:0] flags);
    string names [12] = '{"desc0", "desc1", "desc2", "desc3", "link0", "link1", "link2", "link3",
                          "ctx_enq0", "ctx_enq1", "ctx_deq0", "ctx_deq1"};
    string text;
    text = "";
    for (int m = 0; m < 12; m++)
      if (flags[m])
        text = {text, (text == "") ? "" : " ", names[m]};
    return text;
  endfunction

  // Judge one capture of the MBIST register
  // Done must come with exactly the failing macros' flags. Without done every flag reads 0.
  int bad_captures = 0;
  int captures = 0;

  function automatic bit judge_capture(input string label, input logic [15:0] value);
    logic [11:0] flags;
    flags = value[13:2];
    captures++;
    if (value[1] === 1'b1 && (flags & FAILING) !== FAILING) begin
      $display("mbist_reset: %s reads %h, done 1 with the flags of %s clear", label, value,
               macro_names(FAILING & ~flags));
      bad_captures++;
      return 0;
    end
    if (value[1] === 1'b1 && (flags & ~FAILING) !== 12'b0) begin
      $display("mbist_reset: %s reads %h, done 1 with the flags of passing %s set", label, value,
               macro_names(flags & ~FAILING));
      bad_captures++;
      return 0;
    end
    if (value[1] === 1'b0 && flags !== 12'b0) begin
      $display("mbist_reset: %s reads %h, flags set without done", label, value);
      bad_captures++;
      return 0;
    end
    if (^value === 1'bx || value[0] !== 1'b1 || value[15:14] !== 2'b00) begin
      $display("mbist_reset: %s reads %h, expected mode 1 and known bits", label, value);
      bad_captures++;
      return 0;
    end
    return 1;
  endfunction

  // Run MBIST to done from fresh resets, then scan again with a core reset
  task automatic reset_point(input real offset, output bit setup_failed);
    logic [15:0] readback;
    logic unused;
    int start_cycle;
    string label;
    bit good;

    setup_failed = 0;
    label = $sformatf("reset %0.1f ns", offset);

    // Reset the core, the slave and the TAP
    rst_n = 0;
    hresetn = 0;
    trst_n = 0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk) rst_n = 1;
    hresetn = 1;
    trst_n = 1;
    repeat (200) @(posedge clk);

    // Select MBIST, set the mode, then start
    for (int i = 0; i < 5; i++)
      tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_scan(1, 4, {12'b0, MBIST}, 0, readback);
    tap_scan(0, 16, MODE_ONLY, 0, readback);
    repeat (4) tap_step(0, 0, unused);
    tap_scan(0, 16, MODE_AND_START, 0, readback);
    start_cycle = core_cycles;

    // Poll to done, keeping mode and start set
    do begin
      tap_scan(0, 16, MODE_AND_START, 0, readback);
      void'(judge_capture({label, ", poll before the reset"}, readback));
    end while (readback[1] !== 1'b1 && core_cycles - start_cycle < CYCLE_LIMIT);
    if (readback[1] !== 1'b1 || (readback[13:2] & FAILING) !== FAILING) begin
      $display("mbist_reset: %s, the run did not end with the failing flags, last read %h",
               label, readback);
      setup_failed = 1;
      return;
    end
    $display("mbist_reset: %s, run done in %0d core cycles, read %h (%s fail)",
             label, core_cycles - start_cycle, readback, macro_names(readback[13:2]));

    // Scan again with the core reset after Select-DR-Scan
    reset_offset = offset;
    tap_scan(0, 16, MODE_AND_START, 1, readback);
    good = judge_capture({label, ", scan with the reset"}, readback);
    $display("mbist_reset: %s after Select-DR-Scan, capture %h%s", label, readback, good ? "" : ", bad");

    // Poll on, past the end of a run that the reset may have started again
    for (int poll = 0; poll < POLLS_AFTER_RESET; poll++) begin
      tap_scan(0, 16, MODE_AND_START, 0, readback);
      good = judge_capture($sformatf("%s, poll %0d after the reset", label, poll + 1), readback);
    end
    $display("mbist_reset: %s, last poll %h, %0d bad captures so far", label, readback, bad_captures);
  endtask

  initial begin
    bit setup_failed;
    int setup_failures;

    setup_failures = 0;
    $display("mbist_reset: %0d reset points from %0.1f to %0.1f ns after Select-DR-Scan",
             RESET_POINTS, RESET_FIRST, RESET_FIRST + (RESET_POINTS - 1) * RESET_STEP);
    for (int point = 0; point < RESET_POINTS; point++) begin
      reset_point(RESET_FIRST + point * RESET_STEP, setup_failed);
      setup_failures += setup_failed;
    end

    if (setup_failures > 0 || bad_captures > 0)
      $error("mbist_reset: FAIL, %0d bad captures of %0d, %0d runs without a result",
             bad_captures, captures, setup_failures);
    else
      $display("mbist_reset: PASS, %0d captures at %0d reset points", captures, RESET_POINTS);
    $finish;
  end

  // Stop a hung run
  initial begin
    #2ms;
    $fatal(1, "mbist_reset: FAIL, time-out");
  end

endmodule
