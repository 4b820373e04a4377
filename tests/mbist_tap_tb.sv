// MBIST through the TAP testbench

`timescale 1ns/1ps

module mbist_tap_tb;

  localparam real CLK_PERIOD = 1.176;
  localparam real HCLK_PERIOD = 2.5;
  localparam real TCK_PERIOD = 20.0;
  localparam int CYCLE_LIMIT = 5000;
  localparam bit [3:0] IDCODE = 4'b0001;
  localparam bit [3:0] MBIST = 4'b1000;
  localparam bit [31:0] IDCODE_VALUE = 32'h1DC5_0001;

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

  // Clocks
  // The clocks start at odd offsets so that no edges meet.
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

  // Core cycle at the last capture and update of a TAP register
  int capture_cycle;
  int update_cycle;

  // Step the TAP
  task automatic tap_step(input bit select, input bit data, output logic captured);
    #(TCK_PERIOD / 2) tck = 0;
    tms = select;
    tdi = data;
    #(TCK_PERIOD / 2) captured = tdo;
    tck = 1;
  endtask

  // Scan the instruction or a data register
  task automatic tap_scan(input bit instruction, input int length, input logic [31:0] data_in,
                          output logic [31:0] data_out);
    logic unused;
    data_out = 0;
    tap_step(1, 0, unused);
    if (instruction)
      tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(0, 0, unused);
    capture_cycle = core_cycles;
    for (int i = 0; i < length; i++)
      tap_step(i == length - 1, data_in[i], data_out[i]);
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    update_cycle = core_cycles;
  endtask

  // Name the macros by fail bit
  function automatic string macro_name(int index);
    string names [12] = '{"desc0", "desc1", "desc2", "desc3", "link0", "link1", "link2", "link3",
                          "ctx_enq0", "ctx_enq1", "ctx_deq0", "ctx_deq1"};
    return names[index];
  endfunction

  initial begin
    logic [31:0] readback;
    logic unused;
    int start_cycle;
    int done_cycle;
    int last_busy_cycle;
    int polls;
    int errors;

    errors = 0;

    // Reset the core and the TAP
    rst_n = 0;
    hresetn = 0;
    trst_n = 0;
    repeat (20) @(posedge clk);
    @(negedge clk) rst_n = 1;
    hresetn = 1;
    trst_n = 1;
    repeat (200) @(posedge clk);
    $display("mbist_tap: core out of reset, initiator ready %b%b%b%b",
             init3_ready, init2_ready, init1_ready, init0_ready);

    // Read IDCODE from Test-Logic-Reset
    for (int i = 0; i < 5; i++)
      tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_scan(0, 32, 0, readback);
    $display("mbist_tap: IDCODE %h", readback);
    if (readback !== IDCODE_VALUE) begin
      $error("mbist_tap: IDCODE reads %h, expected %h", readback, IDCODE_VALUE);
      errors++;
    end

    // Select MBIST and set the mode
    tap_scan(1, 4, MBIST, readback);
    if (readback[3:0] !== 4'b0001) begin
      $error("mbist_tap: instruction register captured %b, expected 0001", readback[3:0]);
      errors++;
    end
    tap_scan(0, 16, 16'h0001, readback);
    repeat (4) tap_step(0, 0, unused);
    $display("mbist_tap: mbist_mode set, initiator ready %b%b%b%b",
             init3_ready, init2_ready, init1_ready, init0_ready);

    // Start the run
    tap_scan(0, 16, 16'h0003, readback);
    start_cycle = update_cycle;
    $display("mbist_tap: started at core cycle %0d", start_cycle);

    // Poll until done
    // Each poll shifts 16'h0003 back in, so that start stays high and done is kept.
    // The run ends between the last capture that reads busy and the first that reads done.
    polls = 0;
    done_cycle = -1;
    last_busy_cycle = start_cycle;
    while (core_cycles - start_cycle < CYCLE_LIMIT + 1000) begin
      tap_scan(0, 16, 16'h0003, readback);
      polls++;
      if (readback[1] === 1'b1) begin
        done_cycle = capture_cycle;
        break;
      end
      last_busy_cycle = capture_cycle;
    end

    // Judge the result
    if (done_cycle < 0) begin
      $error("mbist_tap: done not seen within %0d core cycles, last read %h", CYCLE_LIMIT + 1000, readback[15:0]);
      errors++;
    end else begin
      $display("mbist_tap: done within %0d core cycles of the start, busy at %0d (%0d polls), limit %0d",
               done_cycle - start_cycle, last_busy_cycle - start_cycle, polls, CYCLE_LIMIT);
      $display("mbist_tap: result %h, fail bits %b", readback[15:0], readback[13:2]);
      for (int m = 0; m < 12; m++) begin
        if (readback[2 + m] !== 1'b0) begin
          $error("mbist_tap: %s fails (bit %0d reads %b)", macro_name(m), 2 + m, readback[2 + m]);
          errors++;
        end
      end
      if (readback[15:0] !== 16'h0003) begin
        $error("mbist_tap: result %h, expected 0003", readback[15:0]);
        errors++;
      end
      if (done_cycle - start_cycle >= CYCLE_LIMIT) begin
        $error("mbist_tap: %0d core cycles, limit %0d", done_cycle - start_cycle, CYCLE_LIMIT);
        errors++;
      end
    end

    // Leave MBIST mode
    // The initialisation pass runs again before the initiator ports open.
    tap_scan(0, 16, 16'h0000, readback);
    repeat (400) @(posedge clk);
    $display("mbist_tap: mbist_mode cleared, initiator ready %b%b%b%b",
             init3_ready, init2_ready, init1_ready, init0_ready);
    if ({init3_ready, init2_ready, init1_ready, init0_ready} !== 4'b1111) begin
      $error("mbist_tap: initiator ports closed after MBIST mode");
      errors++;
    end

    if (errors > 0)
      $error("mbist_tap: FAIL, %0d errors", errors);
    else
      $display("mbist_tap: PASS, twelve macros, done within %0d core cycles", done_cycle - start_cycle);
    $finish;
  end

  // Stop a hung run
  initial begin
    #1ms;
    $fatal(1, "mbist_tap: FAIL, time-out");
  end

endmodule
