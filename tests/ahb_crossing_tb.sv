// Register crossing testbench

`timescale 1ns/1ps

module ahb_crossing_tb;

  localparam real CLK_PERIOD = 1.176;
  localparam real HCLK_PERIOD = 2.5;
  localparam int PHASE_STEP_PS = 5;
  localparam int PHASE_COUNT = 500;
  localparam int RESPONSE_LIMIT = 100;
  localparam bit [11:0] CTRL_ADDRESS = 12'h004;
  localparam bit [11:0] SCRATCH_ADDRESS = 12'h00C;
  localparam bit [1:0] CTRL_RESET = 2'b11;
  localparam bit [31:0] SCRATCH_RESET = 32'h0000_0000;
  localparam bit [31:0] SCRATCH_DATA = 32'h3C5A_96A1;
  localparam bit [31:0] CTRL_DATA = 32'h0000_0002;

  // Path delays of the MBIST entry sweeps in ns
  // The request delay places the serving clk edge so that an hclk edge can fall between the
  // arrivals of busy and the acknowledge.
  localparam int ENTRY_SWEEPS = 3;
  localparam real ENTRY_REQ [ENTRY_SWEEPS] = '{1.0, 1.0, 1.15};
  localparam real ENTRY_BUSY [ENTRY_SWEEPS] = '{0.6, 0.6, 0.3};
  localparam real ENTRY_ACK [ENTRY_SWEEPS] = '{0.65, 0.9, 1.15};

  // Path delays of the AHB reset sweeps in ns, and the reset places in hclk edges
  // Request delays above one clk period stand for a first synchroniser stage that resolves to
  // the old value once, so the request leaves the synchroniser one clk cycle later than a
  // clean capture gives. They stay within the longest path delay plus one clk period
  // (2.352 ns).
  localparam int RESET_SWEEPS = 4;
  localparam real RESET_REQ [RESET_SWEEPS] = '{1.176, 1.4, 1.8, 2.2};
  localparam real RESET_FIELDS = 0.0;
  localparam real RESET_RETURN = 0.5;
  localparam int RESET_PLACES = 4;

  // Clocks and resets
  reg hclk = 0;
  reg clk = 0;
  reg hresetn = 0;
  reg rst_n = 0;

  // AHB master
  // A single slave drives the bus's ready.
  reg         ahb_hsel = 0;
  reg  [11:0] ahb_haddr = 0;
  reg  [1:0]  ahb_htrans = 0;
  reg         ahb_hwrite = 0;
  reg  [2:0]  ahb_hsize = 3'b010;
  reg  [31:0] ahb_hwdata = 0;
  wire        ahb_hready;
  wire        ahb_hreadyout;
  wire        ahb_hresp;
  wire [31:0] ahb_hrdata;

  assign ahb_hready = ahb_hreadyout;

  // Crossing wires at the slave
  wire        slave_req;
  wire [9:0]  slave_addr;
  wire        slave_write;
  wire [31:0] slave_wdata;
  reg         slave_ack;
  reg  [31:0] slave_rdata;
  reg         slave_err;
  reg         slave_busy;

  // Crossing wires at the core
  reg         core_req;
  reg  [9:0]  core_addr;
  reg         core_write;
  reg  [31:0] core_wdata;
  wire        core_ack;
  wire [31:0] core_rdata;
  wire        core_err;
  wire        core_busy;

  reg         mbist_mode = 0;
  wire        ingress_enable;
  wire        egress_enable;
  wire [1:0]  ctrl = {egress_enable, ingress_enable};

  dcs_ahb u_ahb (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .reg_req       (slave_req),
    .reg_addr      (slave_addr),
    .reg_write     (slave_write),
    .reg_wdata     (slave_wdata),
    .reg_ack       (slave_ack),
    .reg_rdata     (slave_rdata),
    .reg_err       (slave_err),
    .core_busy     (slave_busy)
  );

  dcs_regs u_regs (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .reg_req        (core_req),
    .reg_addr       (core_addr),
    .reg_write      (core_write),
    .reg_wdata      (core_wdata),
    .reg_ack        (core_ack),
    .reg_rdata      (core_rdata),
    .reg_err        (core_err),
    .init_done      (1'b1),
    .mbist_mode     (mbist_mode),
    .core_busy      (core_busy),
    .ingress_enable (ingress_enable),
    .egress_enable  (egress_enable),
    .ev_accepted    (1'b0),
    .ev_dropped     (1'b0),
    .ev_sent        (1'b0),
    .ev_batch       (1'b0),
    .free_count     (11'd768),
    .qm_empty       (1'b1)
  );

  // Path delays in ns
  real delay_req;
  real delay_addr;
  real delay_write;
  real delay_wdata;
  real delay_ack;
  real delay_rdata;
  real delay_err;
  real delay_busy;

  // Delay every crossing wire
  // Nonblocking assignments with a delay keep every change, as a wire does.
  always @(slave_req)   core_req    <= #(delay_req) slave_req;
  always @(slave_addr)  core_addr   <= #(delay_addr) slave_addr;
  always @(slave_write) core_write  <= #(delay_write) slave_write;
  always @(slave_wdata) core_wdata  <= #(delay_wdata) slave_wdata;
  always @(core_ack)    slave_ack   <= #(delay_ack) core_ack;
  always @(core_rdata)  slave_rdata <= #(delay_rdata) core_rdata;
  always @(core_err)    slave_err   <= #(delay_err) core_err;
  always @(core_busy)   slave_busy  <= #(delay_busy) core_busy;

  // Run both clocks from a common start
  // Each trial stops both clocks and starts them again with clk delayed by the phase under
  // test, so that every trial sees the same sequence of edges.
  bit   clocks_on = 0;
  real  clk_offset = 0.0;
  event clocks_start;

  always begin
    @(clocks_start);
    while (clocks_on) begin
      hclk = 1;
      #(HCLK_PERIOD / 2) hclk = 0;
      #(HCLK_PERIOD / 2);
    end
  end

  always begin
    @(clocks_start);
    #(clk_offset);
    while (clocks_on) begin
      clk = 1;
      #(CLK_PERIOD / 2) clk = 0;
      #(CLK_PERIOD / 2);
    end
  end

  // Watch CTRL for the bits of the SCRATCH data
  bit watch_ctrl = 0;
  int ctrl_wrong_cycles;

  always @(posedge clk) begin
    if (watch_ctrl && ctrl === SCRATCH_DATA[1:0])
      ctrl_wrong_cycles++;
  end

  // Note when the acknowledge first rose and when it and busy last rose
  realtime first_ack_rise;
  realtime ack_rise;
  realtime busy_rise;

  always @(posedge core_ack) begin
    if (first_ack_rise < 0.0)
      first_ack_rise = $realtime;
    ack_rise = $realtime;
  end

  always @(posedge core_busy)
    busy_rise = $realtime;

  // Raise MBIST mode once the core's synchroniser shows the request
  bit mbist_armed = 0;

  always @(posedge u_regs.req_sync) begin
    if (mbist_armed)
      #0.02 mbist_mode = 1;
  end

  // Start a trial from reset at one phase
  task automatic start_trial(input int phase_ps);
    clocks_on = 0;
    #(2 * HCLK_PERIOD + 5.0);
    hresetn = 0;
    rst_n = 0;
    mbist_mode = 0;
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    ahb_haddr = 0;
    ahb_hwdata = 0;
    watch_ctrl = 0;
    ctrl_wrong_cycles = 0;
    mbist_armed = 0;
    first_ack_rise = -1.0;
    ack_rise = -1.0;
    busy_rise = -1.0;
    clk_offset = phase_ps / 1000.0;
    clocks_on = 1;
    -> clocks_start;

    // Reset both domains, then wait out the hold-off and the core's busy
    repeat (12) @(posedge hclk);
    @(posedge clk) rst_n <= 1;
    @(posedge hclk) hresetn <= 1;
    repeat (16) @(posedge hclk);
  endtask

  // Drive an address phase after the next hclk edge
  task automatic address_phase(input bit [11:0] address, input bit write);
    ahb_hsel <= 1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= address;
    ahb_hwrite <= write;
  endtask

  // Run a data phase to its end
  // It begins on the edge that takes the address phase and returns the response.
  task automatic data_phase(input bit [31:0] data, output bit error, output bit [31:0] read_data,
                            output bit timed_out);
    int cycles;
    ahb_hsel <= 0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= data;
    cycles = 0;
    timed_out = 0;
    do begin
      @(posedge hclk);
      cycles++;
    end while (ahb_hreadyout !== 1'b1 && cycles < RESPONSE_LIMIT);
    timed_out = (ahb_hreadyout !== 1'b1);
    error = (ahb_hresp !== 1'b0);
    read_data = ahb_hrdata;
  endtask

  // Run one transfer from an idle bus
  task automatic transfer(input bit [11:0] address, input bit write, input bit [31:0] data,
                          output bit error, output bit [31:0] read_data, output bit timed_out);
    @(posedge hclk);
    address_phase(address, write);
    @(posedge hclk);
    data_phase(data, error, read_data, timed_out);
  endtask

  // Write CTRL as MBIST mode rises
  // MBIST mode is raised just after the clk edge on which the core's request synchroniser
  // shows the request, so the next edge serves the write and raises busy with the
  // acknowledge.
  task automatic mbist_entry_trial(input int phase_ps, output bit bad, output string outcome);
    bit error;
    bit timed_out;
    bit [31:0] unused;
    bit [1:0] ctrl_at_answer;

    start_trial(phase_ps);
    mbist_armed = 1;
    transfer(CTRL_ADDRESS, 1, 32'h0000_0000, error, unused, timed_out);
    ctrl_at_answer = ctrl;
    repeat (20) @(posedge clk);

    bad = 1;
    if (timed_out)
      outcome = "no response";
    else if (!mbist_mode || ack_rise < 0.0 || ack_rise != busy_rise)
      outcome = "stimulus missed, busy did not rise with the acknowledge";
    else if (!error && (ctrl_at_answer !== 2'b00 || ctrl !== 2'b00))
      outcome = $sformatf("OKAY with CTRL %b", ctrl);
    else if (error && (ctrl_at_answer !== CTRL_RESET || ctrl !== CTRL_RESET))
      outcome = $sformatf("ERROR with CTRL written (%b)", ctrl);
    else begin
      bad = 0;
      outcome = error ? "ERROR" : "OKAY";
    end
  endtask

  // Reset the slave while a SCRATCH write is pending, then write CTRL at once
  // The reset is sampled on the hclk edge that lies reset_place edges after the one that
  // raised the request. The CTRL address phase follows in the next cycle.
  task automatic ahb_reset_trial(input int phase_ps, input int reset_place, output bit bad,
                                 output string outcome, output realtime reset_time,
                                 output realtime take_time, output realtime serve_time);
    bit error;
    bit timed_out;
    bit read_error;
    bit read_timed_out;
    bit [31:0] unused;
    bit [31:0] scratch;
    bit answered_early;
    int cycles;

    reset_time = 0.0;
    take_time = 0.0;
    serve_time = 0.0;
    start_trial(phase_ps);
    watch_ctrl = 1;

    // Write SCRATCH up to the edge that raises its request
    @(posedge hclk);
    address_phase(SCRATCH_ADDRESS, 1);
    @(posedge hclk);
    ahb_hsel <= 0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= SCRATCH_DATA;
    cycles = 0;
    do
      @(posedge hclk or posedge slave_req);
    while (slave_req !== 1'b1 && ++cycles < RESPONSE_LIMIT);
    if (slave_req !== 1'b1) begin
      bad = 1;
      outcome = "SCRATCH write raised no request";
      return;
    end

    // Reset the slave for one edge and start the CTRL write after it
    repeat (reset_place - 1) @(posedge hclk);
    answered_early = (ahb_hreadyout === 1'b1);
    hresetn <= 0;
    @(posedge hclk);
    reset_time = $realtime;
    hresetn <= 1;
    address_phase(CTRL_ADDRESS, 1);
    @(posedge hclk);
    take_time = $realtime;
    data_phase(CTRL_DATA, error, unused, timed_out);
    serve_time = first_ack_rise;

    // Read SCRATCH back once CTRL has settled
    repeat (4) @(posedge clk);
    transfer(SCRATCH_ADDRESS, 0, 32'h0, read_error, scratch, read_timed_out);
    repeat (4) @(posedge clk);
    watch_ctrl = 0;

    bad = 1;
    if (answered_early)
      outcome = "stimulus missed, the SCRATCH write ended before the reset";
    else if (ctrl_wrong_cycles > 0)
      outcome = $sformatf("CTRL held the SCRATCH bits %b for %0d clk cycles",
                          SCRATCH_DATA[1:0], ctrl_wrong_cycles);
    else if (timed_out)
      outcome = "CTRL write got no response";
    else if (error)
      outcome = "CTRL write got ERROR";
    else if (ctrl !== CTRL_DATA[1:0])
      outcome = $sformatf("CTRL reads %b after its OKAY write, expected %b", ctrl, CTRL_DATA[1:0]);
    else if (read_timed_out || read_error)
      outcome = "SCRATCH read failed";
    else if (scratch !== SCRATCH_DATA && scratch !== SCRATCH_RESET)
      outcome = $sformatf("SCRATCH reads %h", scratch);
    else begin
      bad = 0;
      outcome = (scratch === SCRATCH_DATA) ? "SCRATCH written" : "SCRATCH kept";
    end
  endtask

  // Print the bad phases of one sweep as they come, and count them
  task automatic report_phase(input string label, input int phase_ps, input bit bad,
                              input string outcome, inout int bad_count);
    if (bad) begin
      bad_count++;
      $display("ahb_crossing: %s phase %0d ps bad, %s", label, phase_ps, outcome);
    end
    if ((phase_ps / PHASE_STEP_PS + 1) % 100 == 0)
      $display("ahb_crossing: %s phases to %0d ps done, %0d bad", label, phase_ps, bad_count);
  endtask

  initial begin
    string test;
    string outcome;
    string label;
    string capture;
    int total_bad;
    int sweep_bad;
    int bad_count;
    int okay_count;
    int late_count;
    bit bad;
    realtime reset_time;
    realtime take_time;
    realtime serve_time;
    realtime closest;

    if (!$value$plusargs("case=%s", test))
      test = "mbist_entry";
    total_bad = 0;

    if (test == "mbist_entry") begin
      // Sweep the phase with busy ahead of the acknowledge
      for (int sweep = 0; sweep < ENTRY_SWEEPS; sweep++) begin
        delay_req = ENTRY_REQ[sweep];
        delay_addr = 0.2;
        delay_write = 0.2;
        delay_wdata = 0.2;
        delay_busy = ENTRY_BUSY[sweep];
        delay_ack = ENTRY_ACK[sweep];
        delay_rdata = delay_ack;
        delay_err = delay_ack;
        label = $sformatf("mbist_entry ack %0.0f ps after busy", (delay_ack - delay_busy) * 1000.0);
        $display("ahb_crossing: %s, req %0.3f ns, busy %0.3f ns, ack %0.3f ns, phases 0 to %0d ps",
                 label, delay_req, delay_busy, delay_ack, (PHASE_COUNT - 1) * PHASE_STEP_PS);
        bad_count = 0;
        okay_count = 0;
        for (int phase = 0; phase < PHASE_COUNT; phase++) begin
          mbist_entry_trial(phase * PHASE_STEP_PS, bad, outcome);
          okay_count += (outcome == "OKAY");
          report_phase(label, phase * PHASE_STEP_PS, bad, outcome, bad_count);
        end
        $display("ahb_crossing: %s, %0d bad phases of %0d, %0d good OKAY, %0d good ERROR",
                 label, bad_count, PHASE_COUNT, okay_count, PHASE_COUNT - bad_count - okay_count);
        total_bad += bad_count;
      end
    end else if (test == "ahb_reset") begin
      // Sweep the request delay, the reset place and the phase, the fields fast
      delay_addr = RESET_FIELDS;
      delay_write = RESET_FIELDS;
      delay_wdata = RESET_FIELDS;
      delay_busy = RESET_RETURN;
      delay_ack = RESET_RETURN;
      delay_rdata = RESET_RETURN;
      delay_err = RESET_RETURN;
      for (int sweep = 0; sweep < RESET_SWEEPS; sweep++) begin
        delay_req = RESET_REQ[sweep];
        if (delay_req > 2 * CLK_PERIOD)
          $fatal(1, "ahb_crossing: FAIL, request delay %0.3f ns beyond one late clk cycle", delay_req);
        capture = $sformatf("ahb_reset req %0.3f ns %s", delay_req,
                            (delay_req > CLK_PERIOD) ? "late resolution" : "clean capture");
        sweep_bad = 0;
        for (int place = 1; place <= RESET_PLACES; place++) begin
          label = $sformatf("%s, reset %0d hclk edges after the request", capture, place);
          $display("ahb_crossing: %s, address and data %0.3f ns, return %0.3f ns, phases 0 to %0d ps",
                   label, delay_addr, delay_ack, (PHASE_COUNT - 1) * PHASE_STEP_PS);
          bad_count = 0;
          okay_count = 0;
          late_count = 0;
          closest = 1.0e6;
          for (int phase = 0; phase < PHASE_COUNT; phase++) begin
            ahb_reset_trial(phase * PHASE_STEP_PS, place, bad, outcome, reset_time, take_time, serve_time);
            okay_count += (outcome == "SCRATCH written");
            if (serve_time > reset_time) begin
              late_count++;
              if (take_time - serve_time < closest)
                closest = take_time - serve_time;
            end
            report_phase(label, phase * PHASE_STEP_PS, bad, outcome, bad_count);
          end
          $display("ahb_crossing: %s, %0d bad phases of %0d, SCRATCH written in %0d good ones",
                   label, bad_count, PHASE_COUNT, okay_count);
          if (late_count > 0 && closest >= 0.0)
            $display("ahb_crossing: %s, old request served after the reset in %0d phases, at the latest %0.0f ps before the CTRL transfer was taken",
                     label, late_count, closest * 1000.0);
          else if (late_count > 0)
            $display("ahb_crossing: %s, old request served after the reset in %0d phases, up to %0.0f ps after the CTRL transfer was taken",
                     label, late_count, -closest * 1000.0);
          sweep_bad += bad_count;
        end
        $display("ahb_crossing: %s, %0d bad phases of %0d over %0d reset places",
                 capture, sweep_bad, PHASE_COUNT * RESET_PLACES, RESET_PLACES);
        total_bad += sweep_bad;
      end
    end else begin
      $fatal(1, "ahb_crossing: FAIL, unknown case %s", test);
    end

    if (total_bad > 0)
      $error("ahb_crossing: FAIL %s, %0d bad phases", test, total_bad);
    else
      $display("ahb_crossing: PASS %s, no bad phase", test);
    $finish;
  end

  // Stop a hung run
  initial begin
    #10ms;
    $fatal(1, "ahb_crossing: FAIL, time-out");
  end

endmodule
