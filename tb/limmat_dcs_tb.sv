// Limmat-DCS top-level testbench

`timescale 1ns/1ps

module limmat_dcs_tb;

  import dcs_ref_model_pkg::*;

  // Clocks and resets
  localparam real HCLK_PERIOD = 2.5;
  localparam real HCLK_DRIVE = 0.5;
  localparam real TCK_PERIOD = 20.0;
  real clk_period = 1.176;
  real clk_half = 0.588;
  real clk_drive = 0.236;
  reg clk = 0;
  reg hclk = 0;
  reg tck = 0;
  reg rst_n = 1;
  reg hresetn = 1;
  reg trst_n = 1;

  // Initiator ports
  reg [3:0] init_valid = 0;
  wire [3:0] init_ready;
  reg [127:0] init_data [4];

  // Egress port
  wire egr_valid;
  reg egr_ready = 0;
  wire [255:0] egr_data;
  wire egr_header;
  wire egr_last;

  // Pass-through
  reg [575:0] dma_in = 0;
  wire [575:0] dma_out;

  // AHB-Lite
  reg ahb_hsel = 0;
  reg [11:0] ahb_haddr = 0;
  reg [1:0] ahb_htrans = 0;
  reg ahb_hwrite = 0;
  reg [2:0] ahb_hsize = 3'b010;
  reg [31:0] ahb_hwdata = 0;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  reg other_slave_wait = 0;

  // TAP and scan
  reg tms = 1;
  reg tdi = 0;
  wire tdo;
  reg scan_en = 0;
  reg [15:0] scan_in = 0;
  wire [15:0] scan_out;

  // The block is the only slave on its bus, so its HREADYOUT comes back as HREADY.
  // other_slave_wait stands for the wait states of a transfer to another slave.
  assign ahb_hready = ahb_hreadyout & ~other_slave_wait;

  limmat_dcs dut (
    .clk(clk),
    .rst_n(rst_n),
    .init0_valid(init_valid[0]),
    .init0_ready(init_ready[0]),
    .init0_data(init_data[0]),
    .init1_valid(init_valid[1]),
    .init1_ready(init_ready[1]),
    .init1_data(init_data[1]),
    .init2_valid(init_valid[2]),
    .init2_ready(init_ready[2]),
    .init2_data(init_data[2]),
    .init3_valid(init_valid[3]),
    .init3_ready(init_ready[3]),
    .init3_data(init_data[3]),
    .egr_valid(egr_valid),
    .egr_ready(egr_ready),
    .egr_data(egr_data),
    .egr_header(egr_header),
    .egr_last(egr_last),
    .dma_in(dma_in),
    .dma_out(dma_out),
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Models and run settings
  dcs_ref_model model;
  dcs_tap_model tap_model;
  string test_list = "workload";
  string test_names [$];
  string test_name;
  int test_number = 0;
  int unsigned seed = 1;
  bit [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;
  int error_count = 0;
  int dest_slots = 256;

  // Source and sink settings
  localparam int SLOTS_FROM_POOL = 0;
  localparam int SLOTS_IN_RANGE = 1;
  localparam int SLOTS_ANY = 2;
  bit [127:0] source_queue [4][$];
  int generate_left [4];
  int offer_percent [4];
  bit offer_taken [4];
  bit [7:0] slot_pool [$];
  int slot_mode = SLOTS_IN_RANGE;
  int egress_ready_percent = 100;
  longint egress_ready_period = 0;
  longint egress_ready_on = 1;
  int stall_beats [$];
  int stall_lengths [$];
  longint stall_base = 0;
  bit dma_walking = 0;

  // Core-side monitor state
  longint clk_cycle = 0;
  longint transfer_count = 0;
  longint port_transfers [4];
  longint egress_beat_count = 0;
  longint last_transfer_cycle = 0;
  longint init_quiet_until = 0;
  bit core_checks_on = 0;
  longint mbist_rose_cycle = 0;
  longint mbist_close_delay = 32;
  bit egress_stalled = 0;
  bit [257:0] stalled_beat = 0;
  bit gap_check_on = 0;
  int header_slots [$];
  bit ports_opening = 0;
  longint release_edge = 0;
  longint ports_open_cycles = 0;
  bit [575:0] dma_history [2];
  int dma_history_count = 0;

  // Batch records for the throughput figures
  typedef struct {
    longint header_cycle;
    int size;
  } batch_record_t;
  batch_record_t batch_records [$];

  // AHB master state
  typedef struct {
    bit select;
    bit [1:0] trans;
    bit write;
    bit [11:0] address;
    bit [2:0] size;
    bit [31:0] wdata;
    int other_waits;
  } ahb_request_t;

  typedef struct {
    bit error;
    bit [31:0] rdata;
    int waits;
    realtime address_edge;
    realtime ready_edge;
  } ahb_response_t;

  ahb_request_t ahb_requests [$];
  ahb_response_t ahb_responses [$];
  bit ahb_checks_on = 0;
  bit ahb_active = 0;
  bit ahb_reset_seen = 0;
  longint ahb_transfer_count = 0;
  realtime ahb_address_edge = 0;
  event ahb_address_taken;

  // Counter totals sampled at each clk edge
  typedef struct {
    realtime edge_time;
    longint unsigned total;
  } count_sample_t;
  count_sample_t count_samples [$];
  bit count_sampling = 0;
  int count_sampled_index = 0;

  // Held descriptors sampled at each clk edge
  typedef struct {
    realtime edge_time;
    longint edge_cycle;
    int held;
  } held_sample_t;
  held_sample_t held_samples [$];
  bit held_sampling = 0;
  longint port_transfer_edge [4];

  // TAP monitor state
  bit tap_checks_on = 0;
  bit trst_low_at_negedge = 0;
  longint tap_update_cycle = 0;
  longint tap_capture_cycle = 0;

  // Random numbers
  function automatic bit [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic bit [127:0] random128();
    return {random32(), random32(), random32(), random32()};
  endfunction

  function automatic bit [575:0] random576();
    bit [575:0] value;
    for (int k = 0; k < 18; k++) begin
      value[k * 32 +: 32] = random32();
    end
    return value;
  endfunction

  // Reporting
  function automatic void report_error(string message);
    error_count++;
    if (error_count <= 20) begin
      $display("ERROR at %0.3f ns, clk cycle %0d: %s", $realtime, clk_cycle, message);
    end
  endfunction

  function automatic void progress(string message);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, message);
  endfunction

  task automatic finish_bench();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    end
    $finish;
  endtask

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));

    // Keep core clock events on even picoseconds and hclk and tck events on odd ones.
    // A clock edge was seen to be lost in Verilator when it shared its time step with another delayed process.
    clk_half = 2.0 * real'(int'(clk_period * 250.0)) / 1000.0;
    clk_drive = 2.0 * real'(int'(clk_period * 100.0)) / 1000.0;

    // Allow one tck period for the mode update and a few core cycles for its synchroniser
    mbist_close_delay = longint'(TCK_PERIOD / clk_period) + 12;
    forever begin
      #(clk_half);
      clk = ~clk;
    end
  end

  initial begin
    #0.371;
    forever begin
      #(HCLK_PERIOD / 2.0);
      hclk = ~hclk;
    end
  end

  initial begin
    #3.101;
    forever begin
      #(TCK_PERIOD / 2.0);
      tck = ~tck;
    end
  end

  always @(posedge clk) begin
    clk_cycle <= clk_cycle + 1;
  end

  // Core-side drivers
  function automatic bit [7:0] generated_slot();
    if (slot_mode == SLOTS_FROM_POOL && slot_pool.size() > 0) begin
      return slot_pool[random_below(slot_pool.size())];
    end
    if (slot_mode == SLOTS_ANY) begin
      return 8'(random_below(256));
    end
    return 8'(random_below(dest_slots));
  endfunction

  function automatic bit offer_available(int initiator);
    return source_queue[initiator].size() > 0 || generate_left[initiator] > 0;
  endfunction

  function automatic bit [127:0] next_offer(int initiator);
    bit [127:0] descriptor;
    if (source_queue[initiator].size() > 0) begin
      return source_queue[initiator].pop_front();
    end
    generate_left[initiator]--;
    descriptor = random128();
    descriptor[7:0] = generated_slot();
    return descriptor;
  endfunction

  function automatic void drive_initiator(int initiator);
    if (offer_taken[initiator]) begin
      init_valid[initiator] = 0;
      offer_taken[initiator] = 0;
    end
    if (!init_valid[initiator]) begin
      if (offer_available(initiator) && random_below(100) < offer_percent[initiator]) begin
        init_data[initiator] = next_offer(initiator);
        init_valid[initiator] = 1;
      end else begin
        init_data[initiator] = random128();
      end
    end
  endfunction

  function automatic void drive_core_inputs();
    for (int i = 0; i < 4; i++) begin
      drive_initiator(i);
    end
    if (stall_beats.size() > 0 && egress_beat_count - stall_base >= longint'(stall_beats[0])) begin
      egr_ready = 0;
      stall_lengths[0]--;
      if (stall_lengths[0] == 0) begin
        void'(stall_beats.pop_front());
        void'(stall_lengths.pop_front());
      end
    end else if (egress_ready_period > 0) begin
      egr_ready = clk_cycle % egress_ready_period < egress_ready_on;
    end else begin
      egr_ready = egress_ready_percent >= 100 || random_below(100) < egress_ready_percent;
    end
    if (dma_walking) begin
      dma_in = 576'b1 << (clk_cycle % 576);
    end else begin
      dma_in = random576();
    end
  endfunction

  always begin
    @(posedge clk);
    #(clk_drive);
    drive_core_inputs();
  end

  // Core-side monitor
  function automatic void record_batch(bit header, bit last);
    batch_record_t record;
    if (header) begin
      record.header_cycle = clk_cycle;
      record.size = 0;
      batch_records.push_back(record);
    end else if (batch_records.size() > 0) begin
      batch_records[batch_records.size() - 1].size++;
    end
  endfunction

  function automatic void check_core_ports();
    string message;
    longint expected_open;

    // Check ports closed in reset, MBIST and initialisation
    if ($isunknown(init_ready) || $isunknown(egr_valid)) begin
      report_error($sformatf("unknown handshake output: init_ready %b egr_valid %b", init_ready, egr_valid));
    end
    if (!rst_n || (tap_model.mbist_mode && clk_cycle >= mbist_rose_cycle + mbist_close_delay)) begin
      if (init_ready !== 4'b0000) begin
        report_error($sformatf("init_ready %b while the core is in reset or MBIST mode", init_ready));
      end
      if (egr_valid !== 1'b0) begin
        report_error("egr_valid high while the core is in reset or MBIST mode");
      end
    end else if (clk_cycle <= init_quiet_until && init_ready !== 4'b0000) begin
      report_error($sformatf("init_ready %b during the initialisation pass", init_ready));
    end

    // Time the ports opening after reset
    if (ports_opening && rst_n && init_ready !== 4'b0000) begin
      ports_opening = 0;
      ports_open_cycles = clk_cycle - release_edge;
      expected_open = tap_model.scan_mode ? PORTS_OPEN_CYCLES - RESET_SYNC_EDGES : PORTS_OPEN_CYCLES;
      if (ports_open_cycles != expected_open) begin
        report_error($sformatf("initN_ready rose %0d cycles after the edge that sampled rst_n high, expected %0d with scan_mode %0d", ports_open_cycles, expected_open, tap_model.scan_mode));
      end
    end

    // Take ingress transfers
    for (int i = 0; i < 4; i++) begin
      if (init_valid[i] && init_ready[i] === 1'b1) begin
        model.ingress(i, init_data[i]);
        offer_taken[i] = 1;
        transfer_count++;
        port_transfers[i]++;
        last_transfer_cycle = clk_cycle;
        port_transfer_edge[i] = clk_cycle + 1;
      end
    end

    // Check the beat is held under back-pressure
    if (egress_stalled) begin
      if (egr_valid !== 1'b1) begin
        report_error("egr_valid fell before egr_ready was seen");
      end else if ({egr_header, egr_last, egr_data} !== stalled_beat) begin
        report_error("egress beat changed while egr_ready was low");
      end
    end
    egress_stalled = egr_valid === 1'b1 && !egr_ready;
    stalled_beat = {egr_header, egr_last, egr_data};

    // Check for gaps inside a batch
    if (gap_check_on && model.in_batch && egr_ready && egr_valid !== 1'b1) begin
      report_error($sformatf("no beat offered inside the batch of slot %0d while egr_ready was high", model.batch_slot));
    end

    // Score the beat taken
    if (egr_valid === 1'b1 && egr_ready) begin
      if ($isunknown({egr_header, egr_last, egr_data})) begin
        report_error("unknown bits in an egress beat");
      end
      message = model.egress_beat(egr_header, egr_last, egr_data);
      if (message != "") begin
        report_error(message);
      end
      record_batch(egr_header, egr_last);
      if (egr_header) begin
        header_slots.push_back(int'(egr_data[7:0]));
      end
      egress_beat_count++;
    end

    // Check the pass-through latency
    if (dma_history_count >= 2 && dma_out !== dma_history[1]) begin
      report_error($sformatf("dma_out is not dma_in of two cycles before (first differing bit %0d): %h, expected %h, one cycle before %h", first_difference(dma_out, dma_history[1]), dma_out[63:0], dma_history[1][63:0], dma_history[0][63:0]));
    end
    dma_history[1] = dma_history[0];
    dma_history[0] = dma_in;
    dma_history_count++;
  endfunction

  // A beat counted at the falling edge is taken on the next rising edge
  function automatic void record_count_sample();
    count_sample_t sample;
    sample.edge_time = $realtime + clk_half;
    sample.total = model.totals[count_sampled_index];
    count_samples.push_back(sample);
  endfunction

  // Transfers and beats seen at the falling edge take effect on the next rising edge
  function automatic void record_held_sample();
    held_sample_t sample;
    sample.edge_time = $realtime + clk_half;
    sample.edge_cycle = clk_cycle + 1;
    sample.held = model.pending_total;
    held_samples.push_back(sample);
  endfunction

  function automatic int first_difference(bit [575:0] seen, bit [575:0] expected);
    for (int k = 0; k < 576; k++) begin
      if (seen[k] != expected[k]) begin
        return k;
      end
    end
    return -1;
  endfunction

  always @(negedge clk) begin
    if (core_checks_on) begin
      check_core_ports();
      if (count_sampling) begin
        record_count_sample();
      end
      if (held_sampling) begin
        record_held_sample();
      end
    end
    if (error_count >= 40) begin
      finish_bench();
    end
  end

  // Return the drivers and checkers to their start for the next test of a list.
  // The monitors' history is dropped too, since it would be compared with the block after its reset.
  function automatic void clear_bench();
    core_checks_on = 0;
    ahb_checks_on = 0;
    tap_checks_on = 0;
    gap_check_on = 0;
    count_sampling = 0;
    held_sampling = 0;
    count_samples.delete();
    held_samples.delete();
    stop_sources();
    for (int i = 0; i < 4; i++) begin
      init_valid[i] = 0;
      offer_percent[i] = 100;
      offer_taken[i] = 0;
      port_transfer_edge[i] = -1;
    end
    slot_pool.delete();
    slot_mode = SLOTS_IN_RANGE;
    egress_ready_percent = 100;
    egress_ready_period = 0;
    egress_ready_on = 1;
    stall_beats.delete();
    stall_lengths.delete();
    stall_base = 0;
    dma_walking = 0;
    egress_stalled = 0;
    ports_opening = 0;
    header_slots.delete();
    batch_records.delete();
    dma_history_count = 0;
    ahb_requests.delete();
    ahb_responses.delete();
    other_slave_wait = 0;
    scan_en = 0;
  endfunction

  // Core waits
  task automatic wait_clk(int cycles);
    repeat (cycles) begin
      @(posedge clk);
    end
    #(clk_drive);
  endtask

  function automatic bit sources_idle();
    for (int i = 0; i < 4; i++) begin
      if (offer_available(i) || init_valid[i]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic void stop_sources();
    for (int i = 0; i < 4; i++) begin
      source_queue[i].delete();
      generate_left[i] = 0;
    end
  endfunction

  function automatic void set_offer_percent(int percent);
    for (int i = 0; i < 4; i++) begin
      offer_percent[i] = percent;
    end
  endfunction

  task automatic wait_sources_idle(int limit);
    int waited;
    waited = 0;
    while (!sources_idle() && waited < limit) begin
      wait_clk(1);
      waited++;
    end
    if (!sources_idle()) begin
      report_error($sformatf("initiators still offering after %0d cycles", limit));
    end
  endtask

  function automatic void report_pending();
    int shown;
    shown = 0;
    foreach (model.pending[index]) begin
      if (model.pending[index].size() > 0 && shown < 4) begin
        report_error($sformatf("not sent: %0d descriptors from initiator %0d to slot %0d, first with sequence %0d", model.pending[index].size(), index / 256, index % 256, model.pending[index][0][143:128]));
        shown++;
      end
    end
  endfunction

  // Wait until every offered descriptor has left egress
  task automatic drain(int limit);
    int waited;
    waited = 0;
    egress_ready_percent = 100;
    egress_ready_period = 0;
    while ((!sources_idle() || model.pending_total > 0 || model.in_batch) && waited < limit) begin
      wait_clk(1);
      waited++;
    end
    if (!sources_idle() || model.pending_total > 0) begin
      report_error($sformatf("%0d descriptors still held after %0d cycles", model.pending_total, limit));
      report_pending();
    end
    wait_clk(24);
  endtask

  // Throughput over the longest run of full batches
  function automatic real full_batch_rate(output int run_batches);
    int best;
    longint best_cycles;
    int count;
    int start;
    int stop;
    int span;
    best = 0;
    best_cycles = 0;
    count = batch_records.size();
    start = 0;
    while (start < count) begin
      if (batch_records[start].size != BATCH_LIMIT) begin
        start++;
        continue;
      end
      stop = start;
      while (stop + 1 < count && batch_records[stop + 1].size == BATCH_LIMIT) begin
        stop++;
      end
      span = stop - start;
      if (stop + 1 < count) begin
        span++;
      end
      if (span > best) begin
        best = span;
        best_cycles = batch_records[start + span].header_cycle - batch_records[start].header_cycle;
      end
      start = stop + 1;
    end
    run_batches = best;
    if (best == 0) begin
      return 0.0;
    end
    return real'(best_cycles) / real'(best);
  endfunction

  // AHB master
  function automatic ahb_request_t make_request(bit write, bit [11:0] address, bit [31:0] wdata, bit [2:0] size);
    ahb_request_t request;
    request.select = 1;
    request.trans = 2'b10;
    request.write = write;
    request.address = address;
    request.size = size;
    request.wdata = wdata;
    request.other_waits = 0;
    return request;
  endfunction

  function automatic void drive_ahb_address(ahb_request_t request);
    ahb_hsel = request.select;
    ahb_htrans = request.trans;
    ahb_hwrite = request.write;
    ahb_haddr = request.address;
    ahb_hsize = request.size;
  endfunction

  function automatic void drive_ahb_idle();
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwrite = random32() % 2 == 1;
    ahb_haddr = 12'(random32());
    ahb_hsize = 3'b010;
  endfunction

  function automatic bit request_is_ours(ahb_request_t request);
    return request.select && request.trans[1];
  endfunction

  // Run the queued requests as a pipelined master and collect the responses in order.
  // With aligned set the caller is already in an hclk drive slot.
  task automatic ahb_run(bit aligned = 0);
    int count;
    int address_index;
    int data_index;
    bit first_error_cycle;
    bit ready_seen;
    bit readyout_seen;
    bit resp_seen;
    bit [31:0] rdata_seen;
    realtime ready_edge;
    realtime address_edge;
    int waits;
    int other_wait_left;
    ahb_response_t response;

    count = ahb_requests.size();
    ahb_responses.delete();
    address_index = 0;
    data_index = -1;
    first_error_cycle = 0;
    waits = 0;
    other_wait_left = 0;
    address_edge = 0;
    ahb_active = 1;
    if (!aligned) begin
      @(posedge hclk);
      #(HCLK_DRIVE);
    end
    drive_ahb_address(ahb_requests[0]);

    while (data_index >= 0 || address_index < count) begin
      @(negedge hclk);
      ready_seen = ahb_hready;
      readyout_seen = ahb_hreadyout;
      resp_seen = ahb_hresp;
      rdata_seen = ahb_hrdata;
      ready_edge = $realtime - HCLK_PERIOD / 2.0;

      // Check the response of the data phase
      if (data_index >= 0 && request_is_ours(ahb_requests[data_index])) begin
        if ($isunknown({readyout_seen, resp_seen})) begin
          report_error("unknown hreadyout or hresp");
        end else if (resp_seen && !readyout_seen) begin
          if (first_error_cycle) begin
            report_error("ERROR response holds hreadyout low for two cycles");
          end
          first_error_cycle = 1;
        end else if (readyout_seen) begin
          if (resp_seen && !first_error_cycle) begin
            report_error("ERROR response without its first cycle");
          end
          if (!resp_seen && first_error_cycle) begin
            report_error("ERROR response ended with OKAY");
          end
        end else begin
          if (first_error_cycle) begin
            report_error("ERROR response dropped hresp in its second cycle");
          end
          waits++;
          if (waits > 4000) begin
            report_error($sformatf("transfer to %h still waiting after %0d cycles", ahb_requests[data_index].address, waits));
            finish_bench();
          end
        end
      end else if (readyout_seen !== 1'b1 || resp_seen !== 1'b0) begin
        report_error($sformatf("slave not idle outside its own data phase: hreadyout %b hresp %b", readyout_seen, resp_seen));
      end

      @(posedge hclk);
      #(HCLK_DRIVE);
      if (ready_seen) begin
        if (data_index >= 0) begin
          response.error = request_is_ours(ahb_requests[data_index]) ? resp_seen : 1'b0;
          response.rdata = rdata_seen;
          response.waits = waits;
          response.address_edge = address_edge;
          response.ready_edge = ready_edge;
          ahb_responses.push_back(response);
          ahb_transfer_count++;
        end
        data_index = address_index < count ? address_index : -1;
        address_edge = $realtime - HCLK_DRIVE;
        if (data_index >= 0) begin
          ahb_address_edge = address_edge;
          -> ahb_address_taken;
        end
        first_error_cycle = 0;
        waits = 0;
        if (address_index < count) begin
          address_index++;
        end
        if (data_index >= 0) begin
          ahb_hwdata = ahb_requests[data_index].wdata;
          other_wait_left = ahb_requests[data_index].select ? 0 : ahb_requests[data_index].other_waits;
        end else begin
          ahb_hwdata = random32();
        end
        if (address_index < count) begin
          drive_ahb_address(ahb_requests[address_index]);
        end else begin
          drive_ahb_idle();
        end
      end
      other_slave_wait = other_wait_left > 0;
      if (other_wait_left > 0) begin
        other_wait_left--;
      end
    end
    ahb_requests.delete();
    ahb_active = 0;
  endtask

  task automatic ahb_single(input bit write, input bit [11:0] address, input bit [31:0] wdata, input bit [2:0] size, output bit error, output bit [31:0] rdata, input bit aligned = 0);
    ahb_requests.push_back(make_request(write, address, wdata, size));
    ahb_run(aligned);
    error = ahb_responses[0].error;
    rdata = ahb_responses[0].rdata;
  endtask

  task automatic register_read(input bit [11:0] address, output bit [31:0] data, output bit error);
    ahb_single(0, address, random32(), 3'b010, error, data);
  endtask

  task automatic register_write(input bit [11:0] address, input bit [31:0] data, output bit error);
    bit [31:0] ignored;
    ahb_single(1, address, data, 3'b010, error, ignored);
  endtask

  // Read a register of a quiet block and compare with the model
  task automatic expect_read(input bit [11:0] address, input bit aligned = 0);
    bit error;
    bit [31:0] data;
    bit [31:0] expected;
    bit expected_error;
    expected_error = model.access_error(0, address, 3'b010);
    ahb_single(0, address, random32(), 3'b010, error, data, aligned);
    expected = model.read_value(address);
    if (error !== expected_error) begin
      report_error($sformatf("read of %h: response %s, expected %s", address, error ? "ERROR" : "OKAY", expected_error ? "ERROR" : "OKAY"));
    end else if (!error && data !== expected) begin
      report_error($sformatf("read of %h returned %h, expected %h", address, data, expected));
    end
  endtask

  // Write a register and apply the write to the model when it is taken
  task automatic expect_write(input bit [11:0] address, input bit [31:0] data, input bit aligned = 0);
    bit error;
    bit expected_error;
    bit [31:0] ignored;
    expected_error = model.access_error(1, address, 3'b010);
    ahb_single(1, address, data, 3'b010, error, ignored, aligned);
    if (error !== expected_error) begin
      report_error($sformatf("write of %h to %h: response %s, expected %s", data, address, error ? "ERROR" : "OKAY", expected_error ? "ERROR" : "OKAY"));
    end
    if (!error && !expected_error) begin
      model.write_register(address, data);
    end
  endtask

  // Expect an ERROR, in the first data-phase cycle where no core access is made.
  // Set core_busy only once the busy status has had time to cross into hclk.
  task automatic expect_error(input bit write, input bit [11:0] address, input bit [2:0] size, input string reason, input bit core_busy = 0);
    bit error;
    bit [31:0] data;
    bit no_access;
    no_access = core_busy || size != 3'b010 || address[1:0] != 2'b00;
    ahb_single(write, address, random32(), size, error, data);
    if (error !== 1'b1) begin
      report_error($sformatf("%s %h (hsize %0d, %s) was answered with OKAY", write ? "write to" : "read of", address, size, reason));
    end else if (no_access && ahb_responses[0].waits != 0) begin
      report_error($sformatf("%s %h (hsize %0d, %s) got its ERROR after %0d wait states, expected in the first data-phase cycle", write ? "write to" : "read of", address, size, reason, ahb_responses[0].waits));
    end
  endtask

  // Compare one counter against the model, allowing events in flight
  task automatic check_counter(int index, int margin);
    bit error;
    bit [31:0] value;
    longint start_total;
    longint end_total;
    longint low;
    longint high;
    longint lag;
    lag = index <= COUNT_DROPPED ? longint'(margin) : 0;
    start_total = longint'(model.totals[index]);
    register_read(REG_ACCEPTED + 12'(index * 4), value, error);
    end_total = longint'(model.totals[index]);
    low = start_total - longint'(model.clear_high[index]) - lag;
    high = end_total - longint'(model.clear_low[index]);
    if (model.clear_low[index] != model.clear_high[index] && index <= COUNT_DROPPED) begin
      high = high + 12;
    end
    if (error) begin
      report_error($sformatf("read of counter %0d answered with ERROR", index));
    end else if (longint'(value) < low || longint'(value) > high) begin
      report_error($sformatf("counter at %h reads %0d, expected %0d to %0d", REG_ACCEPTED + 12'(index * 4), value, low, high));
    end
  endtask

  // Read a counter while it counts. The access is served after the address phase and at
  // least two hclk periods before the completing cycle, because the acknowledge crosses
  // two hclk flops, so the value must lie between the totals at those two times.
  task automatic check_counter_served(int index);
    bit error;
    bit [31:0] value;
    longint unsigned low;
    longint unsigned high;
    realtime latest_serve;

    low = model.totals[index] - model.clear_high[index];
    count_sampled_index = index;
    count_samples.delete();
    count_sampling = 1;
    register_read(REG_ACCEPTED + 12'(index * 4), value, error);
    count_sampling = 0;

    latest_serve = ahb_responses[0].ready_edge - 2.0 * HCLK_PERIOD;
    high = low;
    foreach (count_samples[k]) begin
      if (count_samples[k].edge_time <= latest_serve) begin
        high = count_samples[k].total - model.clear_high[index];
      end
    end
    if (error) begin
      report_error($sformatf("read of counter %0d answered with ERROR", index));
    end else if (longint'(value) < longint'(low) || longint'(value) > longint'(high)) begin
      report_error($sformatf("counter at %h reads %0d, expected %0d to %0d from its serve window", REG_ACCEPTED + 12'(index * 4), value, low, high));
    end
  endtask

  // Read STATUS while descriptors move. The core serves the read on the third clk edge after the
  // request can first rise, which is one hclk period after the address phase, or on a later edge,
  // and more than two hclk periods before hreadyout rises. The empty bit shows the block one edge
  // before the serve, so empty is wrong only if a descriptor was held at every edge from the one
  // before the earliest serve to the one before the latest.
  task automatic check_status_served(output bit [31:0] value, output bit held_throughout, output longint first_edge);
    bit error;
    realtime request_edge;
    realtime latest_serve;
    int edges_after_request;
    int first_index;
    int last_index;
    int last_port;

    held_samples.delete();
    held_sampling = 1;
    register_read(REG_STATUS, value, error);
    held_sampling = 0;

    // Find the edges the read can show
    request_edge = ahb_responses[0].address_edge + HCLK_PERIOD;
    latest_serve = ahb_responses[0].ready_edge - 2.0 * HCLK_PERIOD;
    edges_after_request = 0;
    first_index = -1;
    last_index = -1;
    foreach (held_samples[k]) begin
      if (held_samples[k].edge_time > request_edge) begin
        edges_after_request++;
        if (edges_after_request >= 3 && held_samples[k].edge_time < latest_serve) begin
          if (first_index < 0) begin
            first_index = k - 1;
          end
          last_index = k - 1;
        end
      end
    end
    held_throughout = first_index >= 0;
    for (int k = first_index; k >= 0 && k <= last_index; k++) begin
      if (held_samples[k].held == 0) begin
        held_throughout = 0;
      end
    end
    first_edge = first_index >= 0 ? held_samples[first_index].edge_cycle : -1;

    // Name the port that took the latest descriptor
    last_port = 0;
    for (int i = 1; i < 4; i++) begin
      if (port_transfer_edge[i] > port_transfer_edge[last_port]) begin
        last_port = i;
      end
    end

    if (error) begin
      report_error("STATUS read answered with ERROR");
    end else if (first_index < 0) begin
      report_error($sformatf("STATUS read completed at %0.3f ns with no clk edge between its request at %0.3f ns and %0.3f ns", ahb_responses[0].ready_edge, request_edge, latest_serve));
    end else if (value[31:17] != 0 || value[15:11] != 0 || value[10:0] > 11'(STORE_BUFFERS - dest_slots)) begin
      report_error($sformatf("STATUS reads %h, with bits outside its fields or more than %0d free buffers", value, STORE_BUFFERS - dest_slots));
    end else if (value[16] && held_throughout) begin
      report_error($sformatf("STATUS reads %h, empty, with descriptors held at every clk edge %0d to %0d that the read can show (%0d at the first); port %0d took the latest on edge %0d",
                             value, held_samples[first_index].edge_cycle, held_samples[last_index].edge_cycle, held_samples[first_index].held, last_port, port_transfer_edge[last_port]));
    end else if (value[16] && value[10:0] != 11'(STORE_BUFFERS - dest_slots)) begin
      report_error($sformatf("STATUS reads %h, empty with %0d free buffers, expected %0d", value, value[10:0], STORE_BUFFERS - dest_slots));
    end
  endtask

  // Poll STATUS until it reads empty, as software does before a core reset
  task automatic wait_status_empty(input int limit, output int reads);
    bit [31:0] value;
    bit held_throughout;
    longint first_edge;
    value = 0;
    reads = 0;
    while (!value[16] && reads < limit) begin
      check_status_served(value, held_throughout, first_edge);
      reads++;
    end
    if (!value[16]) begin
      report_error($sformatf("STATUS reads %h after %0d polls, not empty, with %0d descriptors held", value, reads, model.pending_total));
    end
  endtask

  task automatic check_counters(int margin);
    for (int k = 0; k < 4; k++) begin
      check_counter(k, margin);
    end
  endtask

  // Read back every register of a quiet block
  task automatic check_all_registers();
    expect_read(REG_ID);
    expect_read(REG_CTRL);
    expect_read(REG_STATUS);
    expect_read(REG_SCRATCH);
    check_counters(0);
    expect_read(REG_COUNTER_CLEAR);
  endtask

  // Poll until the core answers register accesses again
  task automatic wait_core_available();
    bit error;
    bit [31:0] data;
    int tries;
    tries = 0;
    error = 1;
    while (error && tries < 600) begin
      register_read(REG_ID, data, error);
      tries++;
    end
    if (error) begin
      report_error("the core kept answering with ERROR");
      finish_bench();
    end
  endtask

  // Core reset
  task automatic core_reset_assert();
    @(posedge clk);
    #(clk_drive);
    rst_n = 0;
    model.reset_core();
    egress_stalled = 0;
    ports_opening = 0;
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    #(clk_drive);
    rst_n = 1;
    init_quiet_until = clk_cycle + 128;
    release_edge = clk_cycle + 1;
    ports_opening = 1;
  endtask

  task automatic wait_ports_open();
    int waited;
    waited = 0;
    while (ports_opening && waited < 2 * PORTS_OPEN_CYCLES) begin
      wait_clk(1);
      waited++;
    end
    if (ports_opening) begin
      report_error($sformatf("initN_ready still low %0d cycles after the reset release", waited));
    end
  endtask

  task automatic core_reset(int cycles);
    core_reset_assert();
    wait_clk(cycles);
    core_reset_release();
  endtask

  // AHB reset for a number of hclk edges, ending in an hclk drive slot
  task automatic ahb_reset_pulse(int edges);
    @(posedge hclk);
    #(HCLK_DRIVE);
    ahb_active = 0;
    ahb_reset_seen = 0;
    hresetn = 0;
    drive_ahb_idle();
    repeat (edges) begin
      @(posedge hclk);
    end
    #(HCLK_DRIVE);
    hresetn = 1;
  endtask

  always @(posedge hclk) begin
    if (!hresetn) begin
      ahb_reset_seen = 1;
    end
  end

  always @(negedge hclk) begin
    if (ahb_checks_on && !ahb_active && ahb_reset_seen) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        report_error($sformatf("idle slave drives hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
      end
    end
  end

  // Start a transfer, leave it after a number of data-phase cycles and reset the slave for one edge
  task automatic ahb_abandon(input bit write, input bit [11:0] address, input bit [31:0] wdata, input int cycles, output bit completed, output bit [31:0] rdata);
    completed = 0;
    rdata = 0;
    ahb_active = 1;
    @(posedge hclk);
    #(HCLK_DRIVE);
    drive_ahb_address(make_request(write, address, wdata, 3'b010));
    @(posedge hclk);
    #(HCLK_DRIVE);
    drive_ahb_idle();
    ahb_hwdata = wdata;
    for (int k = 0; k < cycles && !completed; k++) begin
      @(negedge hclk);
      if (ahb_hresp !== 1'b0) begin
        report_error($sformatf("transfer to %h answered with ERROR", address));
      end
      if (ahb_hreadyout === 1'b1) begin
        completed = 1;
        rdata = ahb_hrdata;
      end
      @(posedge hclk);
      #(HCLK_DRIVE);
    end
    ahb_active = 0;
    ahb_reset_seen = 0;
    hresetn = 0;
    @(posedge hclk);
    #(HCLK_DRIVE);
    hresetn = 1;
  endtask

  // TAP monitor
  // MBIST mode holds the datapath as in a core reset, and the initialisation pass follows it.
  // The block is idle whenever the bench changes the mode, so the model is reset at the TAP edge.
  function automatic void note_mbist_mode(bit mode_was);
    if (!mode_was && tap_model.mbist_mode) begin
      mbist_rose_cycle = clk_cycle;
      model.reset_datapath();
      egress_stalled = 0;
      ports_opening = 0;
    end
    if (mode_was && !tap_model.mbist_mode) begin
      init_quiet_until = clk_cycle + 128;
    end
  endfunction

  function automatic void check_tap_edge();
    bit known;
    bit expected;
    bit mode_before;
    mode_before = tap_model.mbist_mode;
    if (!trst_n) begin
      tap_model.reset();
      note_mbist_mode(mode_before);
      if (trst_low_at_negedge && tdo !== 1'b0) begin
        report_error("tdo not 0 while trst_n is low");
      end
      return;
    end
    expected = tap_model.expected_tdo(known);
    if (tap_model.state == dcs_tap_model::CAPTURE_DR) begin
      tap_capture_cycle = clk_cycle;
    end
    if (known && tdo !== expected) begin
      report_error($sformatf("tdo %b, expected %b in TAP state %s with instruction %b", tdo, expected, tap_model.state.name(), tap_model.instruction));
    end
    tap_model.step(tms, tdi);
    note_mbist_mode(mode_before);
    if (tap_model.state == dcs_tap_model::UPDATE_DR) begin
      tap_update_cycle = clk_cycle;
    end
  endfunction

  always @(posedge tck) begin
    if (tap_checks_on) begin
      check_tap_edge();
    end
  end

  always @(negedge tck) begin
    trst_low_at_negedge = !trst_n;
  end

  always @(negedge trst_n) begin
    bit mode_before;
    mode_before = tap_model.mbist_mode;
    tap_model.reset();
    note_mbist_mode(mode_before);
  end

  // TAP driver
  task automatic tap_step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_idle(int count);
    bit ignored;
    repeat (count) begin
      tap_step(0, 0, ignored);
    end
  endtask

  task automatic tap_reset_by_tms();
    bit ignored;
    repeat (5) begin
      tap_step(1, 0, ignored);
    end
    tap_step(0, 0, ignored);
  endtask

  task automatic tap_scan_ir(input bit [3:0] code, output bit [3:0] captured);
    bit ignored;
    tap_step(1, 0, ignored);
    tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
    tap_step(0, 0, ignored);
    for (int k = 0; k < 4; k++) begin
      tap_step(k == 3, code[k], captured[k]);
    end
    tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
  endtask

  task automatic tap_scan_dr(input int width, input bit [31:0] data_in, output bit [31:0] data_out);
    bit ignored;
    data_out = 0;
    tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
    tap_step(0, 0, ignored);
    for (int k = 0; k < width; k++) begin
      tap_step(k == width - 1, data_in[k], data_out[k]);
    end
    tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
  endtask

  // Shift a register in two parts with a stay in Pause between them
  task automatic tap_scan_paused(input bit instruction_register, input int width, input int split, input bit [31:0] data_in, output bit [31:0] data_out);
    bit ignored;
    data_out = 0;
    tap_step(1, 0, ignored);
    if (instruction_register) begin
      tap_step(1, 0, ignored);
    end
    tap_step(0, 0, ignored);
    tap_step(0, 0, ignored);
    for (int k = 0; k < split; k++) begin
      tap_step(k == split - 1, data_in[k], data_out[k]);
    end
    tap_step(0, 0, ignored);
    tap_step(0, 0, ignored);
    tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
    for (int k = split; k < width; k++) begin
      tap_step(k == width - 1, data_in[k], data_out[k]);
    end
    tap_step(0, 0, ignored);
    tap_step(1, 0, ignored);
    tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
  endtask

  // Assert trst_n in the low phase of tck and release it on a falling edge
  task automatic tap_reset_pulse();
    @(negedge tck);
    #(TCK_PERIOD / 4.0);
    trst_n = 0;
    @(negedge tck);
    @(negedge tck);
    trst_n = 1;
    tms = 0;
    tdi = 0;
    @(posedge tck);
  endtask

  task automatic check_idcode();
    bit [31:0] captured;
    tap_scan_dr(32, random32(), captured);
    if (captured !== IDCODE_VALUE) begin
      report_error($sformatf("IDCODE scan returned %h", captured));
    end
  endtask

  task automatic load_instruction(bit [3:0] code);
    bit [3:0] captured;
    tap_scan_ir(code, captured);
    if (captured !== 4'b0001) begin
      report_error($sformatf("IR capture %b, expected 0001", captured));
    end
  endtask

  task automatic mbist_register(input bit mode, input bit start, output bit [15:0] captured);
    bit [31:0] data_out;
    tap_scan_dr(16, {30'b0, start, mode}, data_out);
    captured = data_out[15:0];
  endtask

  // Bring-up
  task automatic bring_up(bit scan_pulse = 0);
    bit error;
    bit [31:0] id;

    // Assert every reset
    #0.3;
    rst_n = 0;
    hresetn = 0;
    trst_n = 0;
    model.reset_core();
    wait_clk(4);

    // Pulse scan enable while every reset is held, then let the pass-through refill.
    // On a stitched netlist this shifts the chains, so only the resets define the state afterwards.
    if (scan_pulse) begin
      scan_en = 1;
      wait_clk(16);
      scan_en = 0;
      wait_clk(4);
      progress("scan enable pulsed in reset");
    end
    core_checks_on = 1;
    ahb_checks_on = 1;
    tap_checks_on = 1;
    wait_clk(20);

    // Release the AHB and TAP resets, then the core
    @(posedge hclk);
    #(HCLK_DRIVE);
    hresetn = 1;
    @(negedge tck);
    trst_n = 1;
    tms = 0;
    core_reset_release();

    // Learn the slot count
    wait_core_available();
    register_read(REG_ID, id, error);
    dest_slots = int'(id[7:0]) + 1;
    model.dest_slots = dest_slots;
    if (id[31:8] !== {ID_UPPER, ID_VERSION}) begin
      report_error($sformatf("ID register reads %h", id));
    end
    if (dest_slots < 128) begin
      report_error($sformatf("ID register gives %0d slots", dest_slots));
    end
    progress($sformatf("core available, DEST_SLOTS %0d", dest_slots));
    check_all_registers();
  endtask

  // Slot helpers
  function automatic void choose_slot_pool(int count);
    bit [7:0] slot;
    bit taken [256];
    slot_pool.delete();
    while (slot_pool.size() < count) begin
      slot = 8'(random_below(dest_slots));
      if (!taken[slot]) begin
        taken[slot] = 1;
        slot_pool.push_back(slot);
      end
    end
  endfunction

  function automatic bit [127:0] descriptor_for(int slot);
    bit [127:0] descriptor;
    descriptor = random128();
    descriptor[7:0] = 8'(slot);
    return descriptor;
  endfunction

  task automatic run_generated(int per_initiator, int percent);
    for (int i = 0; i < 4; i++) begin
      generate_left[i] = per_initiator;
      offer_percent[i] = percent;
    end
  endtask

  task automatic wait_transfers_stop(longint quiet_cycles, longint limit);
    longint started;
    started = clk_cycle;
    while (clk_cycle - last_transfer_cycle < quiet_cycles && clk_cycle - started < limit) begin
      wait_clk(1);
    end
    if (clk_cycle - last_transfer_cycle < quiet_cycles) begin
      report_error($sformatf("ingress never paused within %0d cycles", limit));
    end
  endtask

  task automatic check_batch_rate(string part, int minimum_batches);
    int run_batches;
    real rate;
    rate = full_batch_rate(run_batches);
    $display("FIGURE cycles_per_batch %0.4f", rate);
    progress($sformatf("%s: %0d full batches back to back at %0.4f cycles each", part, run_batches, rate));
    if (run_batches < minimum_batches) begin
      report_error($sformatf("%s: only %0d full batches back to back", part, run_batches));
    end else if (rate > 17.0) begin
      report_error($sformatf("%s: %0.4f cycles per full batch, above 17", part, rate));
    end
  endtask

  // Sustained full-rate workload
  task automatic test_workload();
    longint window_transfers;
    longint window_start [4];
    longint share;
    real ingress_rate;

    bring_up();
    choose_slot_pool(12);
    slot_mode = SLOTS_FROM_POOL;
    batch_records.delete();
    egress_ready_percent = 100;
    run_generated(1 << 30, 100);
    progress("four initiators offering at full rate to 12 slots");

    // Measure ingress once the skid buffers are in steady state
    window_transfers = transfer_count;
    while (transfer_count == window_transfers) begin
      wait_clk(1);
    end
    wait_clk(256);
    window_transfers = transfer_count;
    window_start = port_transfers;
    wait_clk(4096);
    window_transfers = transfer_count - window_transfers;
    ingress_rate = 4096.0 / real'(window_transfers);
    progress($sformatf("%0d descriptors accepted in 4096 cycles", window_transfers));

    // Check the round-robin arbiter shares the window evenly
    for (int i = 0; i < 4; i++) begin
      share = port_transfers[i] - window_start[i];
      if (share < window_transfers / 4 - 4 || share > window_transfers / 4 + 4) begin
        report_error($sformatf("initiator %0d got %0d of %0d descriptors with all four offering", i, share, window_transfers));
      end
    end

    // Keep the rate up for the power window
    wait_clk(7000);
    stop_sources();
    progress("sources stopped, draining");
    drain(6000);

    $display("FIGURE cycles_per_ingress %0.4f", ingress_rate);
    if (ingress_rate > 1.0) begin
      report_error($sformatf("%0.4f cycles per accepted descriptor, above 1", ingress_rate));
    end
    check_batch_rate("workload", 32);
    check_all_registers();
  endtask

  // Full batches with one and two active slots
  task automatic test_batches();
    int slot_a;
    int slot_b;

    bring_up();
    set_offer_percent(100);

    // Load one slot with egress stalled
    slot_a = random_below(dest_slots);
    egress_ready_percent = 0;
    for (int k = 0; k < 160; k++) begin
      source_queue[k % 4].push_back(descriptor_for(slot_a));
    end
    wait_sources_idle(2000);
    wait_clk(64);
    progress($sformatf("160 descriptors held for slot %0d, egress released", slot_a));
    batch_records.delete();
    drain(2000);
    check_batch_rate("one slot", 8);

    // Load two slots with egress stalled
    slot_b = (slot_a + 1) % dest_slots;
    egress_ready_percent = 0;
    for (int k = 0; k < 320; k++) begin
      source_queue[k % 4].push_back(descriptor_for(k % 2 == 1 ? slot_a : slot_b));
    end
    wait_sources_idle(3000);
    wait_clk(64);
    progress($sformatf("160 descriptors each held for slots %0d and %0d, egress released", slot_a, slot_b));
    batch_records.delete();
    drain(3000);
    check_batch_rate("two slots", 16);

    // Feed one slot at full rate with egress open
    slot_pool.delete();
    slot_pool.push_back(8'(slot_b));
    slot_mode = SLOTS_FROM_POOL;
    batch_records.delete();
    run_generated(600, 100);
    progress($sformatf("slot %0d fed at full rate", slot_b));
    drain(4000);
    check_batch_rate("one slot fed live", 32);
    check_all_registers();
  endtask

  // Link writes aimed at one bank, then a full store
  task automatic test_bank_pressure();
    int slots [$];
    int held;
    bit error;
    bit [31:0] status;

    bring_up();
    set_offer_percent(100);
    egress_ready_percent = 100;

    // Send to every slot whose tail starts in one bank
    for (int bank = 0; bank < 4; bank++) begin
      slots.delete();
      for (int slot = bank; slot < dest_slots; slot += 4) begin
        slots.push_back(slot);
      end
      for (int round = 0; round < 3; round++) begin
        for (int j = 0; j < slots.size(); j++) begin
          source_queue[j % 4].push_back(descriptor_for(slots[j]));
        end
      end
      drain(4000);
      expect_read(REG_STATUS);
      progress($sformatf("%0d descriptors to the slots of bank %0d sent", 3 * slots.size(), bank));
    end

    // Fill the store with egress stalled
    egress_ready_percent = 0;
    slot_mode = SLOTS_IN_RANGE;
    run_generated(1 << 30, 100);
    wait_transfers_stop(400, 6000);
    held = model.pending_total;
    register_read(REG_STATUS, status, error);
    progress($sformatf("store full: %0d descriptors held, STATUS %h", held, status));
    if (held < (STORE_BUFFERS - dest_slots) / 2) begin
      report_error($sformatf("ingress paused with only %0d descriptors held", held));
    end
    if (error || status[10:0] > 11'd272) begin
      report_error($sformatf("STATUS %h with the store full", status));
    end

    // Resume egress while descriptors keep arriving
    egress_ready_percent = 100;
    wait_clk(3000);
    stop_sources();
    progress("egress resumed under load, draining");
    drain(6000);
    check_all_registers();
  endtask

  // Buffer reuse and the first descriptors after reset
  task automatic test_reuse();
    int slot_a;
    int slot_b;
    bit [127:0] descriptor;
    int bit_index;

    bring_up();
    set_offer_percent(100);

    // Offer slots 0 and 1 from the first cycle after a core reset
    core_reset_assert();
    source_queue[0].push_back(descriptor_for(0));
    source_queue[1].push_back(descriptor_for(1));
    wait_clk(8);
    core_reset_release();
    wait_core_available();
    drain(1000);
    check_all_registers();
    progress("slots 0 and 1 each sent once after reset");

    // Walking-one and walking-zero payloads through two slots
    slot_a = 2 + random_below(dest_slots - 3);
    slot_b = slot_a + 1;
    egress_ready_percent = 60;
    for (int k = 0; k < 2000; k++) begin
      bit_index = 8 + (k / 2) % 120;
      descriptor = 128'b1 << bit_index;
      if (k % 4 >= 2) begin
        descriptor = ~descriptor;
      end
      descriptor[7:0] = 8'(k % 2 == 1 ? slot_a : slot_b);
      source_queue[(k / 2) % 4].push_back(descriptor);
    end
    progress($sformatf("2000 walking-bit descriptors to slots %0d and %0d", slot_b, slot_a));
    wait_sources_idle(8000);
    drain(4000);
    check_all_registers();
  endtask

  // Random register accesses that keep the model up to date
  task automatic random_accesses(int count);
    bit [11:0] address;
    for (int k = 0; k < count; k++) begin
      case (random_below(4))
        0: expect_write(REG_SCRATCH, random32());
        1: expect_write(REG_CTRL, random32() | 32'h3);
        2: begin
          address = 12'(random_below(8) * 4);
          expect_read(address);
        end
        default: expect_write(REG_SCRATCH, random32());
      endcase
    end
  endtask

  // Each reset alone in mid-traffic
  task automatic test_resets();
    bit error;
    bit completed;
    bit [31:0] data;
    bit [31:0] first_read;
    bit [31:0] value;
    bit [11:0] other;
    bit [31:0] ignored;
    bit [31:0] captured;
    int kind;

    bring_up();
    wait_ports_open();
    progress($sformatf("ports opened %0d cycles after the reset release", ports_open_cycles));
    slot_mode = SLOTS_IN_RANGE;
    egress_ready_percent = 80;
    run_generated(1 << 30, 70);
    wait_clk(600);

    // Core reset in mid-traffic, then an offer and an access in the first cycle after it
    progress("core reset in mid-traffic");
    core_reset_assert();
    stop_sources();
    for (int i = 0; i < 4; i++) begin
      init_valid[i] = 0;
      offer_taken[i] = 0;
    end
    wait_clk(6);
    source_queue[2].push_back(descriptor_for(random_below(dest_slots)));
    wait_clk(2);
    core_reset_release();
    ahb_single(1, REG_SCRATCH, 32'h1234_5678, 3'b010, error, ignored);
    if (!error) begin
      report_error("write right after a core reset answered with OKAY");
    end
    wait_core_available();
    drain(1000);
    check_all_registers();

    // AHB reset in mid-traffic, then a write and read-back in the first cycle after it
    progress("AHB reset in mid-traffic");
    run_generated(1 << 30, 70);
    expect_write(REG_SCRATCH, 32'hCAFE_0001);
    wait_clk(200);
    ahb_reset_pulse(2);
    expect_write(REG_SCRATCH, 32'h5A5A_0F0F, 1);
    expect_read(REG_SCRATCH);
    expect_read(REG_CTRL);

    // TAP reset in the middle of a DR scan, then an IDCODE scan from the first tck edge
    progress("TAP reset in mid-traffic");
    load_instruction(IR_BYPASS);
    begin
      bit ignored_tdo;
      tap_step(1, 0, ignored_tdo);
      tap_step(0, 0, ignored_tdo);
      tap_step(0, 0, ignored_tdo);
      repeat (5) begin
        tap_step(0, 1, ignored_tdo);
      end
    end
    tap_reset_pulse();
    check_idcode();
    stop_sources();
    drain(3000);
    check_all_registers();

    // Odd and even access counts, then each reset alone
    for (kind = 0; kind < 3; kind++) begin
      for (int count = 3; count <= 4; count++) begin
        random_accesses(count - 1);
        expect_write(REG_SCRATCH, random32());
        case (kind)
          0: begin
            core_reset(4);
            wait_core_available();
          end
          1: ahb_reset_pulse(1);
          default: tap_reset_pulse();
        endcase
        check_all_registers();
      end
    end
    progress("registers kept across AHB and TAP resets, restored by core reset");

    // Core reset while a write waits
    for (int delay = 0; delay < 12; delay++) begin
      fork
        begin
          ahb_single(1, REG_SCRATCH, 32'hDEAD_0000 + delay, 3'b010, error, ignored);
        end
        begin
          @(posedge hclk);
          @(posedge hclk);
          wait_clk(delay);
          core_reset(3);
        end
      join
      wait_core_available();
      expect_read(REG_SCRATCH);
    end
    progress("no write served across a core reset");

    // AHB reset while a write waits
    for (int delay = 0; delay < 10; delay++) begin
      value = 32'hBEEF_0000 + delay;
      ahb_abandon(1, REG_SCRATCH, value, delay, completed, data);
      ahb_single(0, REG_SCRATCH, 0, 3'b010, error, first_read, 1);
      if (error || (first_read !== model.scratch && first_read !== value)) begin
        report_error($sformatf("SCRATCH reads %h after an abandoned write of %h", first_read, value));
      end
      if (completed && first_read !== value) begin
        report_error("a completed write was lost across an AHB reset");
      end
      model.scratch = first_read;
      wait_clk(40);
      expect_read(REG_SCRATCH);
    end

    // Short AHB reset right after a read request, then another register at once
    for (int delay = 0; delay < 10; delay++) begin
      other = delay % 2 == 1 ? REG_CTRL : REG_ID;
      expect_write(REG_SCRATCH, 32'h0F0F_0000 + delay);
      ahb_abandon(0, REG_SCRATCH, 0, delay, completed, data);
      expect_read(other, 1);
      expect_read(REG_SCRATCH);
    end
    progress("accesses after short AHB resets served once and correctly");
    check_all_registers();

    // Reset the core in scan mode
    load_instruction(IR_SCAN_CTRL);
    tap_scan_dr(1, 1, captured);
    core_reset(16);
    wait_ports_open();
    progress($sformatf("scan_mode 1: ports opened %0d cycles after the reset release", ports_open_cycles));
    tap_scan_dr(1, 0, captured);
    if (captured[0] !== 1'b1) begin
      report_error("SCAN_CTRL did not read back 1");
    end
    core_reset(16);
    wait_ports_open();
    progress($sformatf("scan_mode 0: ports opened %0d cycles after the reset release", ports_open_cycles));
    wait_core_available();
    traffic_burst(40);
    check_all_registers();
  endtask

  // MBIST through the TAP
  task automatic enter_mbist();
    bit [15:0] captured;
    load_instruction(IR_MBIST);
    mbist_register(1, 0, captured);
  endtask

  task automatic leave_mbist();
    bit [15:0] captured;
    mbist_register(0, 0, captured);
  endtask

  task automatic traffic_burst(int per_initiator);
    slot_mode = SLOTS_IN_RANGE;
    egress_ready_percent = 90;
    run_generated(per_initiator, 80);
    wait_sources_idle(8 * per_initiator + 2000);
    drain(4000);
  endtask

  task automatic test_mbist();
    bit [15:0] captured;
    bit error;
    bit [31:0] ignored;
    longint start_cycle;
    longint cycles;
    int polls;

    bring_up();
    traffic_burst(80);
    expect_write(REG_SCRATCH, 32'h0BAD_F00D);
    expect_write(REG_CTRL, 32'h3);

    // Run March C- on every macro
    enter_mbist();
    ahb_single(0, REG_SCRATCH, 0, 3'b010, error, ignored);
    if (!error) begin
      report_error("register read in MBIST mode answered with OKAY");
    end
    mbist_register(1, 1, captured);
    start_cycle = tap_update_cycle;
    progress("MBIST started");
    polls = 0;
    captured = 0;
    while (!captured[1] && polls < 40) begin
      mbist_register(1, 1, captured);
      polls++;
    end
    cycles = tap_capture_cycle - start_cycle;
    $display("FIGURE mbist_cycles %0d", cycles);
    if (!captured[1]) begin
      report_error("MBIST never reported done");
    end else if (captured[13:2] != 0) begin
      report_error($sformatf("MBIST fail flags %b (desc0..3, link0..3, ctx_enq0..1, ctx_deq0..1 from bit 0)", captured[13:2]));
    end else if (cycles >= 5000) begin
      report_error($sformatf("MBIST took %0d core cycles", cycles));
    end else if (cycles < 2560) begin
      report_error($sformatf("MBIST done after %0d core cycles, fewer than the 2560 accesses of March C-", cycles));
    end
    progress($sformatf("MBIST passed on all twelve macros within %0d core cycles", cycles));

    // Leave MBIST mode and check done clears
    mbist_register(1, 0, captured);
    leave_mbist();
    mbist_register(0, 0, captured);
    if (captured[1] !== 1'b0) begin
      report_error("MBIST done still set after mbist_mode fell");
    end
    wait_core_available();
    check_all_registers();
    traffic_burst(150);
    progress("traffic after MBIST passed");

    // Check done stays clear until the next start
    enter_mbist();
    mbist_register(1, 0, captured);
    if (captured[1:0] !== 2'b01) begin
      report_error($sformatf("MBIST register captures %b before a new start", captured));
    end

    // TAP reset in mid-MBIST
    mbist_register(1, 1, captured);
    wait_clk(900);
    tap_reset_pulse();
    check_idcode();
    wait_core_available();
    check_all_registers();
    traffic_burst(150);
    progress("traffic after a TAP reset in mid-MBIST passed");
    check_all_registers();
  endtask

  // MBIST with stuck cells
  // The run's +macro_stuck must give exactly these four macros a stuck cell. Each cell sits
  // at a high address, so only a March C- over the whole range reaches it.
  task automatic test_mbist_fault();
    string macro_names [12] = '{"desc0", "desc1", "desc2", "desc3", "link0", "link1", "link2", "link3",
                                "ctx_enq0", "ctx_enq1", "ctx_deq0", "ctx_deq1"};
    string faulty_macros [4] = '{"desc3", "link2", "ctx_enq1", "ctx_deq0"};
    bit [11:0] expected_flags;
    bit [15:0] captured;
    longint start_cycle;
    longint cycles;
    int polls;

    if (!$test$plusargs("macro_stuck=")) begin
      report_error("test mbist_fault needs +macro_stuck");
    end

    // Mark the flags of the faulty macros
    expected_flags = 0;
    foreach (macro_names[flag]) begin
      foreach (faulty_macros[fault]) begin
        if (macro_names[flag] == faulty_macros[fault]) begin
          expected_flags[flag] = 1;
        end
      end
    end

    bring_up();

    // Start March C- and poll for done
    enter_mbist();
    mbist_register(1, 1, captured);
    start_cycle = tap_update_cycle;
    progress("MBIST started with stuck cells");
    polls = 0;
    captured = 0;
    while (!captured[1] && polls < 40) begin
      mbist_register(1, 1, captured);
      polls++;
      if (!captured[1] && captured[13:2] != 0) begin
        report_error($sformatf("MBIST fail flags %b captured before done", captured[13:2]));
      end
    end
    cycles = tap_capture_cycle - start_cycle;

    // Check the run time and every fail flag
    if (!captured[1]) begin
      report_error("MBIST never reported done");
    end else begin
      if (cycles >= 5000) begin
        report_error($sformatf("MBIST took %0d core cycles", cycles));
      end else if (cycles < 2560) begin
        report_error($sformatf("MBIST done after %0d core cycles, fewer than the 2560 accesses of March C-", cycles));
      end
      foreach (macro_names[flag]) begin
        if (captured[2 + flag] !== expected_flags[flag]) begin
          report_error($sformatf("MBIST fail flag of %s is %b, expected %b", macro_names[flag], captured[2 + flag], expected_flags[flag]));
        end
      end
    end
    progress($sformatf("MBIST done within %0d core cycles, fail flags %b (desc0..3, link0..3, ctx_enq0..1, ctx_deq0..1 from bit 0)", cycles, captured[13:2]));

    // Leave MBIST mode and check done and the flags read 0
    mbist_register(1, 0, captured);
    leave_mbist();
    mbist_register(0, 0, captured);
    if (captured[13:1] !== 0) begin
      report_error($sformatf("MBIST register captures %b after mbist_mode fell", captured));
    end
    wait_core_available();
    progress("ports open after MBIST");
  endtask

  // Register map, errors, enables and the TAP data registers
  task automatic test_registers();
    bit error;
    bit [31:0] data;
    bit [3:0] captured_ir;
    bit [31:0] captured;
    bit [31:0] pattern;
    bit [11:0] unmapped [7];
    bit [3:0] unused_codes [6];
    bit [15:0] mbist_captured;
    longint transfers_before;
    longint beats_before;
    longint unsigned start_totals [4];
    int held;
    int reads;

    bring_up(1);

    // Read-write registers
    for (int k = 0; k < 32; k++) begin
      expect_write(REG_SCRATCH, 32'b1 << k);
      expect_read(REG_SCRATCH);
    end
    expect_write(REG_SCRATCH, 32'hFFFF_FFFF);
    expect_read(REG_SCRATCH);
    expect_write(REG_SCRATCH, 32'h0000_0000);
    expect_read(REG_SCRATCH);
    expect_write(REG_CTRL, 32'hFFFF_FFFC);
    expect_read(REG_CTRL);
    expect_write(REG_CTRL, 32'hFFFF_FFFD);
    expect_read(REG_CTRL);
    expect_write(REG_CTRL, 32'h0000_0002);
    expect_read(REG_CTRL);
    expect_write(REG_CTRL, 32'hFFFF_FFFF);
    expect_read(REG_CTRL);
    expect_write(REG_SCRATCH, 32'h3C3C_A5A5);
    progress("read-write registers");

    // Writes to read-only registers
    expect_write(REG_ID, 32'hFFFF_FFFF);
    expect_write(REG_STATUS, 32'hFFFF_FFFF);
    expect_write(REG_ACCEPTED, 32'hFFFF_FFFF);
    expect_write(REG_DROPPED, 32'h0000_0001);
    expect_write(REG_SENT, 32'h0000_0001);
    expect_write(REG_BATCHES, 32'hFFFF_FFFF);
    check_all_registers();

    // Unmapped offsets, wrong sizes and unaligned addresses
    unused_codes = '{4'b0000, 4'b0011, 4'b0110, 4'b1010, 4'b1100, 4'b1110};
    unmapped = '{12'h024, 12'h028, 12'h03C, 12'h100, 12'h400, 12'h800, 12'hFFC};
    foreach (unmapped[k]) begin
      expect_error(0, unmapped[k], 3'b010, "unmapped");
      expect_error(1, unmapped[k], 3'b010, "unmapped");
    end
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        expect_error(1, REG_SCRATCH, 3'(size), "wrong size");
        expect_error(0, REG_CTRL, 3'(size), "wrong size");
      end
    end
    expect_error(1, REG_SCRATCH + 12'd1, 3'b010, "unaligned");
    expect_error(1, REG_SCRATCH + 12'd2, 3'b010, "unaligned");
    expect_error(0, REG_CTRL + 12'd3, 3'b010, "unaligned");
    expect_error(1, REG_COUNTER_CLEAR + 12'd2, 3'b010, "unaligned");
    check_all_registers();
    progress("error responses");

    // IDLE and BUSY transfers, a transfer to another slave and back-to-back transfers
    begin
      ahb_request_t request;
      request = make_request(1, REG_SCRATCH, 32'h1111_1111, 3'b010);
      request.trans = 2'b00;
      ahb_requests.push_back(request);
      request.trans = 2'b01;
      request.wdata = 32'h2222_2222;
      ahb_requests.push_back(request);
      request = make_request(1, REG_SCRATCH, 32'h3333_3333, 3'b010);
      request.select = 0;
      request.other_waits = 3;
      ahb_requests.push_back(request);
      ahb_requests.push_back(make_request(0, REG_SCRATCH, 0, 3'b010));
      ahb_requests.push_back(make_request(1, REG_SCRATCH, 32'h4444_4444, 3'b010));
      ahb_requests.push_back(make_request(0, REG_SCRATCH, 0, 3'b010));
      ahb_requests.push_back(make_request(1, REG_STATUS, 32'h5555_5555, 3'b010));
      ahb_requests.push_back(make_request(0, REG_ID, 0, 3'b010));
      ahb_requests.push_back(make_request(0, REG_SCRATCH, 0, 3'b000));
      ahb_requests.push_back(make_request(1, REG_CTRL, 32'h0000_0003, 3'b010));
      ahb_requests.push_back(make_request(0, REG_CTRL, 0, 3'b010));
      ahb_run();
      if (ahb_responses[3].error || ahb_responses[3].rdata !== model.scratch) begin
        report_error($sformatf("SCRATCH reads %h after IDLE, BUSY and unselected writes", ahb_responses[3].rdata));
      end
      model.scratch = 32'h4444_4444;
      if (ahb_responses[4].error || ahb_responses[5].error || ahb_responses[5].rdata !== 32'h4444_4444) begin
        report_error($sformatf("back-to-back write and read of SCRATCH returned %h", ahb_responses[5].rdata));
      end
      if (!ahb_responses[6].error || ahb_responses[7].error || ahb_responses[7].rdata !== model.id_value()) begin
        report_error("ERROR response followed at once by a read of ID went wrong");
      end
      if (!ahb_responses[8].error || ahb_responses[9].error || ahb_responses[10].error || ahb_responses[10].rdata !== 32'h3) begin
        report_error("byte read followed by a CTRL write and read went wrong");
      end
    end
    check_all_registers();
    progress("IDLE, BUSY, unselected and pipelined transfers");

    // Counters and their clear
    traffic_burst(50);
    check_all_registers();
    expect_write(REG_COUNTER_CLEAR, 32'h0);
    check_all_registers();
    traffic_burst(30);
    expect_write(REG_COUNTER_CLEAR, 32'hFFFF_FFFF);
    check_all_registers();

    // Clear while traffic runs
    slot_mode = SLOTS_IN_RANGE;
    run_generated(400, 60);
    wait_clk(300);
    start_totals = model.totals;
    register_write(REG_COUNTER_CLEAR, 0, error);
    if (error) begin
      report_error("COUNTER_CLEAR write answered with ERROR");
    end
    model.clear_counters_between(start_totals);
    check_counters(12);
    wait_sources_idle(4000);
    drain(3000);
    check_counters(0);
    progress("counters and COUNTER_CLEAR");

    // Ingress enable
    expect_write(REG_CTRL, 32'h2);
    wait_clk(16);
    transfers_before = transfer_count;
    run_generated(10, 100);
    wait_clk(300);
    if (transfer_count != transfers_before) begin
      report_error("descriptors taken with ingress disabled");
    end
    expect_write(REG_CTRL, 32'h3);
    wait_sources_idle(1000);
    drain(2000);

    // Egress enable
    expect_write(REG_CTRL, 32'h1);
    wait_clk(16);
    beats_before = egress_beat_count;
    choose_slot_pool(5);
    slot_mode = SLOTS_FROM_POOL;
    run_generated(10, 100);
    wait_sources_idle(1000);
    wait_clk(300);
    held = model.pending_total;
    if (egress_beat_count != beats_before) begin
      report_error("egress beats sent with egress disabled");
    end
    expect_read(REG_STATUS);
    progress($sformatf("%0d descriptors held with egress disabled", held));
    expect_write(REG_CTRL, 32'h3);
    drain(2000);
    check_all_registers();

    // Counters read while egress streams
    expect_write(REG_CTRL, 32'h1);
    expect_write(REG_COUNTER_CLEAR, 32'h0);
    choose_slot_pool(40);
    slot_mode = SLOTS_FROM_POOL;
    run_generated(100, 100);
    wait_sources_idle(2000);
    wait_clk(100);
    egress_ready_percent = 100;
    expect_write(REG_CTRL, 32'h3);
    reads = 0;
    while (model.pending_total > 16 && reads < 200) begin
      check_counter_served(reads % 2 == 0 ? COUNT_SENT : COUNT_BATCHES);
      reads++;
    end
    drain(2000);
    check_all_registers();
    progress($sformatf("%0d counter reads while egress streamed", reads));

    // Out-of-range slots
    if (dest_slots < 256) begin
      for (int k = 0; k < 64; k++) begin
        source_queue[k % 4].push_back(descriptor_for(k % 3 == 0 ? dest_slots + random_below(256 - dest_slots) : random_below(dest_slots)));
      end
      source_queue[0].push_back(descriptor_for(255));
      source_queue[1].push_back(descriptor_for(dest_slots));
      set_offer_percent(100);
      wait_sources_idle(1000);
      drain(2000);
      check_all_registers();
      progress("out-of-range slots dropped and counted");
    end else begin
      progress("DEST_SLOTS is 256, no slot is out of range");
    end

    // Pass-through with walking bits
    dma_walking = 1;
    wait_clk(600);
    dma_walking = 0;
    progress("pass-through latency with walking bits");

    // Accesses during core reset and initialisation
    core_reset_assert();
    wait_clk(10);
    expect_error(0, REG_ID, 3'b010, "core in reset", 1);
    expect_error(1, REG_SCRATCH, 3'b010, "core in reset", 1);
    core_reset_release();
    expect_error(1, REG_SCRATCH, 3'b010, "core initialising", 1);
    wait_core_available();
    check_all_registers();
    progress("ERROR while the core is in reset or initialising");

    // Accesses in MBIST mode
    expect_write(REG_SCRATCH, 32'h7777_1234);
    enter_mbist();

    // Let the busy status cross into hclk
    wait_clk(16);
    expect_error(0, REG_SCRATCH, 3'b010, "MBIST mode", 1);
    expect_error(1, REG_SCRATCH, 3'b010, "MBIST mode", 1);
    leave_mbist();
    wait_core_available();
    check_all_registers();
    traffic_burst(40);
    progress("ERROR in MBIST mode, registers kept");

    // IDCODE, BYPASS and SCAN_CTRL
    tap_reset_by_tms();
    check_idcode();
    tap_scan_paused(0, 32, 13, random32(), captured);
    if (captured !== IDCODE_VALUE) begin
      report_error($sformatf("IDCODE scan through Pause-DR returned %h", captured));
    end
    tap_scan_paused(1, 4, 2, {28'b0, IR_BYPASS}, captured);
    if (captured[3:0] !== 4'b0001) begin
      report_error($sformatf("IR scan through Pause-IR captured %b", captured[3:0]));
    end
    load_instruction(IR_BYPASS);
    pattern = random32();
    tap_scan_dr(32, pattern, captured);
    if (captured !== {pattern[30:0], 1'b0}) begin
      report_error($sformatf("BYPASS returned %h for %h", captured, pattern));
    end
    foreach (unused_codes[k]) begin
      load_instruction(unused_codes[k]);
      pattern = random32();
      tap_scan_dr(8, pattern, captured);
      if (captured[7:0] !== {pattern[6:0], 1'b0}) begin
        report_error($sformatf("instruction %b does not select BYPASS", unused_codes[k]));
      end
    end
    load_instruction(IR_SCAN_CTRL);
    tap_scan_dr(1, 1, captured);
    tap_scan_dr(1, 0, captured);
    if (captured[0] !== 1'b1) begin
      report_error("SCAN_CTRL did not read back 1");
    end
    tap_scan_dr(1, 1, captured);
    tap_reset_by_tms();
    load_instruction(IR_SCAN_CTRL);
    tap_scan_dr(1, 0, captured);
    if (captured[0] !== 1'b0) begin
      report_error("Test-Logic-Reset left scan_mode set");
    end
    load_instruction(IR_MBIST);
    mbist_register(1, 0, mbist_captured);
    wait_clk(20);
    tap_reset_by_tms();
    load_instruction(IR_MBIST);
    mbist_register(0, 0, mbist_captured);
    if (mbist_captured[0] !== 1'b0) begin
      report_error("Test-Logic-Reset left mbist_mode set");
    end
    wait_core_available();
    progress("IDCODE, BYPASS, SCAN_CTRL and Test-Logic-Reset");
    traffic_burst(40);
    check_all_registers();
  endtask

  // Stall before beat p of batch p
  function automatic void plan_batch_stalls(int length);
    stall_base = egress_beat_count;
    for (int position = 0; position <= BATCH_LIMIT; position++) begin
      stall_beats.push_back((BATCH_LIMIT + 1) * position + position);
      stall_lengths.push_back(length);
    end
  endfunction

  // Cases from the model checker
  task automatic single_slot_stalls(int slot, int percent, int ready_percent, int count);
    slot_pool.delete();
    slot_pool.push_back(8'(slot));
    slot_pool.push_back(8'(slot ^ 4));
    slot_mode = SLOTS_FROM_POOL;
    run_generated(count, percent);
    egress_ready_percent = ready_percent;
    wait_sources_idle(20 * count + 2000);
    drain(4000);
  endtask

  task automatic test_model_cases();
    int slot_a;
    int slot_b;

    bring_up();
    slot_a = random_below(dest_slots);
    slot_b = (slot_a + 2) % dest_slots;

    // Stall egress while the chase reads links whose writes are still queued
    single_slot_stalls(slot_a, 15, 50, 150);
    single_slot_stalls(slot_a, 40, 40, 300);
    single_slot_stalls(slot_b, 100, 60, 400);
    progress("egress stalls against late link writes");

    // Back-to-back descriptors to one slot with an allocation every cycle
    slot_pool.delete();
    slot_pool.push_back(8'(slot_a));
    slot_mode = SLOTS_FROM_POOL;
    run_generated(300, 100);
    egress_ready_percent = 70;
    wait_sources_idle(6000);
    drain(4000);
    progress("back-to-back descriptors to one slot");

    // Periodic egress stalls that line up with the chase
    slot_pool.delete();
    slot_pool.push_back(8'(slot_a));
    slot_pool.push_back(8'(slot_b));
    for (int period = 2; period <= 5; period++) begin
      for (int on = 1; on < period; on += period - 2 + (period == 2)) begin
        egress_ready_period = longint'(period);
        egress_ready_on = longint'(on);
        run_generated(60, 100);
        wait_sources_idle(4000);
        drain(4000);
      end
    end
    progress("periodic egress stalls");

    // Stall with every link written
    for (int length = 1; length <= 6; length++) begin
      expect_write(REG_CTRL, 32'h1);
      for (int k = 0; k < (BATCH_LIMIT + 1) * BATCH_LIMIT; k++) begin
        source_queue[k % 4].push_back(descriptor_for(slot_a));
      end
      wait_sources_idle(2000);
      wait_clk(64);
      plan_batch_stalls(length);
      gap_check_on = 1;
      expect_write(REG_CTRL, 32'h3);
      drain(3000);
      gap_check_on = 0;
      stall_beats.delete();
      stall_lengths.delete();
    end
    progress("stalls of 1 to 6 cycles before every beat of a batch, no gap after them");

    // Stall against queued link writes
    slot_pool.delete();
    slot_pool.push_back(8'(slot_a));
    slot_mode = SLOTS_FROM_POOL;
    for (int length = 1; length <= 6; length++) begin
      plan_batch_stalls(length);
      run_generated(BATCH_LIMIT * 4, 100);
      wait_sources_idle(4000);
      drain(3000);
      stall_beats.delete();
      stall_lengths.delete();
    end
    progress("the same stalls against queued link writes");

    // More than a full batch linked before the slot is picked
    expect_write(REG_CTRL, 32'h1);
    for (int k = 0; k < 40; k++) begin
      source_queue[k % 4].push_back(descriptor_for(slot_a));
    end
    wait_sources_idle(1000);
    wait_clk(100);
    expect_read(REG_STATUS);
    expect_write(REG_CTRL, 32'h3);
    drain(2000);
    expect_write(REG_CTRL, 32'h1);
    for (int k = 0; k < 80; k++) begin
      source_queue[k % 4].push_back(descriptor_for(k % 2 == 1 ? slot_a : slot_b));
    end
    wait_sources_idle(1000);
    wait_clk(100);
    expect_read(REG_STATUS);
    expect_write(REG_CTRL, 32'h3);
    drain(2000);
    progress("slots holding more than a full batch before their pick");

    // One descriptor each to slots 0 and 1 as the initialisation pass ends
    core_reset_assert();
    source_queue[3].push_back(descriptor_for(1));
    source_queue[2].push_back(descriptor_for(0));
    source_queue[3].push_back(descriptor_for(0));
    source_queue[2].push_back(descriptor_for(1));
    wait_clk(4);
    core_reset_release();
    wait_core_available();
    drain(1000);
    check_all_registers();
    progress("slots 0 and 1 right after initialisation");
  endtask

  // Compare the batches sent with the expected slot order
  function automatic void check_header_order(int order [$], int last_pick);
    foreach (order[k]) begin
      if (k >= header_slots.size()) begin
        report_error($sformatf("only %0d of %0d batches left, next expected for slot %0d", header_slots.size(), order.size(), order[k]));
        return;
      end
      if (header_slots[k] != order[k]) begin
        report_error($sformatf("batch %0d went to slot %0d, expected slot %0d next after slot %0d", k, header_slots[k], order[k], k == 0 ? last_pick : order[k - 1]));
        return;
      end
    end
    if (header_slots.size() > order.size()) begin
      report_error($sformatf("%0d batches for %0d expected", header_slots.size(), order.size()));
    end
  endfunction

  task automatic wait_all_sent(int slot, int limit);
    int waited;
    waited = 0;
    while ((!sources_idle() || model.pending_total > 0 || model.in_batch) && waited < limit) begin
      wait_clk(1);
      waited++;
    end
    if (model.pending_total > 0 || model.in_batch) begin
      report_error($sformatf("descriptors for slot %0d still held after %0d cycles", slot, limit));
      drain(2000);
    end
  endtask

  // Load slots, then check the rotation
  task automatic rotation_round(input int counts [256], inout int last_pick);
    bit [7:0] loaded [$];
    bit [7:0] swap;
    int order [$];
    int other;
    int slot;

    // Shuffle the offers so that the order of arrival cannot set the order of picks.
    expect_write(REG_CTRL, 32'h1);
    for (slot = 0; slot < dest_slots; slot++) begin
      for (int k = 0; k < counts[slot]; k++) begin
        loaded.push_back(8'(slot));
      end
    end
    for (int k = loaded.size() - 1; k > 0; k--) begin
      other = random_below(k + 1);
      swap = loaded[k];
      loaded[k] = loaded[other];
      loaded[other] = swap;
    end
    foreach (loaded[k]) begin
      source_queue[k % 4].push_back(descriptor_for(int'(loaded[k])));
    end
    wait_sources_idle(2 * loaded.size() + 1000);
    wait_clk(64);

    // Build the expected order
    for (int step = 1; step <= 256; step++) begin
      slot = (last_pick + step) % 256;
      if (slot < dest_slots && counts[slot] > 0) begin
        order.push_back(slot);
      end
    end
    header_slots.delete();
    expect_write(REG_CTRL, 32'h3);
    drain(8 * loaded.size() + 2000);
    check_header_order(order, last_pick);
    progress($sformatf("%0d descriptors to %0d slots left in rotation from slot %0d", loaded.size(), order.size(), (last_pick + 1) % 256));
    if (order.size() > 0) begin
      last_pick = order[order.size() - 1];
    end
  endtask

  // Choose the slot set of a round
  function automatic void rotation_pattern(int style, output int counts [256]);
    for (int slot = 0; slot < 256; slot++) begin
      counts[slot] = 0;
    end
    case (style)
      0: begin
        for (int slot = 0; slot < 256; slot++) begin
          counts[slot] = 1;
        end
      end
      1: begin
        for (int group = 0; group < 16; group++) begin
          if (group == 15 || random_below(2) == 0) begin
            for (int offset = 0; offset < 16; offset++) begin
              counts[16 * group + offset] = 1 + random_below(3);
            end
          end
        end
      end
      2: begin
        for (int slot = 0; slot < 256; slot++) begin
          counts[slot] = random_below(2) == 0 ? 0 : 1 + random_below(2);
        end
      end
      3: begin
        for (int slot = 0; slot < 256; slot++) begin
          counts[slot] = random_below(8) == 0 ? 1 + random_below(BATCH_LIMIT) : 0;
        end
      end
      default: begin
        for (int group = 0; group < 16; group++) begin
          counts[16 * group] = random_below(2);
          counts[16 * group + 1] = random_below(2);
          counts[16 * group + random_below(16)] = 1;
          counts[16 * group + random_below(16)] = 1 + random_below(4);
        end
      end
    endcase
  endfunction

  // Fill one group of 16 and a few slots above it
  function automatic void wrap_pattern(int group, output int counts [256]);
    for (int slot = 0; slot < 256; slot++) begin
      counts[slot] = 0;
    end
    for (int offset = 0; offset < 16; offset++) begin
      counts[16 * group + offset] = 1;
    end
    if (group < 15) begin
      for (int k = 0; k < 4; k++) begin
        counts[16 * (group + 1) + random_below(256 - 16 * (group + 1))] = 1;
      end
    end
  endfunction

  // Scheduler rotation and slot release
  task automatic test_rotation();
    int counts [256];
    int order [$];
    int last_pick;
    int window;
    int top;
    int slot;

    bring_up();
    set_offer_percent(100);
    egress_ready_percent = 100;

    // Rotate through varied slot sets
    last_pick = 255;
    rotation_pattern(0, counts);
    rotation_round(counts, last_pick);
    for (int round = 0; round < 14; round++) begin
      rotation_pattern(1 + round % 4, counts);

      // Clear a run of slots before the rotation point, so that the next round starts elsewhere.
      window = 1 + random_below(160);
      for (int k = 0; k < window; k++) begin
        counts[(last_pick + 256 - k) % 256] = 0;
      end
      rotation_round(counts, last_pick);
    end

    // Wrap from the top slot into each full group in turn
    foreach (counts[slot]) begin
      counts[slot] = 0;
    end
    counts[dest_slots - 1] = 1;
    rotation_round(counts, last_pick);
    for (int group = 15; group >= 0; group--) begin
      wrap_pattern(group, counts);
      rotation_round(counts, last_pick);
    end

    // Wrap into each group while slot 0 is held in flight and the top slot waits
    top = dest_slots - 1;
    for (int group = 0; group < dest_slots / 16; group++) begin
      header_slots.delete();
      order.delete();
      order.push_back(0);
      order.push_back(top);
      egress_ready_percent = 0;
      for (int k = 0; k < BATCH_LIMIT; k++) begin
        source_queue[k % 4].push_back(descriptor_for(0));
      end
      wait_clk(48);
      source_queue[1].push_back(descriptor_for(top));
      wait_clk(32);

      // Stop picks while the group fills, so that its slots are all ready at the wrap.
      expect_write(REG_CTRL, 32'h1);
      for (int offset = 0; offset < 16; offset++) begin
        slot = 16 * group + offset;
        if (slot != 0 && slot != top) begin
          source_queue[offset % 4].push_back(descriptor_for(slot));
          order.push_back(slot);
        end
      end
      wait_sources_idle(200);
      wait_clk(32);
      expect_write(REG_CTRL, 32'h3);
      wait_clk(16);
      egress_ready_percent = 100;
      wait_all_sent(0, 1000);
      check_header_order(order, top);
    end
    progress("wraps into every group with slot 0 in flight");

    // Refill each slot while its batch is held, then send to it alone after its release
    for (slot = 0; slot < dest_slots; slot++) begin
      egress_ready_percent = 0;
      for (int k = 0; k < 8; k++) begin
        source_queue[k % 4].push_back(descriptor_for(slot));
      end
      wait_clk(40);
      source_queue[0].push_back(descriptor_for(slot));
      source_queue[1].push_back(descriptor_for(slot));
      wait_clk(30);
      egress_ready_percent = 100;
      wait_all_sent(slot, 400);
      source_queue[slot % 4].push_back(descriptor_for(slot));
      wait_all_sent(slot, 400);
    end
    progress($sformatf("each of the %0d slots refilled in flight, then sent alone", dest_slots));
    drain(1000);
    check_all_registers();
  endtask

  // Random traffic with back-pressure and register activity
  task automatic random_register_activity(longint until_cycle);
    bit error;
    bit [31:0] data;
    longint unsigned start_totals [4];
    while (clk_cycle < until_cycle) begin
      case (random_below(7))
        0: check_counters(12);
        1: expect_write(REG_SCRATCH, random32());
        2: begin
          register_read(REG_STATUS, data, error);
          if (error || data[10:0] > 11'(STORE_BUFFERS - dest_slots) || data[15:11] != 0 || data[31:17] != 0) begin
            report_error($sformatf("STATUS reads %h in traffic", data));
          end
        end
        3: begin
          start_totals = model.totals;
          register_write(REG_COUNTER_CLEAR, random32(), error);
          model.clear_counters_between(start_totals);
        end
        4: begin
          expect_write(REG_CTRL, 32'h1);
          wait_clk(random_below(200));
          expect_write(REG_CTRL, 32'h3);
        end
        5: begin
          if (random_below(4) == 0) begin
            progress("core reset in traffic");
            core_reset(1 + random_below(8));
            wait_core_available();
          end
        end
        default: expect_read(REG_ID);
      endcase
      wait_clk(random_below(300));
    end
  endtask

  task automatic test_random();
    longint phase_cycles;
    longint phase_end;

    bring_up();
    for (int phase = 0; phase < 16; phase++) begin
      for (int i = 0; i < 4; i++) begin
        offer_percent[i] = 10 + random_below(91);
        generate_left[i] = 200 + random_below(600);
      end
      egress_ready_percent = 20 + random_below(81);
      case (random_below(4))
        0: slot_mode = SLOTS_ANY;
        1: begin
          choose_slot_pool(1 + random_below(6));
          slot_mode = SLOTS_FROM_POOL;
        end
        2: begin
          choose_slot_pool(dest_slots / 4);
          for (int k = 0; k < slot_pool.size(); k++) begin
            slot_pool[k] = slot_pool[k] & 8'hFC;
          end
          slot_mode = SLOTS_FROM_POOL;
        end
        default: slot_mode = SLOTS_IN_RANGE;
      endcase
      progress($sformatf("phase %0d: slot mode %0d, egress ready %0d%%, offers %0d/%0d/%0d/%0d%%", phase, slot_mode, egress_ready_percent, offer_percent[0], offer_percent[1], offer_percent[2], offer_percent[3]));
      phase_cycles = 2500;
      phase_end = clk_cycle + phase_cycles;
      random_register_activity(phase_end);
      wait_sources_idle(20000);
      if (phase % 2 == 1) begin
        drain(6000);
        check_all_registers();
      end
    end
    expect_write(REG_CTRL, 32'h3);
    drain(6000);
    check_all_registers();
  endtask

  // STATUS empty against single descriptors and the ingress enable
  function automatic void offer_one(int port);
    init_data[port] = descriptor_for(random_below(dest_slots));
    init_valid[port] = 1;
  endfunction

  // Offer one descriptor for transfer on a given clk edge after the read's request can first rise
  task automatic offer_against_request(int port, int edge_number);
    realtime request_edge;
    @(ahb_address_taken);
    request_edge = ahb_address_edge + HCLK_PERIOD;
    @(posedge clk);
    while ($realtime + clk_period < request_edge) begin
      @(posedge clk);
    end
    repeat (edge_number - 1) begin
      @(posedge clk);
    end
    #(clk_drive);
    offer_one(port);
  endtask

  task automatic status_sweep(int port, int offsets);
    bit [31:0] value;
    bit held_throughout;
    longint first_edge;
    int reads;
    int taken_before;
    int taken_on;
    int polls;

    reads = 0;
    taken_before = 0;
    taken_on = 0;
    for (int step = 0; step < 8 + offsets; step++) begin

      // Place the transfer on edges 1 to 4 after the request, twice each, then sweep it from the read's start
      fork
        check_status_served(value, held_throughout, first_edge);
        if (step < 8) begin
          offer_against_request(port, 1 + step / 2);
        end else begin
          wait_clk(step - 7);
          offer_one(port);
        end
      join
      reads++;

      // Count reads that can show the descriptor within one edge of its transfer
      if (held_throughout && port_transfer_edge[port] == first_edge - 1) begin
        taken_before++;
      end
      if (held_throughout && port_transfer_edge[port] == first_edge) begin
        taken_on++;
      end

      drain(400);
      wait_status_empty(50, polls);
    end
    progress($sformatf("port %0d: %0d reads, %0d showed the descriptor one edge after its transfer and %0d on it", port, reads, taken_before, taken_on));
    if (taken_before == 0 || taken_on == 0) begin
      report_error($sformatf("port %0d: the sweep missed a read showing the descriptor on or one edge after its transfer", port));
    end
  endtask

  task automatic test_status_empty();
    bit [31:0] value;
    bit held_throughout;
    longint first_edge;
    int polls;
    longint taken;

    bring_up();
    wait_status_empty(50, polls);
    progress($sformatf("STATUS empty after bring-up, %0d polls", polls));

    // Sweep one descriptor on each port across the read's serve window
    for (int port = 0; port < 4; port++) begin
      status_sweep(port, 16);
    end

    // Clear the ingress enable with egress running, then with egress held
    slot_mode = SLOTS_IN_RANGE;
    for (int round = 0; round < 2; round++) begin
      taken = transfer_count;
      run_generated(1 << 20, 100);
      if (round == 1) begin
        expect_write(REG_CTRL, 32'h1);
      end
      wait_clk(round == 0 ? 300 : 1200);
      expect_write(REG_CTRL, round == 0 ? 32'h2 : 32'h0);
      stop_sources();
      if (round == 1) begin
        for (int k = 0; k < 4; k++) begin
          check_status_served(value, held_throughout, first_edge);
        end
        progress($sformatf("%0d descriptors held with both enables clear, STATUS %h", model.pending_total, value));
        expect_write(REG_CTRL, 32'h2);
      end
      wait_status_empty(4000, polls);
      progress($sformatf("ingress enable cleared after %0d descriptors, STATUS empty after %0d polls", transfer_count - taken, polls));
      expect_write(REG_CTRL, 32'h3);
      drain(3000);
      wait_status_empty(50, polls);
    end
    check_all_registers();
  endtask

  // Watchdog of one test in the list
  task automatic watchdog(real limit_ns, int number);
    #(limit_ns);
    if (number == test_number) begin
      report_error($sformatf("watchdog expired after %0.0f ns", limit_ns));
      finish_bench();
    end
  endtask

  // Split the test list at its commas
  function automatic void split_test_list();
    int start;
    start = 0;
    for (int k = 0; k <= test_list.len(); k++) begin
      if (k == test_list.len() || test_list.getc(k) == ",") begin
        test_names.push_back(test_list.substr(start, k - 1));
        start = k + 1;
      end
    end
  endfunction

  // Main
  initial begin
    for (int i = 0; i < 4; i++) begin
      init_data[i] = 0;
      generate_left[i] = 0;
      offer_percent[i] = 100;
      offer_taken[i] = 0;
      port_transfers[i] = 0;
      port_transfer_edge[i] = -1;
    end
    dma_history[0] = 0;
    dma_history[1] = 0;
    model = new();
    tap_model = new();
    void'($value$plusargs("test=%s", test_list));
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    $display("test %s, seed %0d, clk period %0.3f ns", test_list, seed, clk_period);
    split_test_list();

    foreach (test_names[index]) begin
      test_name = test_names[index];

      // Quiet the bench for each further test and start it on a falling clk edge.
      // Bring-up then meets clk in the same phase as at time zero.
      if (index > 0) begin
        wait_clk(8);
        clear_bench();
        @(negedge clk);
      end

      test_number++;
      fork
        watchdog(test_name == "random" ? 250000.0 : 100000.0, test_number);
      join_none

      case (test_name)
        "workload": test_workload();
        "batches": test_batches();
        "bank_pressure": test_bank_pressure();
        "reuse": test_reuse();
        "resets": test_resets();
        "mbist": test_mbist();
        "mbist_fault": test_mbist_fault();
        "registers": test_registers();
        "random": test_random();
        "model_cases": test_model_cases();
        "rotation": test_rotation();
        "status_empty": test_status_empty();
        default: report_error($sformatf("unknown test %s", test_name));
      endcase
    end

    test_name = test_list;
    wait_clk(8);
    progress($sformatf("%0d descriptors taken, %0d egress beats checked, %0d register transfers", transfer_count, egress_beat_count, ahb_transfer_count));
    finish_bench();
  end

endmodule
