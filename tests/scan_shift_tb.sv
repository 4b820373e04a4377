// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_BITS = 4096;
  localparam real SHIFT_PERIOD = 10.0;
  localparam real TCK_PERIOD = 20.0;
  localparam bit [3:0] SCAN_CTRL = 4'b1001;

  // Ports
  reg          shift_clock = 0;
  wire         clk = shift_clock;
  wire         hclk = shift_clock;
  reg          rst_n = 1;
  reg          hresetn = 1;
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
  reg          egr_ready = 0;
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
  reg          tck = 0;
  reg          trst_n = 0;
  reg          tms = 1;
  reg          tdi = 0;
  wire         tdo;
  reg          scan_en = 0;
  reg  [15:0]  scan_in = 0;
  wire [15:0]  scan_out;

  limmat_dcs dut (.*);

  // Expected chains
  // Words 0 to 15 give each chain's flops, words 16 to 31 its lockup latches.
  reg [31:0] chain_table [0:2*CHAINS-1];
  int flops [CHAINS];
  int latches [CHAINS];
  int longest;

  // Shift record
  bit   stimulus [CHAINS][MAX_BITS];
  logic response [CHAINS][MAX_BITS];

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
    for (int i = 0; i < length; i++)
      tap_step(i == length - 1, data_in[i], data_out[i]);
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
  endtask

  // Shift one cycle
  // The chains capture on the rising edge, and the outputs are read late in the low phase.
  task automatic shift_cycle(input int cycle);
    for (int c = 0; c < CHAINS; c++)
      scan_in[c] = stimulus[c][cycle];
    #(SHIFT_PERIOD / 2) shift_clock = 1;
    #(SHIFT_PERIOD / 2) shift_clock = 0;
    for (int c = 0; c < CHAINS; c++)
      response[c][cycle] = scan_out[c];
  endtask

  initial begin
    string table_file;
    logic [31:0] readback;
    int flush_end;
    int marker;
    int pattern_start;
    int pattern_bits;
    int total;
    int failed_chains;
    bit [31:0] lfsr;

    // Read the expected chains
    if (!$value$plusargs("chains=%s", table_file))
      $fatal(1, "scan_shift: no +chains=FILE");
    $readmemh(table_file, chain_table);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      flops[c] = chain_table[c];
      latches[c] = chain_table[CHAINS + c];
      if (flops[c] > longest)
        longest = flops[c];
    end
    $display("scan_shift: %0d chains, longest %0d flops", CHAINS, longest);

    // Set scan_mode through SCAN_CTRL
    #(TCK_PERIOD) trst_n = 1;
    for (int i = 0; i < 5; i++)
      tap_step(1, 0, readback[0]);
    tap_step(0, 0, readback[0]);
    tap_scan(1, 4, SCAN_CTRL, readback);
    tap_scan(0, 1, 1, readback);
    tap_scan(0, 1, 1, readback);
    if (readback[0] !== 1'b1)
      $error("scan_shift: SCAN_CTRL reads %b after setting scan_mode", readback[0]);
    $display("scan_shift: scan_mode set through SCAN_CTRL, TAP left in Run-Test/Idle");

    // Lay out the stream
    // Zeros flush the chains, a single one measures each length, then a pattern passes
    // through every chain with zeros behind it to bring it out.
    flush_end = longest + 16;
    marker = flush_end;
    pattern_start = marker + longest + 16;
    pattern_bits = 2 * longest + 16;
    total = pattern_start + pattern_bits + longest + 16;
    if (total > MAX_BITS)
      $fatal(1, "scan_shift: %0d shift cycles exceed the record of %0d", total, MAX_BITS);
    for (int c = 0; c < CHAINS; c++) begin
      lfsr = 32'h1DC5_0001 ^ (32'h9E37_79B9 * (c + 1));
      for (int k = 0; k < total; k++)
        stimulus[c][k] = 0;
      stimulus[c][marker] = 1;
      for (int k = 0; k < pattern_bits; k++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        stimulus[c][pattern_start + k] = (k < 8) ? k[1] : lfsr[0];
      end
    end

    // Shift
    scan_en = 1;
    $display("scan_shift: shifting %0d cycles at %.0f ns with scan_en high", total, SHIFT_PERIOD);
    for (int k = 0; k < total; k++)
      shift_cycle(k);
    scan_en = 0;

    // Judge each chain
    failed_chains = 0;
    for (int c = 0; c < CHAINS; c++) begin
      bit inverting;
      logic steady;
      int measured;
      int compared;
      int mismatches;
      int first_mismatch;
      inverting = flops[c] % 2;
      steady = response[c][flush_end - 1];
      measured = -1;
      for (int k = marker; k < pattern_start; k++) begin
        if (response[c][k] !== steady) begin
          measured = k - marker + 1;
          break;
        end
      end
      compared = 0;
      mismatches = 0;
      first_mismatch = -1;
      for (int k = pattern_start + flops[c] - 1; k < total; k++) begin
        if (response[c][k] !== (stimulus[c][k - flops[c] + 1] ^ inverting)) begin
          if (first_mismatch < 0)
            first_mismatch = k;
          mismatches++;
        end
        compared++;
      end
      if (steady === inverting && measured == flops[c] && flops[c] > 0 && mismatches == 0) begin
        $display("scan_shift: chain %2d  %4d flops  %0d lockup latches  measured %4d  %4d bits compared  pass",
                 c, flops[c], latches[c], measured, compared);
      end else begin
        failed_chains++;
        $display("scan_shift: chain %2d  %4d flops  %0d lockup latches  measured %4d  %4d of %4d bits wrong  steady %b  FAIL",
                 c, flops[c], latches[c], measured, mismatches, compared, steady);
        if (first_mismatch >= 0)
          $display("scan_shift: chain %2d  first wrong bit at shift cycle %0d, read %b", c, first_mismatch,
                   response[c][first_mismatch]);
      end
    end

    if (failed_chains > 0) begin
      $error("scan_shift: FAIL, %0d of %0d chains", failed_chains, CHAINS);
    end else begin
      $display("scan_shift: PASS, %0d chains", CHAINS);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #5ms;
    $fatal(1, "scan_shift: FAIL, time-out");
  end

endmodule
