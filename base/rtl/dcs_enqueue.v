// Enqueue pipeline

module dcs_enqueue #(
  parameter DEST_SLOTS = 256
) (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          acc_valid,
  input  [127:0] acc_data,
  input  [1:0]   acc_initiator,
  input  [15:0]  acc_sequence,
  output         init_done,
  output         init_active,
  output [6:0]   init_address,
  output         ev_dropped,
  output         write_valid,
  output [1:0]   tail_bank,
  input  [3:0]   taken,
  input  [9:0]   take_buffer,
  input  [31:0]  candidate_index,
  input  [3:0]   desc_read,
  input  [7:0]   desc_read_index,
  output [3:0]   desc_ce,
  output [3:0]   desc_we,
  output [31:0]  desc_addr,
  output [127:0] desc_wdata,
  output [3:0]   push,
  output [7:0]   push_index,
  output [27:0]  push_link,
  output [7:0]   push_slot,
  output [1:0]   ctx_ren,
  output [6:0]   ctx_raddr,
  input  [127:0] ctx_rdata,
  output [1:0]   ctx_wen,
  output [6:0]   ctx_waddr,
  output [127:0] ctx_wdata,
  output         idle
);

  reg          initialising;
  reg  [6:0]   init_counter;
  reg          dropped;
  reg          stage_valid;
  reg          forward;
  reg  [9:0]   last_buffer;
  reg  [127:0] stage_data;
  reg  [7:0]   stage_slot;
  reg  [1:0]   stage_initiator;
  reg  [15:0]  stage_sequence;
  wire         stage_clock;
  wire [7:0]   acc_slot;
  wire         out_of_range;
  wire         keep;
  wire [63:0]  context_word;
  wire [9:0]   tail;
  wire [63:0]  init_word0;
  wire [63:0]  init_word1;
  wire [63:0]  tail_word;

  // Initialisation pass over the context tables
  always @(posedge clk) begin
    if (!rst_n) begin
      initialising <= 1'b1;
      init_counter <= 7'd0;
    end else if (initialising) begin
      init_counter <= init_counter + 7'd1;
      if (init_counter == 7'd127) begin
        initialising <= 1'b0;
      end
    end
  end

  assign init_active  = initialising;
  assign init_done    = ~initialising;
  assign init_address = init_counter;

  // Read the tail, drop slots out of range
  assign acc_slot     = acc_data[7:0];
  assign out_of_range = {1'b0, acc_slot} >= DEST_SLOTS;
  assign keep         = acc_valid & ~out_of_range;
  assign ctx_ren      = {keep & acc_slot[0], keep & ~acc_slot[0]};
  assign ctx_raddr    = acc_slot[7:1];

  always @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      forward     <= 1'b0;
      dropped     <= 1'b0;
    end else begin
      stage_valid <= keep;
      forward     <= keep & stage_valid & (acc_slot == stage_slot);
      dropped     <= acc_valid & out_of_range;
    end
  end

  dcs_clock_gate u_stage_gate (
    .clk     (clk),
    .enable  (keep),
    .scan_en (scan_en),
    .gclk    (stage_clock)
  );

  always @(posedge stage_clock) begin
    stage_data      <= acc_data;
    stage_slot      <= acc_slot;
    stage_initiator <= acc_initiator;
    stage_sequence  <= acc_sequence;
  end

  assign ev_dropped  = dropped;
  assign write_valid = stage_valid;

  // Take the tail from the table or from the previous write
  assign context_word = stage_slot[0] ? ctx_rdata[127:64] : ctx_rdata[63:0];
  assign tail         = forward ? last_buffer : context_word[9:0];
  assign tail_bank    = tail[9:8];

  always @(posedge clk) begin
    if (stage_valid) begin
      last_buffer <= take_buffer;
    end
  end

  // Write the descriptor into the new buffer
  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
      assign desc_ce[bank]             = desc_read[bank] | taken[bank];
      assign desc_we[bank]             = taken[bank];
      assign desc_addr[8 * bank +: 8]  = desc_read[bank] ? desc_read_index : candidate_index[8 * bank +: 8];
      assign push[bank]                = stage_valid & (tail_bank == bank);
    end
  endgenerate

  assign desc_wdata = stage_data;

  // Queue the link of the old tail
  assign push_index = tail[7:0];
  assign push_link  = {stage_sequence, stage_initiator, take_buffer};
  assign push_slot  = stage_slot;

  // Write the new tail, or the anchors during initialisation
  assign init_word0 = {54'd0, init_counter[0], 1'b0, 2'b00, init_counter[6:1]};
  assign init_word1 = {54'd0, init_counter[0], 1'b1, 2'b00, init_counter[6:1]};
  assign tail_word  = {54'd0, take_buffer};

  assign ctx_wen   = {initialising | (stage_valid & stage_slot[0]), initialising | (stage_valid & ~stage_slot[0])};
  assign ctx_waddr = initialising ? init_counter : stage_slot[7:1];
  assign ctx_wdata = initialising ? {init_word1, init_word0} : {tail_word, tail_word};

  assign idle = ~acc_valid & ~stage_valid;

endmodule
