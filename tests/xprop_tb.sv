// Unknowns after reset testbench

`timescale 1ns/1ps

module xprop_tb;

  localparam real CLK_PERIOD = 1.176;
  localparam real HCLK_PERIOD = 2.5;
  localparam real TCK_PERIOD = 20.0;
  localparam int RESET_CYCLES = 20;
  localparam int WATCH_CYCLES = 400;
  localparam int OUTPUTS = 10;

  // Ports
  // Data inputs stay unknown throughout, since no control output may depend on them while idle.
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
  reg  [127:0] init0_data = 'x;
  reg  [127:0] init1_data = 'x;
  reg  [127:0] init2_data = 'x;
  reg  [127:0] init3_data = 'x;
  wire         egr_valid;
  reg          egr_ready = 1;
  wire [255:0] egr_data;
  wire         egr_header;
  wire         egr_last;
  reg  [575:0] dma_in = 'x;
  wire [575:0] dma_out;
  reg          ahb_hsel = 0;
  reg          ahb_hwrite = 'x;
  reg          ahb_hready = 1;
  reg  [11:0]  ahb_haddr = 'x;
  reg  [1:0]   ahb_htrans = 0;
  reg  [2:0]   ahb_hsize = 'x;
  reg  [31:0]  ahb_hwdata = 'x;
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
  // The three clocks start at odd offsets so that no edges meet.
  initial begin
    #0.3;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    #0.7;
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  initial begin
    #1.1;
    forever #(TCK_PERIOD / 2) tck = ~tck;
  end

  // Watched outputs
  wire [OUTPUTS-1:0] watched = {tdo, ahb_hresp, ahb_hreadyout, egr_last, egr_header, egr_valid,
                                init3_ready, init2_ready, init1_ready, init0_ready};
  string names [OUTPUTS] = '{"init0_ready", "init1_ready", "init2_ready", "init3_ready", "egr_valid",
                             "egr_header", "egr_last", "ahb_hreadyout", "ahb_hresp", "tdo"};
  bit watching = 0;
  int samples = 0;
  int unknown [OUTPUTS];
  realtime first_unknown [OUTPUTS];

  // Sample in the low phase of clk
  always @(negedge clk) begin
    if (watching) begin
      samples++;
      for (int i = 0; i < OUTPUTS; i++) begin
        if ($isunknown(watched[i])) begin
          if (unknown[i] == 0)
            first_unknown[i] = $realtime;
          unknown[i]++;
        end
      end
    end
  end

  initial begin
    string design_name;
    bit skip_ahb_reset;
    int failed;

    if (!$value$plusargs("design=%s", design_name))
      design_name = "design";
    skip_ahb_reset = $test$plusargs("skip_ahb_reset");
    $display("xprop: %s, resets held %0d clk cycles, outputs watched for %0d cycles after release",
             design_name, RESET_CYCLES, WATCH_CYCLES);

    // Assert the resets
    rst_n = 0;
    trst_n = 0;
    if (skip_ahb_reset)
      $display("xprop: hresetn is left high");
    else
      hresetn = 0;
    repeat (RESET_CYCLES) @(posedge clk);

    // Release them in the low phases
    // Watching starts here, once every reset has been held for its minimum time.
    watching = 1;
    @(negedge hclk) hresetn = 1;
    @(negedge tck) trst_n = 1;
    @(negedge clk) rst_n = 1;
    $display("xprop: resets released at %.1f ns", $realtime);
    repeat (WATCH_CYCLES) @(posedge clk);
    watching = 0;

    // Report each output
    failed = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown[i] == 0) begin
        $display("xprop: %s known in all %0d samples", names[i], samples);
      end else begin
        failed++;
        $display("xprop: %s unknown in %0d of %0d samples, first at %.1f ns", names[i], unknown[i], samples,
                 first_unknown[i]);
      end
    end
    if (failed > 0)
      $error("xprop: FAIL, %0d control outputs unknown after reset", failed);
    else
      $display("xprop: PASS, no control output unknown after reset");
    $finish;
  end

  // Stop a hung run
  initial begin
    #1ms;
    $fatal(1, "xprop: FAIL, time-out");
  end

endmodule
