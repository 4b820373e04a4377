// Core configuration and counters

module dcs_regs #(
  parameter DEST_SLOTS = 256
) (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         reg_req,
  input  [9:0]  reg_addr,
  input         reg_write,
  input  [31:0] reg_wdata,
  output        reg_ack,
  output [31:0] reg_rdata,
  output        reg_err,
  input         init_done,
  input         mbist_mode,
  output        core_busy,
  output        ingress_enable,
  output        egress_enable,
  input         ev_accepted,
  input         ev_dropped,
  input         ev_sent,
  input         ev_batch,
  input  [10:0] free_count,
  input         qm_empty
);

  localparam [9:0] ADDR_ID            = 10'h000;
  localparam [9:0] ADDR_CTRL          = 10'h001;
  localparam [9:0] ADDR_STATUS        = 10'h002;
  localparam [9:0] ADDR_SCRATCH       = 10'h003;
  localparam [9:0] ADDR_ACCEPTED      = 10'h004;
  localparam [9:0] ADDR_DROPPED       = 10'h005;
  localparam [9:0] ADDR_SENT          = 10'h006;
  localparam [9:0] ADDR_BATCHES       = 10'h007;
  localparam [9:0] ADDR_COUNTER_CLEAR = 10'h008;

  localparam [31:0] LAST_SLOT = DEST_SLOTS - 1;

  wire        req_sync;
  wire        serve;
  wire        access_error;
  wire        write_allowed;
  wire        counter_clear;

  reg         armed;
  reg         ack_q;
  reg  [31:0] rdata_q;
  reg         err_q;
  reg         busy_q;
  reg  [1:0]  ctrl;
  reg  [31:0] scratch;
  wire [31:0] accepted_count;
  wire [31:0] dropped_count;
  wire [31:0] sent_count;
  wire [31:0] batch_count;
  wire        answer_clock;
  wire        write_clock;

  reg  [31:0] read_value;
  reg         mapped;
  reg         writable;

  // Reset to high so a request left up across a core reset is never served
  dcs_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reg_req),
    .q     (req_sync)
  );

  // Decode the register map
  always @(*) begin
    read_value = 32'd0;
    mapped     = 1'b1;
    writable   = 1'b0;
    case (reg_addr)
      ADDR_ID: begin
        read_value = {16'hDC50, 8'h01, LAST_SLOT[7:0]};
      end
      ADDR_CTRL: begin
        read_value = {30'd0, ctrl};
        writable   = 1'b1;
      end
      ADDR_STATUS: begin
        read_value = {15'd0, qm_empty, 5'd0, free_count};
      end
      ADDR_SCRATCH: begin
        read_value = scratch;
        writable   = 1'b1;
      end
      ADDR_ACCEPTED: begin
        read_value = accepted_count;
      end
      ADDR_DROPPED: begin
        read_value = dropped_count;
      end
      ADDR_SENT: begin
        read_value = sent_count;
      end
      ADDR_BATCHES: begin
        read_value = batch_count;
      end
      ADDR_COUNTER_CLEAR: begin
        writable   = 1'b1;
      end
      default: begin
        mapped     = 1'b0;
      end
    endcase
  end

  assign access_error  = busy_q | ~mapped | (reg_write & ~writable);
  assign serve         = req_sync & armed;
  assign write_allowed = serve & reg_write & ~access_error;
  assign counter_clear = write_allowed & (reg_addr == ADDR_COUNTER_CLEAR);

  // Arm on a low request, serve once per rising request
  always @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      ack_q <= 1'b0;
    end else if (!req_sync) begin
      armed <= 1'b1;
      ack_q <= 1'b0;
    end else if (armed) begin
      armed <= 1'b0;
      ack_q <= 1'b1;
    end
  end

  // Keep the answer out of reset so it holds still while the slave samples it
  dcs_clock_gate u_answer_gate (
    .clk     (clk),
    .enable  (serve),
    .scan_en (scan_en),
    .gclk    (answer_clock)
  );

  always @(posedge answer_clock) begin
    rdata_q <= read_value;
    err_q   <= access_error;
  end

  // Report reset, initialisation and MBIST as busy
  always @(posedge clk) begin
    if (!rst_n)
      busy_q <= 1'b1;
    else
      busy_q <= ~init_done | mbist_mode;
  end

  // Write the read-write registers
  dcs_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (~rst_n | write_allowed),
    .scan_en (scan_en),
    .gclk    (write_clock)
  );

  always @(posedge write_clock) begin
    if (!rst_n)
      ctrl <= 2'b11;
    else if (reg_addr == ADDR_CTRL)
      ctrl <= reg_wdata[1:0];
  end

  always @(posedge write_clock) begin
    if (!rst_n)
      scratch <= 32'd0;
    else if (reg_addr == ADDR_SCRATCH)
      scratch <= reg_wdata;
  end

  // Count events, a clear winning over an increment
  // The upper 24 bits change only on a clear or a carry out of the low byte, so they take a
  // gated clock.
  wire [3:0] events = {ev_batch, ev_sent, ev_dropped, ev_accepted};
  wire [31:0] counts [0:3];

  genvar counter;
  generate
    for (counter = 0; counter < 4; counter = counter + 1) begin : g_counter
      reg  [7:0]  low;
      reg  [23:0] high;
      wire        high_clock;
      wire        carry = events[counter] & (&low);

      always @(posedge clk) begin
        if (!rst_n)
          low <= 8'd0;
        else if (counter_clear)
          low <= 8'd0;
        else if (events[counter])
          low <= low + 8'd1;
      end

      dcs_clock_gate u_high_gate (
        .clk     (clk),
        .enable  (~rst_n | counter_clear | carry),
        .scan_en (scan_en),
        .gclk    (high_clock)
      );

      always @(posedge high_clock) begin
        if (!rst_n)
          high <= 24'd0;
        else if (counter_clear)
          high <= 24'd0;
        else
          high <= high + 24'd1;
      end

      assign counts[counter] = {high, low};
    end
  endgenerate

  assign accepted_count = counts[0];
  assign dropped_count  = counts[1];
  assign sent_count     = counts[2];
  assign batch_count    = counts[3];

  assign reg_ack        = ack_q;
  assign reg_rdata      = rdata_q;
  assign reg_err        = err_q;
  assign core_busy      = busy_q;
  assign ingress_enable = ctrl[0];
  assign egress_enable  = ctrl[1];

endmodule
