// AHB-Lite register slave

module dcs_ahb (
  input         hclk,
  input         hresetn,
  input         ahb_hsel,
  input  [11:0] ahb_haddr,
  input  [1:0]  ahb_htrans,
  input         ahb_hwrite,
  input  [2:0]  ahb_hsize,
  input  [31:0] ahb_hwdata,
  input         ahb_hready,
  output        ahb_hreadyout,
  output        ahb_hresp,
  output [31:0] ahb_hrdata,
  output        reg_req,
  output [9:0]  reg_addr,
  output        reg_write,
  output [31:0] reg_wdata,
  input         reg_ack,
  input  [31:0] reg_rdata,
  input         reg_err,
  input         core_busy
);

  // Long enough for an acknowledge still in flight to reach the slave and fall again, and for
  // a request that the core saw before an AHB reset to be served
  localparam [3:0] HOLDOFF_CYCLES = 4'd8;

  wire        ack_sync;
  wire        busy_sync;
  wire        take;
  wire        refused;
  wire        waiting;
  wire        answered;
  wire        withdraw;
  wire        raise;
  wire        load;

  reg         readyout_q;
  reg         resp_q;
  reg  [31:0] rdata_q;
  reg         req_q;
  reg  [9:0]  taken_addr;
  reg         taken_write;
  reg  [9:0]  addr_q;
  reg         write_q;
  reg  [31:0] wdata_q;
  reg  [3:0]  holdoff;
  reg         busy_seen;

  // Synchronise the core levels
  dcs_sync #(
    .WIDTH       (1),
    .RESET_VALUE (0)
  ) u_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (reg_ack),
    .q     (ack_sync)
  );

  dcs_sync #(
    .WIDTH       (1),
    .RESET_VALUE (0)
  ) u_busy_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_busy),
    .q     (busy_sync)
  );

  // Take a transfer in its address phase
  assign take    = ahb_hsel & ahb_htrans[1] & ahb_hready & readyout_q;
  assign refused = (ahb_hsize != 3'b010) | (|ahb_haddr[1:0]) | busy_sync;

  // Close the handshake, preferring an answer that arrives with the busy status
  // The core raises its acknowledge and busy on one clk edge when it serves an access as it
  // becomes busy. Each level reaches its synchroniser within one clk period, which is shorter
  // than an hclk period, so the synchronised acknowledge follows busy by one hclk cycle at
  // most. A raised request is therefore withdrawn only once busy has been seen without the
  // acknowledge in the cycle before.
  assign waiting  = ~readyout_q & ~resp_q;
  assign answered = waiting & req_q & ack_sync;
  assign withdraw = waiting & busy_sync & ~answered & (~req_q | busy_seen);
  assign raise    = waiting & ~req_q & ~ack_sync & ~busy_sync & (holdoff == 4'd0);
  assign load     = waiting & ~req_q & (holdoff == 4'd0);

  // Step the response: idle 10, wait 00, first error cycle 01, second error cycle 11
  always @(posedge hclk) begin
    if (!hresetn) begin
      readyout_q <= 1'b1;
      resp_q     <= 1'b0;
    end else if (take) begin
      readyout_q <= 1'b0;
      resp_q     <= refused;
    end else if (waiting) begin
      readyout_q <= answered & ~reg_err;
      resp_q     <= withdraw | (answered & reg_err);
    end else begin
      readyout_q <= 1'b1;
      resp_q     <= resp_q & ~readyout_q;
    end
  end

  // Drive the request level
  always @(posedge hclk) begin
    if (!hresetn)
      req_q <= 1'b0;
    else if (raise)
      req_q <= 1'b1;
    else if (answered | withdraw)
      req_q <= 1'b0;
  end

  // Note busy without an acknowledge on a raised request
  always @(posedge hclk) begin
    if (!hresetn)
      busy_seen <= 1'b0;
    else
      busy_seen <= waiting & req_q & busy_sync & ~ack_sync;
  end

  // Hold off after reset and after a withdrawn request
  always @(posedge hclk) begin
    if (!hresetn)
      holdoff <= HOLDOFF_CYCLES;
    else if (withdraw & req_q)
      holdoff <= HOLDOFF_CYCLES;
    else if (holdoff != 4'd0)
      holdoff <= holdoff - 4'd1;
  end

  // Capture the address phase
  always @(posedge hclk) begin
    if (take) begin
      taken_addr  <= ahb_haddr[11:2];
      taken_write <= ahb_hwrite;
    end
  end

  // Load the request fields in the wait states
  // They stay frozen while a request is raised and during the hold-off, because the core can
  // still serve a request that an AHB reset or a withdrawal has lowered.
  always @(posedge hclk) begin
    if (load) begin
      addr_q  <= taken_addr;
      write_q <= taken_write;
      wdata_q <= ahb_hwdata;
    end
  end

  // Capture the answer
  always @(posedge hclk) begin
    if (!hresetn)
      rdata_q <= 32'd0;
    else if (answered)
      rdata_q <= reg_rdata;
  end

  assign ahb_hreadyout = readyout_q;
  assign ahb_hresp     = resp_q;
  assign ahb_hrdata    = rdata_q;
  assign reg_req       = req_q;
  assign reg_addr      = addr_q;
  assign reg_write     = write_q;
  assign reg_wdata     = wdata_q;

endmodule
