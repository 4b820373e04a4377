// Load share of the register groups

`timescale 1ns/1ps

module load_share_tb;

  limmat_dcs_tb tb ();

  wire clk     = tb.clk;
  wire core_up = tb.dut.datapath_rst_n;

  longint cycles = 0;

  always @(posedge clk) begin
    if (core_up) begin
      cycles <= cycles + 1;
    end
  end

  // The scheduler's bits, slot by slot: ready and in flight side by side
  wire [511:0] scheduler_bits;
  genvar slot;
  generate
    for (slot = 0; slot < 256; slot++) begin : g_slot
      assign scheduler_bits[2 * slot +: 2] = {tb.dut.u_scheduler.in_flight[slot], tb.dut.u_scheduler.ready[slot]};
    end
  endgenerate

  // One group of WIDTH bits, counted as a whole and in words of WORD bits
  `define LOAD_SHARE_GROUP(NAME, WIDTH, WORD, SIGNAL) \
    begin : NAME \
      localparam integer WORDS = (WIDTH) / (WORD); \
      logic [(WIDTH)-1:0] previous; \
      logic               seen = 1'b0; \
      longint             all_changes = 0; \
      longint             word_changes [WORDS]; \
      initial for (int w = 0; w < WORDS; w++) word_changes[w] = 0; \
      always @(posedge clk) begin \
        if (core_up) begin \
          if (seen) begin \
            if ((SIGNAL) !== previous) all_changes++; \
            for (int w = 0; w < WORDS; w++) begin \
              if (|((((SIGNAL) ^ previous) >> (w * (WORD))) & ({(WIDTH){1'b1}} >> ((WIDTH) - (WORD))))) \
                word_changes[w]++; \
            end \
          end \
          previous <= (SIGNAL); \
          seen     <= 1'b1; \
        end \
      end \
      final begin \
        $display("load_share %s all %0d %0d %0d", `"NAME`", (WIDTH), all_changes, cycles); \
        if (WORDS > 1) \
          for (int w = 0; w < WORDS; w++) \
            $display("load_share %s %0d %0d %0d %0d", `"NAME`", w, (WORD), word_changes[w], cycles); \
      end \
    end

  generate
    // Dequeue: linked bitmap, in words of 16 slots' buffers
    `LOAD_SHARE_GROUP(dequeue_linked_b0, 256, 16, tb.dut.u_dequeue.linked[255:0])
    `LOAD_SHARE_GROUP(dequeue_linked_b1, 256, 16, tb.dut.u_dequeue.linked[511:256])
    `LOAD_SHARE_GROUP(dequeue_linked_b2, 256, 16, tb.dut.u_dequeue.linked[767:512])
    `LOAD_SHARE_GROUP(dequeue_linked_b3, 256, 16, tb.dut.u_dequeue.linked[1023:768])

    // Allocator: free bitmaps in words of 16, and each bank's candidate with its valid bit
    `LOAD_SHARE_GROUP(alloc_free_b0, 256, 16, tb.dut.u_alloc.g_bank[0].free_bits)
    `LOAD_SHARE_GROUP(alloc_free_b1, 256, 16, tb.dut.u_alloc.g_bank[1].free_bits)
    `LOAD_SHARE_GROUP(alloc_free_b2, 256, 16, tb.dut.u_alloc.g_bank[2].free_bits)
    `LOAD_SHARE_GROUP(alloc_free_b3, 256, 16, tb.dut.u_alloc.g_bank[3].free_bits)
    `LOAD_SHARE_GROUP(alloc_candidate_b0, 9, 9, {tb.dut.u_alloc.g_bank[0].candidate_ready, tb.dut.u_alloc.g_bank[0].candidate})
    `LOAD_SHARE_GROUP(alloc_candidate_b1, 9, 9, {tb.dut.u_alloc.g_bank[1].candidate_ready, tb.dut.u_alloc.g_bank[1].candidate})
    `LOAD_SHARE_GROUP(alloc_candidate_b2, 9, 9, {tb.dut.u_alloc.g_bank[2].candidate_ready, tb.dut.u_alloc.g_bank[2].candidate})
    `LOAD_SHARE_GROUP(alloc_candidate_b3, 9, 9, {tb.dut.u_alloc.g_bank[3].candidate_ready, tb.dut.u_alloc.g_bank[3].candidate})

    // Scheduler: ready and in-flight bits, in words of 16 slots (32 flops a word)
    `LOAD_SHARE_GROUP(scheduler_slots, 512, 32, scheduler_bits)

    // Register block
    `LOAD_SHARE_GROUP(regs_read_data, 33, 33, {tb.dut.u_regs.err_q, tb.dut.u_regs.rdata_q})
    `LOAD_SHARE_GROUP(regs_ctrl_scratch, 34, 34, {tb.dut.u_regs.ctrl, tb.dut.u_regs.scratch})
    `LOAD_SHARE_GROUP(regs_accepted, 32, 8, tb.dut.u_regs.accepted_count)
    `LOAD_SHARE_GROUP(regs_dropped, 32, 8, tb.dut.u_regs.dropped_count)
    `LOAD_SHARE_GROUP(regs_sent, 32, 8, tb.dut.u_regs.sent_count)
    `LOAD_SHARE_GROUP(regs_batches, 32, 8, tb.dut.u_regs.batch_count)

    // MBIST engine: sequencer, compare pipeline, read-data summaries and results
    `LOAD_SHARE_GROUP(mbist_sequencer, 16, 16, {tb.dut.u_mbist.running, tb.dut.u_mbist.element, tb.dut.u_mbist.write,
                                                tb.dut.u_mbist.background, tb.dut.u_mbist.address, tb.dut.u_mbist.small_enable,
                                                tb.dut.u_mbist.start_previous})
    `LOAD_SHARE_GROUP(mbist_compare, 8, 8, {tb.dut.u_mbist.check_big, tb.dut.u_mbist.check_small, tb.dut.u_mbist.check_last,
                                            tb.dut.u_mbist.check_expected, tb.dut.u_mbist.compare_big,
                                            tb.dut.u_mbist.compare_small, tb.dut.u_mbist.compare_last,
                                            tb.dut.u_mbist.compare_expected})
    `LOAD_SHARE_GROUP(mbist_read_summary, 24, 24, {tb.dut.u_mbist.any_one, tb.dut.u_mbist.any_zero})
    `LOAD_SHARE_GROUP(mbist_results, 13, 13, {tb.dut.u_mbist.fail_flags, tb.dut.u_mbist.done_flag})
  endgenerate

  // Share of cycles on which a candidate clock-gate enable is high
  //
  //   gate_share NAME WORD OPEN CYCLES
  //
  // The enables are written here from the signals of the RTL, so that a grain and an
  // enable can be judged on a design that does not have them yet.
  `define GATE_SHARE(NAME, WORDS, ENABLE) \
    begin : NAME \
      longint open_count [WORDS]; \
      initial for (int w = 0; w < (WORDS); w++) open_count[w] = 0; \
      always @(posedge clk) begin \
        if (core_up) begin \
          for (int w = 0; w < (WORDS); w++) if ((ENABLE) >> w & 1'b1) open_count[w]++; \
        end \
      end \
      final for (int w = 0; w < (WORDS); w++) $display("gate_share %s %0d %0d %0d", `"NAME`", w, open_count[w], cycles); \
    end

  // Linked word: a drain into it, or a write while the bank's candidate lies in it
  function automatic [15:0] word_hit(input logic hit, input logic [3:0] word);
    word_hit = hit ? 16'd1 << word : 16'd0;
  endfunction

  wire [3:0]  drain_hit      = tb.dut.drain;
  wire [31:0] drain_index    = tb.dut.drain_index;
  wire [31:0] candidate      = tb.dut.candidate_index;
  wire        write_valid    = tb.dut.write_valid;
  wire        free_valid     = tb.dut.free_valid;
  wire [9:0]  free_buffer    = tb.dut.free_buffer;
  wire [3:0]  candidate_ready = {tb.dut.u_alloc.g_bank[3].candidate_ready, tb.dut.u_alloc.g_bank[2].candidate_ready,
                                 tb.dut.u_alloc.g_bank[1].candidate_ready, tb.dut.u_alloc.g_bank[0].candidate_ready};
  wire [15:0] group_first [4];
  assign group_first[0] = tb.dut.u_alloc.g_bank[0].group_first;
  assign group_first[1] = tb.dut.u_alloc.g_bank[1].group_first;
  assign group_first[2] = tb.dut.u_alloc.g_bank[2].group_first;
  assign group_first[3] = tb.dut.u_alloc.g_bank[3].group_first;

  wire [15:0] linked_enable [4];
  wire [15:0] free_enable [4];
  genvar bank;
  generate
    for (bank = 0; bank < 4; bank++) begin : g_bank_enable
      assign linked_enable[bank] = word_hit(drain_hit[bank], drain_index[8 * bank + 4 +: 4])
                                 | word_hit(write_valid & candidate_ready[bank], candidate[8 * bank + 4 +: 4]);
      assign free_enable[bank]   = word_hit(free_valid & free_buffer[9:8] == bank, free_buffer[7:4])
                                 | (group_first[bank] & {16{write_valid | ~candidate_ready[bank]}});
    end
  endgenerate

  // Scheduler group: a drain or release into it, and either a request in it or a pick of it
  wire [15:0] slot_hit = word_hit(tb.dut.u_scheduler.drain[0], tb.dut.u_scheduler.drain_slot[7:4])
                       | word_hit(tb.dut.u_scheduler.drain[1], tb.dut.u_scheduler.drain_slot[15:12])
                       | word_hit(tb.dut.u_scheduler.drain[2], tb.dut.u_scheduler.drain_slot[23:20])
                       | word_hit(tb.dut.u_scheduler.drain[3], tb.dut.u_scheduler.drain_slot[31:28])
                       | word_hit(tb.dut.u_scheduler.release_valid, tb.dut.u_scheduler.release_slot[7:4]);
  wire [15:0] request_enable = slot_hit | (tb.dut.u_scheduler.group_any & {16{tb.dut.u_scheduler.pick_enable}});
  wire [15:0] pick_enable_groups = slot_hit | (tb.dut.u_scheduler.group_choice & {16{tb.dut.u_scheduler.pick}});
  wire [15:0] choice_enable = slot_hit | (tb.dut.u_scheduler.group_choice & {16{tb.dut.u_scheduler.pick_enable}});

  generate
    `GATE_SHARE(linked_b0, 16, linked_enable[0])
    `GATE_SHARE(linked_b1, 16, linked_enable[1])
    `GATE_SHARE(linked_b2, 16, linked_enable[2])
    `GATE_SHARE(linked_b3, 16, linked_enable[3])
    `GATE_SHARE(free_b0, 16, free_enable[0])
    `GATE_SHARE(free_b1, 16, free_enable[1])
    `GATE_SHARE(free_b2, 16, free_enable[2])
    `GATE_SHARE(free_b3, 16, free_enable[3])
    `GATE_SHARE(scheduler_on_request, 16, request_enable)
    `GATE_SHARE(scheduler_on_pick, 16, pick_enable_groups)
    `GATE_SHARE(scheduler_on_choice, 16, choice_enable)
  endgenerate

endmodule
