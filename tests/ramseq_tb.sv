// RAM-sequential pattern testbench

`timescale 1ns/1ps

module ramseq_tb;

  localparam int CHAINS = 16;
  localparam int MAX_FLOPS = 1024;
  localparam real SHIFT_PERIOD = 10.0;
  localparam real CLK_PERIOD = 1.176;
  localparam real TCK_PERIOD = 20.0;
  localparam bit [3:0] SCAN_CTRL = 4'b1001;

  // Ports
  reg          clk = 0;
  reg          hclk = 0;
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

  // Chain map
  int chain_length [CHAINS];
  int longest;
  int flop_chain [string];
  int flop_index [string];

  // Load image and expected captures
  typedef struct {
    string group;
    string name;
    int    chain;
    int    index;
    bit    value;
  } expectation_t;

  bit           image [CHAINS][MAX_FLOPS];
  expectation_t building [$];
  expectation_t pending [$];
  string        pending_label;

  // Results
  int missing_flops;
  int loads;
  int pulses;
  int compared [string];
  int wrong [string];
  int unknown [string];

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

  // Read the chain map
  task automatic read_chain_map(input string file_name);
    int file;
    int chain;
    int index;
    int length;
    string kind;
    string name;
    file = $fopen(file_name, "r");
    if (file == 0)
      $fatal(1, "ramseq: FAIL, cannot open %s", file_name);
    longest = 0;
    forever begin
      if ($fscanf(file, "%s", kind) != 1 || kind == "end")
        break;
      if (kind == "chain") begin
        void'($fscanf(file, "%d %d", chain, length));
        if (length > MAX_FLOPS)
          $fatal(1, "ramseq: FAIL, chain %0d has %0d flops, more than %0d", chain, length, MAX_FLOPS);
        chain_length[chain] = length;
        if (length > longest)
          longest = length;
      end else begin
        void'($fscanf(file, "%d %d %s", chain, index, name));
        flop_chain[name] = chain;
        flop_index[name] = index;
      end
    end
    $fclose(file);
    $display("ramseq: %0d flops on %0d chains, longest %0d", flop_chain.num(), CHAINS, longest);
  endtask

  // Start a load from the quiet state
  // Every flop not named later loads 0. The datapath reset flop loads 1, so that the
  // datapath runs in the capture pulses with rst_n held high, and the link queues load
  // empty, so that they write nothing. The MBIST check flag loads 1 to open the clock gate
  // of the read-data summaries; outside MBIST mode its own gate stays shut, so it holds.
  task automatic start_load();
    foreach (image[c, i])
      image[c][i] = 0;
    building.delete();
    place("datapath_rst_n", 1);
    place("running", 1);
    place("u_mbist.check_big", 1);
    for (int queue = 0; queue < 4; queue++)
      place_bus($sformatf("u_link_queue%0d.free_count", queue), 3, 3'd7);
  endtask

  // Set one flop or a bus of flops in the load
  task automatic place(input string name, input bit value);
    if (!flop_chain.exists(name)) begin
      $error("ramseq: FAIL, flop %s is not in the chain map", name);
      missing_flops++;
      return;
    end
    image[flop_chain[name]][flop_index[name]] = value;
  endtask

  task automatic place_bus(input string name, input int width, input logic [255:0] value);
    for (int i = 0; i < width; i++)
      place($sformatf("%s[%0d]", name, i), value[i]);
  endtask

  // Expect a value in a flop after the capture pulses
  task automatic expect_bit(input string group, input string name, input bit value);
    expectation_t entry;
    if (!flop_chain.exists(name)) begin
      $error("ramseq: FAIL, flop %s is not in the chain map", name);
      missing_flops++;
      return;
    end
    entry.group = group;
    entry.name  = name;
    entry.chain = flop_chain[name];
    entry.index = flop_index[name];
    entry.value = value;
    building.push_back(entry);
  endtask

  task automatic expect_bus(input string group, input string name, input int width, input logic [255:0] value);
    for (int i = 0; i < width; i++)
      expect_bit(group, $sformatf("%s[%0d]", name, i), value[i]);
  endtask

  // Shift the load in and the previous captures out
  // A flop stores the bit shifted in, inverted once for each flop ahead of it, and a
  // chain of n flops shows flop p at scan_out after n - 1 - p edges, inverted n - p times.
  task automatic shift_load(input string label);
    logic response [CHAINS][MAX_FLOPS];
    int position;
    loads++;
    $display("ramseq: load %0d, %s, %0d shift cycles", loads, label, longest);
    #(SHIFT_PERIOD / 2) scan_en = 1;
    #(SHIFT_PERIOD / 2);
    for (int cycle = 0; cycle < longest; cycle++) begin
      for (int c = 0; c < CHAINS; c++) begin
        response[c][cycle] = scan_out[c];
        position = longest - 1 - cycle;
        scan_in[c] = (position < chain_length[c]) ? image[c][position] ^ position[0] : 1'b0;
      end
      #(SHIFT_PERIOD / 2) clk = 1;
      hclk = 1;
      #(SHIFT_PERIOD / 2) clk = 0;
      hclk = 0;
    end
    scan_in = 0;
    #(SHIFT_PERIOD / 2) scan_en = 0;
    #(SHIFT_PERIOD / 2);
    judge(response);
    pending = building;
    pending_label = label;
  endtask

  // Compare the captures of the previous load
  task automatic judge(input logic response [CHAINS][MAX_FLOPS]);
    int bad;
    if (pending.size() == 0)
      return;
    bad = 0;
    foreach (pending[e]) begin
      expectation_t entry;
      int length;
      int cycle;
      logic value;
      entry = pending[e];
      length = chain_length[entry.chain];
      cycle = length - 1 - entry.index;
      value = response[entry.chain][cycle] ^ ((length - entry.index) % 2);
      compared[entry.group]++;
      if (value === 1'bx || value === 1'bz) begin
        unknown[entry.group]++;
        bad++;
        $display("ramseq: %s %s expected %b, read %b, unknown", entry.group, entry.name, entry.value, value);
      end else if (value !== entry.value) begin
        wrong[entry.group]++;
        bad++;
        $display("ramseq: %s %s expected %b, read %b, wrong", entry.group, entry.name, entry.value, value);
      end
    end
    $display("ramseq: unload of %s, %0d bits compared, %0d bad", pending_label, pending.size(), bad);
  endtask

  // Pulse clk once, slow or at speed
  task automatic pulse(input string label, input real period);
    pulses++;
    $display("ramseq: pulse %s at %.0f ps, period %.3f ns", label, $realtime * 1000.0, period);
    clk = 1;
    #(period / 2) clk = 0;
    #(period / 2);
  endtask

  // Addresses and words of each bank
  function automatic logic [7:0] first_address(int bank);
    return 8'h13 + 8'h2C * bank;
  endfunction

  function automatic logic [7:0] second_address(int bank);
    return ~first_address(bank);
  endfunction

  // Link words point at each other inside the bank and differ in all bits but the bank
  function automatic logic [31:0] link_word(int bank, bit second);
    logic [15:0] sequence_number;
    logic [1:0]  initiator;
    sequence_number = 16'hA5C3 ^ (16'h1111 * bank);
    initiator = 2'b10 ^ bank[1:0];
    if (second)
      return {4'b0000, ~sequence_number, ~initiator, bank[1:0], first_address(bank)};
    return {4'b0000, sequence_number, initiator, bank[1:0], second_address(bank)};
  endfunction

  function automatic logic [127:0] descriptor(int bank, bit second);
    logic [127:0] word;
    word = {32'h3C5A_96E1, 32'h0F1E_2D4B, 32'hC3A5_5A3C, 32'h7E81_18E7} ^ {4{32'h0101_0101 * bank}};
    return second ? ~word : word;
  endfunction

  // Dequeue context words go to table bank % 2, complementary between the two banks of a table
  function automatic logic [7:0] context_slot(int bank);
    return 8'h26 + 8'h34 * (bank / 2) + bank % 2;
  endfunction

  function automatic logic [41:0] context_word(int bank);
    logic [41:0] word;
    word = (bank % 2) ? {16'hF01E, 16'h3C96, 10'h14A} : {16'h1E0F, 16'h96C3, 10'h2B5};
    return (bank / 2) ? ~word : word;
  endfunction

  // Write the bank's two link words, two descriptors and its dequeue context word
  // The link queue holds the two link words and drains them on the first two pulses. The
  // enqueue stage writes the first descriptor on the first pulse, and the ingress register
  // feeds the second one for the second pulse. Loading stage_slot with the second slot
  // makes the enqueue forward the tail, so that the unknown read data of its context
  // table never reaches the allocator.
  task automatic write_bank(input int bank);
    string queue;
    string group;
    logic [7:0]  first;
    logic [7:0]  second;
    logic [31:0] first_link;
    logic [31:0] second_link;
    logic [127:0] second_descriptor;
    logic [41:0] table_word;
    queue = $sformatf("u_link_queue%0d", bank);
    group = $sformatf("link%0d", bank);
    first = first_address(bank);
    second = second_address(bank);
    first_link = link_word(bank, 0);
    second_link = link_word(bank, 1);
    second_descriptor = descriptor(bank, 1);
    table_word = context_word(bank);

    start_load();

    // Link words through the write queue
    place_bus({queue, ".free_count"}, 3, 3'd5);
    place_bus({queue, ".read_pointer"}, 3, 3'd0);
    place_bus({queue, ".write_pointer"}, 3, 3'd2);
    place_bus({queue, ".g_entry[0].word"}, 44, {8'h00, first_link[27:0], first});
    place_bus({queue, ".g_entry[1].word"}, 44, {8'h00, second_link[27:0], second});

    // Descriptors through the enqueue stage
    place("u_enqueue.stage_valid", 1);
    place("u_enqueue.forward", 1);
    place_bus("u_enqueue.stage_data", 128, descriptor(bank, 0));
    place_bus("u_enqueue.stage_slot", 8, second_descriptor[7:0]);
    place_bus("u_enqueue.last_buffer", 10, {bank[1:0], 8'h00});
    place("u_ingress.valid_q", 1);
    place_bus("u_ingress.data_q", 128, second_descriptor);
    place($sformatf("u_alloc.g_bank[%0d].candidate_ready", bank), 1);
    place_bus($sformatf("u_alloc.g_bank[%0d].candidate", bank), 8, first);
    place($sformatf("u_alloc.g_bank[%0d].g_group[%0d].word_bits[%0d]", bank, second >> 4, second & 15), 1);

    // Context word through the write-back
    place("u_dequeue.write_back", 1);
    place_bus("u_dequeue.finish_slot", 8, context_slot(bank));
    place_bus("u_dequeue.finish_anchor", 10, table_word[9:0]);
    place_bus("u_dequeue.finish_count", 16, table_word[25:10]);
    place_bus("u_dequeue.finish_connect", 16, table_word[41:26]);

    shift_load($sformatf("%s write, link %h at %h and %h at %h, descriptors at %h and %h, context at slot %h",
                         group, first_link, first, second_link, second, first, second, context_slot(bank)));
    pulse($sformatf("1 of 2, %s writes link %h and descriptor %h", group, first, first), SHIFT_PERIOD);
    pulse($sformatf("2 of 2, %s writes link %h and descriptor %h", group, second, second), SHIFT_PERIOD);
  endtask

  // Chase from one link word to the other and back
  // The macro models drive unknown read data on every edge with the enable low, so no read
  // survives a shift. The token therefore loads stale, and the first pulse rereads the
  // start word. The launch pulse follows it and reads the other word, the next pulse takes
  // the other word's fields into the token and reads the start word again, and the last
  // pulse takes the start word's fields and the second descriptor read into the framer.
  task automatic read_bank(input int bank, input bit from_second);
    string group;
    string descriptor_group;
    string context_group;
    logic [7:0]   start;
    logic [7:0]   other;
    logic [31:0]  start_link;
    logic [127:0] start_descriptor;
    logic [127:0] other_descriptor;
    logic [41:0]  table_word;
    logic [15:0]  token_sequence;
    logic [1:0]   token_initiator;
    logic [7:0]   current_slot;
    group = $sformatf("link%0d", bank);
    descriptor_group = $sformatf("desc%0d", bank);
    context_group = $sformatf("ctx_deq%0d", bank % 2);
    start = from_second ? second_address(bank) : first_address(bank);
    other = from_second ? first_address(bank) : second_address(bank);
    start_link = link_word(bank, from_second);
    start_descriptor = descriptor(bank, from_second);
    other_descriptor = descriptor(bank, !from_second);
    table_word = context_word(bank);
    token_sequence = 16'h5AF0 ^ bank;
    token_initiator = ~bank[1:0];
    current_slot = 8'hC4 ^ bank;

    start_load();

    // Stale token on the start word, both words linked
    place("u_dequeue.token_present", 1);
    place("u_dequeue.token_stale", 1);
    place_bus("u_dequeue.token_buffer", 10, {bank[1:0], start});
    place_bus("u_dequeue.token_bank", 4, 4'b0001 << bank);
    place_bus("u_dequeue.token_read_bank", 4, 4'b0001 << bank);
    place_bus("u_dequeue.token_sequence", 16, token_sequence);
    place_bus("u_dequeue.token_initiator", 2, token_initiator);
    place_bus("u_dequeue.current_slot", 8, current_slot);
    place($sformatf("u_dequeue.g_linked[%0d].g_word[%0d].word_bits[%0d]", bank, start >> 4, start & 15), 1);
    place($sformatf("u_dequeue.g_linked[%0d].g_word[%0d].word_bits[%0d]", bank, other >> 4, other & 15), 1);

    // Context fetch of the bank's slot
    place("u_scheduler.winner_valid", 1);
    place_bus("u_scheduler.winner_slot", 8, context_slot(bank));

    // Token fields from the start word
    expect_bus(group, "u_dequeue.token_buffer", 10, start_link[9:0]);
    expect_bus(group, "u_dequeue.token_bank", 4, 4'b0001 << start_link[9:8]);
    expect_bus(group, "u_dequeue.token_read_bank", 4, 4'b0001 << start_link[9:8]);
    expect_bus(group, "u_dequeue.token_initiator", 2, start_link[11:10]);
    expect_bus(group, "u_dequeue.token_sequence", 16, start_link[27:12]);
    expect_bit(group, $sformatf("u_mbist.any_one[%0d]", 4 + bank), |start_link);
    expect_bit(group, $sformatf("u_mbist.any_zero[%0d]", 4 + bank), ~&start_link);

    // Beats of both descriptor reads, the second behind the start word's fields
    expect_bus(descriptor_group, "u_framer.entry_word0", 128, start_descriptor);
    expect_bus(descriptor_group, "u_framer.entry_word1", 128, other_descriptor);
    for (int i = 0; i < 18; i++)
      expect_bit(group, $sformatf("u_framer.entry_word1[%0d]", 136 + i), start_link[10 + i]);
    expect_bit(descriptor_group, $sformatf("u_mbist.any_one[%0d]", bank), |other_descriptor);
    expect_bit(descriptor_group, $sformatf("u_mbist.any_zero[%0d]", bank), ~&other_descriptor);

    // Fetched context
    expect_bus(context_group, "u_dequeue.next_anchor", 10, table_word[9:0]);
    expect_bus(context_group, "u_dequeue.next_count", 16, table_word[25:10]);
    expect_bus(context_group, "u_dequeue.next_connect", 16, table_word[41:26]);

    shift_load($sformatf("%s read from %h, %s, %s", group, start, descriptor_group, context_group));
    pulse($sformatf("1 of 4, %s rereads %h, %s reads slot %h", group, start, context_group,
                    context_slot(bank)), CLK_PERIOD);
    pulse($sformatf("2 of 4, launch, %s reads %h, %s reads %h", group, other, descriptor_group, start), CLK_PERIOD);
    pulse($sformatf("3 of 4, %s reads %h, %s reads %h", group, start, descriptor_group, other), CLK_PERIOD);
    pulse($sformatf("4 of 4, capture of %s %h and %s %h", group, start, descriptor_group, other), CLK_PERIOD);
  endtask

  // Enqueue context words differ in all ten bits that the enqueue uses
  function automatic logic [9:0] enqueue_word(int table_index, bit second);
    logic [9:0] word;
    word = table_index ? {2'b10, 8'h3A} : {2'b01, 8'h5C};
    return second ? ~word : word;
  endfunction

  function automatic logic [7:0] enqueue_slot(int table_index, bit second);
    return (second ? 8'h62 : 8'h40) + table_index;
  endfunction

  // Write one enqueue context word as the tail of a new descriptor
  // The new tail is the buffer that the allocator offers, so only the bank of the word
  // offers one.
  task automatic write_table(input int table_index, input bit second);
    string group;
    logic [9:0] word;
    logic [7:0] slot;
    group = $sformatf("ctx_enq%0d", table_index);
    word = enqueue_word(table_index, second);
    slot = enqueue_slot(table_index, second);

    start_load();
    place("u_enqueue.stage_valid", 1);
    place("u_enqueue.forward", 1);
    place_bus("u_enqueue.stage_slot", 8, slot);
    place($sformatf("u_alloc.g_bank[%0d].candidate_ready", word[9:8]), 1);
    place_bus($sformatf("u_alloc.g_bank[%0d].candidate", word[9:8]), 8, word[7:0]);

    shift_load($sformatf("%s write, tail %h at slot %h", group, word, slot));
    pulse($sformatf("1 of 1, %s writes slot %h", group, slot), SHIFT_PERIOD);
  endtask

  // Read the first word, the second and the first again
  // Three descriptors in a row look up their tails, and each tail is pushed into the link
  // queue of its bank. The allocator writes the first word back on the second pulse,
  // before the third read.
  task automatic read_table(input int table_index);
    string group;
    logic [9:0] first;
    logic [9:0] second;
    logic [7:0] first_slot;
    logic [7:0] second_slot;
    group = $sformatf("ctx_enq%0d", table_index);
    first = enqueue_word(table_index, 0);
    second = enqueue_word(table_index, 1);
    first_slot = enqueue_slot(table_index, 0);
    second_slot = enqueue_slot(table_index, 1);

    start_load();

    // Three accepted descriptors
    place("u_ingress.valid_q", 1);
    place_bus("u_ingress.data_q", 8, first_slot);
    place_bus("u_ingress.g_port[0].entry_valid", 2, 2'b11);
    place_bus("u_ingress.g_port[0].entry0_data", 8, second_slot);
    place_bus("u_ingress.g_port[0].entry1_data", 8, first_slot);
    place("u_alloc.accept_allow", 1);
    for (int bank = 0; bank < 4; bank++)
      place_bus($sformatf("u_alloc.other_free[%0d]", bank), 10, 10'd100);

    // Offer the first word again for the write-back
    place($sformatf("u_alloc.g_bank[%0d].candidate_ready", first[9:8]), 1);
    place_bus($sformatf("u_alloc.g_bank[%0d].candidate", first[9:8]), 8, first[7:0]);

    // Pushed tails
    for (int bank = 0; bank < 4; bank++)
      expect_bus(group, $sformatf("u_link_queue%0d.write_pointer", bank), 3,
                 (bank == first[9:8]) ? 3'd2 : (bank == second[9:8]) ? 3'd1 : 3'd0);
    expect_bus(group, $sformatf("u_link_queue%0d.g_entry[0].word", first[9:8]), 8, first[7:0]);
    expect_bus(group, $sformatf("u_link_queue%0d.g_entry[1].word", first[9:8]), 8, first[7:0]);
    expect_bus(group, $sformatf("u_link_queue%0d.g_entry[0].word", second[9:8]), 8, second[7:0]);
    expect_bit(group, $sformatf("u_mbist.any_one[%0d]", 8 + table_index), |first);
    expect_bit(group, $sformatf("u_mbist.any_zero[%0d]", 8 + table_index), 1'b1);

    shift_load($sformatf("%s read of slots %h, %h, %h", group, first_slot, second_slot, first_slot));
    pulse($sformatf("1 of 4, %s reads slot %h", group, first_slot), CLK_PERIOD);
    pulse($sformatf("2 of 4, launch, %s reads slot %h", group, second_slot), CLK_PERIOD);
    pulse($sformatf("3 of 4, %s reads slot %h", group, first_slot), CLK_PERIOD);
    pulse($sformatf("4 of 4, capture of the tail from slot %h", first_slot), CLK_PERIOD);
  endtask

  initial begin
    string map_file;
    logic [31:0] readback;
    int total;
    int bad;

    if (!$value$plusargs("chains=%s", map_file))
      $fatal(1, "ramseq: FAIL, no +chains=FILE");
    read_chain_map(map_file);

    // Set scan_mode through SCAN_CTRL
    #(TCK_PERIOD) trst_n = 1;
    for (int i = 0; i < 5; i++)
      tap_step(1, 0, readback[0]);
    tap_step(0, 0, readback[0]);
    tap_scan(1, 4, SCAN_CTRL, readback);
    tap_scan(0, 1, 1, readback);
    tap_scan(0, 1, 1, readback);
    if (readback[0] !== 1'b1)
      $fatal(1, "ramseq: FAIL, SCAN_CTRL reads %b after setting scan_mode", readback[0]);
    $display("ramseq: scan_mode set through SCAN_CTRL, TAP left in Run-Test/Idle");

    // Write, then read from each word
    for (int bank = 0; bank < 4; bank++) begin
      $display("ramseq: bank %0d", bank);
      write_bank(bank);
      read_bank(bank, 0);
      read_bank(bank, 1);
    end

    // Enqueue context tables, after the banks because their writes also fill descriptors
    for (int table_index = 0; table_index < 2; table_index++) begin
      $display("ramseq: enqueue context table %0d", table_index);
      write_table(table_index, 0);
      write_table(table_index, 1);
      read_table(table_index);
    end

    // Bring the last captures out
    start_load();
    shift_load("unload");

    // Report by macro
    total = 0;
    bad = 0;
    foreach (compared[group]) begin
      $display("ramseq: %s %5d bits compared, %4d wrong, %4d unknown", {group, "        "}.substr(0, 8), compared[group],
               wrong.exists(group) ? wrong[group] : 0, unknown.exists(group) ? unknown[group] : 0);
      total += compared[group];
      bad += (wrong.exists(group) ? wrong[group] : 0) + (unknown.exists(group) ? unknown[group] : 0);
    end
    if (missing_flops > 0 || bad > 0 || total == 0)
      $error("ramseq: FAIL, %0d of %0d bits bad, %0d flops missing", bad, total, missing_flops);
    else
      $display("ramseq: PASS, %0d bits compared in %0d loads and %0d pulses", total, loads, pulses);
    $finish;
  end

  // Stop a hung run
  initial begin
    #5ms;
    $fatal(1, "ramseq: FAIL, time-out");
  end

endmodule
