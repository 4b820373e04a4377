// Egress framer

module dcs_framer (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          beat_valid,
  input          beat_header,
  input          beat_last,
  input  [3:0]   beat_bank,
  input  [7:0]   beat_slot,
  input  [1:0]   beat_initiator,
  input  [15:0]  beat_sequence,
  input  [15:0]  beat_connect,
  input  [15:0]  beat_count,
  input  [511:0] desc_rdata,
  input          token_valid,
  output         hold,
  output         egr_valid,
  input          egr_ready,
  output [255:0] egr_data,
  output         egr_header,
  output         egr_last,
  output         ev_sent,
  output         ev_batch,
  output         idle
);

  localparam WORD_WIDTH = 154;

  reg  [2:0]            entry_valid;
  reg  [2:0]            entry_header;
  reg  [2:0]            entry_last;
  reg  [WORD_WIDTH-1:0] entry_word0;
  reg  [WORD_WIDTH-1:0] entry_word1;
  reg  [WORD_WIDTH-1:0] entry_word2;
  reg                   holding;
  reg                   sent;
  reg                   batch;
  wire [127:0]          descriptor;
  wire [WORD_WIDTH-1:0] beat_word;
  wire                  pop;
  wire [2:0]            shifted_valid;
  wire                  load0;
  wire                  load1;
  wire                  load2;
  wire                  move0;
  wire                  move1;
  wire                  clock0;
  wire                  clock1;
  wire                  clock2;
  wire [1:0]            occupancy;
  wire [2:0]            occupancy_next;
  wire [2:0]            committed;

  // Select the bank read one cycle earlier
  assign descriptor = ({128{beat_bank[0]}} & desc_rdata[127:0])
                    | ({128{beat_bank[1]}} & desc_rdata[255:128])
                    | ({128{beat_bank[2]}} & desc_rdata[383:256])
                    | ({128{beat_bank[3]}} & desc_rdata[511:384]);

  // Form the beat
  assign beat_word = beat_header ? {114'd0, beat_count, beat_connect, beat_slot}
                                 : {beat_sequence, beat_initiator, beat_slot, descriptor};

  // Output queue, head in entry 0
  assign pop           = entry_valid[0] & egr_ready;
  assign shifted_valid = pop ? {1'b0, entry_valid[2:1]} : entry_valid;
  assign load0         = beat_valid & ~shifted_valid[0];
  assign load1         = beat_valid & shifted_valid[0] & ~shifted_valid[1];
  assign load2         = beat_valid & shifted_valid[1];
  assign move0         = pop & entry_valid[1];
  assign move1         = pop & entry_valid[2];

  always @(posedge clk) begin
    if (!rst_n) begin
      entry_valid  <= 3'b000;
      entry_header <= 3'b000;
      entry_last   <= 3'b000;
    end else begin
      entry_valid <= shifted_valid | {load2, load1, load0};
      if (move0 || load0) begin
        entry_header[0] <= entry_valid[1] ? entry_header[1] : beat_header;
        entry_last[0]   <= entry_valid[1] ? entry_last[1] : beat_last;
      end
      if (move1 || load1) begin
        entry_header[1] <= entry_valid[2] ? entry_header[2] : beat_header;
        entry_last[1]   <= entry_valid[2] ? entry_last[2] : beat_last;
      end
      if (load2) begin
        entry_header[2] <= beat_header;
        entry_last[2]   <= beat_last;
      end
    end
  end

  dcs_clock_gate u_gate0 (
    .clk     (clk),
    .enable  (move0 | load0),
    .scan_en (scan_en),
    .gclk    (clock0)
  );

  dcs_clock_gate u_gate1 (
    .clk     (clk),
    .enable  (move1 | load1),
    .scan_en (scan_en),
    .gclk    (clock1)
  );

  dcs_clock_gate u_gate2 (
    .clk     (clk),
    .enable  (load2),
    .scan_en (scan_en),
    .gclk    (clock2)
  );

  // An entry behind a full one only ever moves down, so the registered flags pick the source and egr_ready drives only the enables
  always @(posedge clock0) begin
    entry_word0 <= entry_valid[1] ? entry_word1 : beat_word;
  end

  always @(posedge clock1) begin
    entry_word1 <= entry_valid[2] ? entry_word2 : beat_word;
  end

  always @(posedge clock2) begin
    entry_word2 <= beat_word;
  end

  // Stop the chase before the queue can overflow. Two beats are already in flight when the chase sees
  // the stop, so the queue holds three.
  assign occupancy      = {1'b0, entry_valid[0]} + {1'b0, entry_valid[1]} + {1'b0, entry_valid[2]};
  assign occupancy_next = {1'b0, occupancy} + {2'd0, beat_valid} - {2'd0, pop};
  assign committed      = occupancy_next + {2'd0, token_valid & ~holding};

  always @(posedge clk) begin
    if (!rst_n) begin
      holding <= 1'b0;
      sent    <= 1'b0;
      batch   <= 1'b0;
    end else begin
      holding <= committed >= 3'd3;
      sent    <= pop & ~entry_header[0];
      batch   <= pop & entry_header[0];
    end
  end

  assign hold       = holding;
  assign egr_valid  = entry_valid[0];
  assign egr_data   = {102'd0, entry_word0};
  assign egr_header = entry_header[0];
  assign egr_last   = entry_last[0];
  assign ev_sent    = sent;
  assign ev_batch   = batch;
  assign idle       = ~entry_valid[0];

endmodule
