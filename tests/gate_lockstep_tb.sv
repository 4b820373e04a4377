// Clock-gating lockstep check

`timescale 1ns/1ps

module gate_lockstep_tb;

  limmat_dcs_tb tb ();

  // Outputs of the ungated design of the base release
  wire base_init0_ready;
  wire base_init1_ready;
  wire base_init2_ready;
  wire base_init3_ready;
  wire base_egr_valid;
  wire [255:0] base_egr_data;
  wire base_egr_header;
  wire base_egr_last;
  wire [575:0] base_dma_out;
  wire base_ahb_hreadyout;
  wire base_ahb_hresp;
  wire [31:0] base_ahb_hrdata;
  wire base_tdo;
  wire [15:0] base_scan_out;

  base_limmat_dcs base (
    .clk           (tb.dut.clk),
    .rst_n         (tb.dut.rst_n),
    .init0_valid   (tb.dut.init0_valid),
    .init0_ready   (base_init0_ready),
    .init0_data    (tb.dut.init0_data),
    .init1_valid   (tb.dut.init1_valid),
    .init1_ready   (base_init1_ready),
    .init1_data    (tb.dut.init1_data),
    .init2_valid   (tb.dut.init2_valid),
    .init2_ready   (base_init2_ready),
    .init2_data    (tb.dut.init2_data),
    .init3_valid   (tb.dut.init3_valid),
    .init3_ready   (base_init3_ready),
    .init3_data    (tb.dut.init3_data),
    .egr_valid     (base_egr_valid),
    .egr_ready     (tb.dut.egr_ready),
    .egr_data      (base_egr_data),
    .egr_header    (base_egr_header),
    .egr_last      (base_egr_last),
    .dma_in        (tb.dut.dma_in),
    .dma_out       (base_dma_out),
    .hclk          (tb.dut.hclk),
    .hresetn       (tb.dut.hresetn),
    .ahb_hsel      (tb.dut.ahb_hsel),
    .ahb_hwrite    (tb.dut.ahb_hwrite),
    .ahb_hready    (tb.dut.ahb_hready),
    .ahb_haddr     (tb.dut.ahb_haddr),
    .ahb_htrans    (tb.dut.ahb_htrans),
    .ahb_hsize     (tb.dut.ahb_hsize),
    .ahb_hwdata    (tb.dut.ahb_hwdata),
    .ahb_hreadyout (base_ahb_hreadyout),
    .ahb_hresp     (base_ahb_hresp),
    .ahb_hrdata    (base_ahb_hrdata),
    .tck           (tb.dut.tck),
    .trst_n        (tb.dut.trst_n),
    .tms           (tb.dut.tms),
    .tdi           (tb.dut.tdi),
    .tdo           (base_tdo),
    .scan_en       (tb.dut.scan_en),
    .scan_in       (tb.dut.scan_in),
    .scan_out      (base_scan_out)
  );


  // Registers that the clock gates hold, and every output
  // The MBIST compare data are left out: outside the test they keep stale values that no
  // output reads.
  wire [1023:0] linked_now  = tb.dut.u_dequeue.linked;
  wire [1023:0] linked_base = base.u_dequeue.linked;

  wire [1023:0] free_now  = {tb.dut.u_alloc.g_bank[3].free_bits, tb.dut.u_alloc.g_bank[2].free_bits,
                             tb.dut.u_alloc.g_bank[1].free_bits, tb.dut.u_alloc.g_bank[0].free_bits};
  wire [1023:0] free_base = {base.u_alloc.g_bank[3].free_bits, base.u_alloc.g_bank[2].free_bits,
                             base.u_alloc.g_bank[1].free_bits, base.u_alloc.g_bank[0].free_bits};
  wire [511:0]  slots_now  = {tb.dut.u_scheduler.in_flight, tb.dut.u_scheduler.ready};
  wire [511:0]  slots_base = {base.u_scheduler.in_flight, base.u_scheduler.ready};
  wire [194:0]  regs_now  = {tb.dut.u_regs.accepted_count, tb.dut.u_regs.dropped_count, tb.dut.u_regs.sent_count,
                             tb.dut.u_regs.batch_count, tb.dut.u_regs.rdata_q, tb.dut.u_regs.err_q,
                             tb.dut.u_regs.ctrl, tb.dut.u_regs.scratch};
  wire [194:0]  regs_base = {base.u_regs.accepted_count, base.u_regs.dropped_count, base.u_regs.sent_count,
                             base.u_regs.batch_count, base.u_regs.rdata_q, base.u_regs.err_q,
                             base.u_regs.ctrl, base.u_regs.scratch};
  wire [34:0]   mbist_now  = {tb.dut.u_mbist.start_previous, tb.dut.u_mbist.running, tb.dut.u_mbist.element,
                              tb.dut.u_mbist.write, tb.dut.u_mbist.background, tb.dut.u_mbist.address,
                              tb.dut.u_mbist.small_enable, tb.dut.u_mbist.check_big, tb.dut.u_mbist.check_small,
                              tb.dut.u_mbist.check_last, tb.dut.u_mbist.compare_big, tb.dut.u_mbist.compare_small,
                              tb.dut.u_mbist.compare_last, tb.dut.u_mbist.fail_flags, tb.dut.u_mbist.done_flag};
  wire [34:0]   mbist_base = {base.u_mbist.start_previous, base.u_mbist.running, base.u_mbist.element,
                              base.u_mbist.write, base.u_mbist.background, base.u_mbist.address,
                              base.u_mbist.small_enable, base.u_mbist.check_big, base.u_mbist.check_small,
                              base.u_mbist.check_last, base.u_mbist.compare_big, base.u_mbist.compare_small,
                              base.u_mbist.compare_last, base.u_mbist.fail_flags, base.u_mbist.done_flag};

  wire [889:0]  ports_now  = {tb.dut.init0_ready, tb.dut.init1_ready, tb.dut.init2_ready, tb.dut.init3_ready, tb.dut.egr_valid, tb.dut.egr_data, tb.dut.egr_header, tb.dut.egr_last, tb.dut.dma_out, tb.dut.ahb_hreadyout, tb.dut.ahb_hresp, tb.dut.ahb_hrdata, tb.dut.tdo, tb.dut.scan_out};
  wire [889:0]  ports_base = {base_init0_ready, base_init1_ready, base_init2_ready, base_init3_ready, base_egr_valid, base_egr_data, base_egr_header, base_egr_last, base_dma_out, base_ahb_hreadyout, base_ahb_hresp, base_ahb_hrdata, base_tdo, base_scan_out};

  // Compare on every falling edge of the core clock
  longint cycles = 0;
  longint mismatches = 0;

  // Count a bit that the ungated design knows and the gated one does not match
  // Before reset and before the first load of a register without reset, the ungated design
  // holds X, which the gated one may resolve differently.
  task automatic compare(input string name, input logic [1023:0] now, input logic [1023:0] base_value);
    int differing;
    differing = 0;
    for (int position = 0; position < 1024; position++) begin
      if (!$isunknown(base_value[position]) && now[position] !== base_value[position]) begin
        differing++;
      end
    end
    if (differing > 0) begin
      mismatches++;
      if (mismatches <= 10) begin
        $display("gate_lockstep: at %0t, %s differs in %0d bits", $time, name, differing);
      end
    end
  endtask

  always @(negedge tb.clk) begin
    cycles++;
    compare("u_dequeue.linked", linked_now, linked_base);
    compare("u_alloc free bitmaps", free_now, free_base);
    compare("u_scheduler ready and in-flight bits", slots_now, slots_base);
    compare("u_regs registers", regs_now, regs_base);
    compare("u_mbist sequencer, flags and results", mbist_now, mbist_base);
    compare("outputs", ports_now, ports_base);
  end

  final begin
    if (mismatches == 0) begin
      $display("gate_lockstep: PASS, %0d cycles, gated registers and outputs equal the ungated design's", cycles);
    end else begin
      $display("gate_lockstep: FAIL, %0d mismatches in %0d cycles", mismatches, cycles);
    end
  end

endmodule
