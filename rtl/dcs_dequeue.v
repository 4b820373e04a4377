// Dequeue pointer chase

module dcs_dequeue (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          init_active,
  input  [6:0]   init_address,
  input          egress_enable,
  input          winner_valid,
  input  [7:0]   winner_slot,
  input          slot_waiting,
  output         take,
  output         release_valid,
  output         release_ready,
  output [7:0]   release_slot,
  output [1:0]   ctx_ren,
  output [6:0]   ctx_raddr,
  input  [127:0] ctx_rdata,
  output [1:0]   ctx_wen,
  output [6:0]   ctx_waddr,
  output [127:0] ctx_wdata,
  input  [127:0] link_rdata,
  output [3:0]   chase_read,
  output [31:0]  chase_index,
  input  [3:0]   queue_empty,
  input  [3:0]   drain,
  input  [31:0]  drain_index,
  input  [3:0]   taken,
  input  [31:0]  candidate_index,
  input  [3:0]   candidate_present,
  input          take_write,
  output [3:0]   desc_read,
  output [7:0]   desc_read_index,
  output         free_valid,
  output [9:0]   free_buffer,
  input          hold,
  output         token_valid,
  output         beat_valid,
  output         beat_header,
  output         beat_last,
  output [3:0]   beat_bank,
  output [7:0]   beat_slot,
  output [1:0]   beat_initiator,
  output [15:0]  beat_sequence,
  output [15:0]  beat_connect,
  output [15:0]  beat_count,
  output         idle
);

  // Context fetch and next batch
  reg          fetch_valid;
  reg  [7:0]   fetch_slot;
  reg          next_valid;
  reg  [7:0]   next_slot;
  reg  [9:0]   next_anchor;
  reg  [15:0]  next_count;
  reg  [15:0]  next_connect;
  wire         next_clock;
  wire [63:0]  fetch_word;

  // Chase token: the buffer whose link was read in the previous cycle
  reg          token_present;
  reg          token_header;
  reg          token_penultimate;
  reg          token_final;
  reg  [4:0]   token_index;
  reg  [9:0]   token_buffer;
  reg  [3:0]   token_bank;
  reg  [3:0]   token_read_bank;
  reg  [1:0]   token_initiator;
  reg  [15:0]  token_sequence;
  reg          token_stale;

  // Batch in progress
  reg  [7:0]   current_slot;
  reg  [15:0]  current_count;
  reg  [15:0]  current_connect;

  // Beat to the framer
  reg          beat_present;
  reg          beat_is_header;
  reg          beat_is_last;
  reg  [3:0]   beat_bank_select;
  reg  [7:0]   beat_slot_number;
  reg  [1:0]   beat_initiator_number;
  reg  [15:0]  beat_sequence_number;
  reg  [15:0]  beat_connect_number;
  reg  [15:0]  beat_count_number;
  wire         beat_clock;

  // Buffer release and context write-back
  reg          releasing;
  reg  [9:0]   released_buffer;
  reg          write_back;
  reg          finish_valid;
  reg          finish_ready;
  reg  [7:0]   finish_slot;
  reg  [9:0]   finish_anchor;
  reg  [15:0]  finish_count;
  reg  [15:0]  finish_connect;

  wire [1023:0] linked;
  wire          token_linked;
  wire [31:0]   link_word;
  wire [9:0]    successor;
  wire          advance;
  wire          follow;
  wire          speculate;
  wire          slot_free;
  wire          start_next;
  wire          stay;
  wire          continue_slot;
  wire          reread;
  wire          leave;
  wire          empty_pick;
  wire          fixed_read;
  wire [9:0]    fixed_buffer;
  wire [63:0]   finish_word;
  wire [63:0]   init_word0;
  wire [63:0]   init_word1;

  // Linked bitmap in gated words of 16
  // The word enable uses the descriptor write and the bank's candidate in place of the take,
  // which resolves too late in the cycle for a clock gate.
  genvar bank;
  genvar word;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_linked
      wire [255:0] bits;
      wire [255:0] set_mask   = drain[bank] ? (256'd1 << drain_index[8 * bank +: 8]) : 256'd0;
      wire [255:0] clear_mask = taken[bank] ? (256'd1 << candidate_index[8 * bank +: 8]) : 256'd0;

      for (word = 0; word < 16; word = word + 1) begin : g_word
        reg  [15:0] word_bits;
        wire        word_clock;
        wire        word_enable = ~rst_n
                                | (drain[bank] & (drain_index[8 * bank + 4 +: 4] == word))
                                | (take_write & candidate_present[bank] & (candidate_index[8 * bank + 4 +: 4] == word));

        dcs_clock_gate u_gate (
          .clk     (clk),
          .enable  (word_enable),
          .scan_en (scan_en),
          .gclk    (word_clock)
        );

        always @(posedge word_clock) begin
          if (!rst_n) begin
            word_bits <= 16'd0;
          end else begin
            word_bits <= (word_bits & ~clear_mask[16 * word +: 16]) | set_mask[16 * word +: 16];
          end
        end

        assign bits[16 * word +: 16] = word_bits;
      end

      assign linked[256 * bank +: 256] = bits;
    end
  endgenerate

  assign token_linked = linked[token_buffer];

  // Link read data of the token
  assign link_word = ({32{token_bank[0]}} & link_rdata[31:0])
                   | ({32{token_bank[1]}} & link_rdata[63:32])
                   | ({32{token_bank[2]}} & link_rdata[95:64])
                   | ({32{token_bank[3]}} & link_rdata[127:96]);
  assign successor = link_word[9:0];

  // Chase decisions
  assign advance       = token_present & ~hold & ~token_stale;
  assign follow        = advance & token_linked & ~token_final;
  assign speculate     = follow & ~token_penultimate;
  assign slot_free     = ~token_present | (advance & token_final);
  assign start_next    = slot_free & next_valid & egress_enable;
  assign stay          = advance & token_final & ~next_valid & ~fetch_valid & ~winner_valid & ~slot_waiting & egress_enable;
  assign continue_slot = stay & token_linked;
  assign reread        = token_present & ~token_final & ((~hold & token_stale) | (hold & |(queue_empty & token_bank)));
  assign leave         = advance & ~token_header & (~token_linked | (token_final & ~stay));
  assign empty_pick    = advance & token_header & ~token_linked;

  // Link bank reads, speculative ones gated by the linked bit so that no unknown address is ever read
  assign fixed_read   = start_next | stay | reread;
  assign fixed_buffer = start_next ? next_anchor : token_buffer;

  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_chase
      wire speculative_hit = speculate & (successor[9:8] == bank);
      wire fixed_hit       = fixed_read & (fixed_buffer[9:8] == bank);

      assign chase_read[bank]            = speculative_hit | fixed_hit;
      assign chase_index[8 * bank +: 8]  = speculative_hit ? successor[7:0] : fixed_buffer[7:0];
    end
  endgenerate

  // Token register
  always @(posedge clk) begin
    if (!rst_n) begin
      token_present     <= 1'b0;
      token_header      <= 1'b0;
      token_penultimate <= 1'b0;
      token_final       <= 1'b0;
      token_index       <= 5'd0;
      token_read_bank   <= 4'd0;
    end else if (follow) begin
      token_present     <= 1'b1;
      token_header      <= 1'b0;
      token_penultimate <= token_index == 5'd14;
      token_final       <= token_penultimate;
      token_index       <= token_index + 5'd1;
      token_read_bank   <= 4'd1 << successor[9:8];
    end else if (start_next || continue_slot) begin
      token_present     <= 1'b1;
      token_header      <= 1'b1;
      token_penultimate <= 1'b0;
      token_final       <= 1'b0;
      token_index       <= 5'd0;
      token_read_bank   <= 4'd0;
    end else if (advance) begin
      token_present     <= 1'b0;
      token_read_bank   <= 4'd0;
    end
  end

  // Keep a held token's link data fresh only while its bank has no queued write, so the queue can drain
  always @(posedge clk) begin
    if (!rst_n) begin
      token_stale <= 1'b0;
    end else if (follow || start_next || continue_slot) begin
      token_stale <= 1'b0;
    end else if (token_present && !token_final && !advance) begin
      token_stale <= ~reread;
    end
  end

  always @(posedge clk) begin
    if (follow) begin
      token_buffer    <= successor;
      token_bank      <= 4'd1 << successor[9:8];
      token_initiator <= link_word[11:10];
      token_sequence  <= link_word[27:12];
    end else if (start_next) begin
      token_buffer    <= next_anchor;
      token_bank      <= 4'd1 << next_anchor[9:8];
    end
  end

  assign token_valid = token_present;

  // Fetch the context of the winner
  assign take      = winner_valid & ~fetch_valid & (~next_valid | start_next);
  assign ctx_ren   = {take & winner_slot[0], take & ~winner_slot[0]};
  assign ctx_raddr = winner_slot[7:1];

  always @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= take;
    end
  end

  always @(posedge clk) begin
    if (take) begin
      fetch_slot <= winner_slot;
    end
  end

  assign fetch_word = fetch_slot[0] ? ctx_rdata[127:64] : ctx_rdata[63:0];

  // Hold the fetched context until the chase is free
  always @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (fetch_valid) begin
      next_valid <= 1'b1;
    end else if (start_next) begin
      next_valid <= 1'b0;
    end
  end

  dcs_clock_gate u_next_gate (
    .clk     (clk),
    .enable  (fetch_valid),
    .scan_en (scan_en),
    .gclk    (next_clock)
  );

  always @(posedge next_clock) begin
    next_slot    <= fetch_slot;
    next_anchor  <= fetch_word[9:0];
    next_count   <= fetch_word[25:10];
    next_connect <= fetch_word[41:26];
  end

  // Batch registers, carried over on a same-slot continuation
  always @(posedge clk) begin
    if (start_next) begin
      current_slot    <= next_slot;
      current_count   <= next_count;
      current_connect <= next_connect;
    end else if (continue_slot) begin
      current_count   <= current_count + 16'd16;
      current_connect <= current_connect + 16'd1;
    end
  end

  // Descriptor read, which also keeps the enqueue out of this bank
  assign desc_read       = token_read_bank & {4{~hold & ~token_stale}};
  assign desc_read_index = token_buffer[7:0];

  // Pass the token to the framer
  always @(posedge clk) begin
    if (!rst_n) begin
      beat_present   <= 1'b0;
      beat_is_header <= 1'b0;
      beat_is_last   <= 1'b0;
    end else begin
      beat_present   <= advance & (~token_header | token_linked);
      beat_is_header <= token_header;
      beat_is_last   <= ~token_header & (token_final | ~token_linked);
    end
  end

  dcs_clock_gate u_beat_gate (
    .clk     (clk),
    .enable  (advance),
    .scan_en (scan_en),
    .gclk    (beat_clock)
  );

  always @(posedge beat_clock) begin
    beat_bank_select      <= token_bank;
    beat_slot_number      <= current_slot;
    beat_initiator_number <= token_initiator;
    beat_sequence_number  <= token_sequence;
    beat_connect_number   <= current_connect;
    beat_count_number     <= current_count;
  end

  assign beat_valid     = beat_present;
  assign beat_header    = beat_is_header;
  assign beat_last      = beat_is_last;
  assign beat_bank      = beat_bank_select;
  assign beat_slot      = beat_slot_number;
  assign beat_initiator = beat_initiator_number;
  assign beat_sequence  = beat_sequence_number;
  assign beat_connect   = beat_connect_number;
  assign beat_count     = beat_count_number;

  // Free every buffer that the chase has passed
  always @(posedge clk) begin
    if (!rst_n) begin
      releasing <= 1'b0;
    end else begin
      releasing <= advance & token_linked & ~token_final;
    end
  end

  always @(posedge clk) begin
    released_buffer <= token_buffer;
  end

  assign free_valid  = releasing;
  assign free_buffer = released_buffer;

  // Write back at the end of a batch and release the slot on the same edge
  always @(posedge clk) begin
    if (!rst_n) begin
      write_back   <= 1'b0;
      finish_valid <= 1'b0;
      finish_ready <= 1'b0;
    end else begin
      write_back   <= leave;
      finish_valid <= leave | empty_pick;
      finish_ready <= leave & token_linked;
    end
  end

  always @(posedge clk) begin
    if (leave || empty_pick) begin
      finish_slot    <= current_slot;
      finish_anchor  <= token_buffer;
      finish_count   <= current_count + {11'd0, token_index};
      finish_connect <= current_connect + 16'd1;
    end
  end

  assign release_valid = finish_valid;
  assign release_ready = finish_ready;
  assign release_slot  = finish_slot;

  // Context write port, shared with the initialisation pass
  assign finish_word = {22'd0, finish_connect, finish_count, finish_anchor};
  assign init_word0  = {54'd0, init_address[0], 1'b0, 2'b00, init_address[6:1]};
  assign init_word1  = {54'd0, init_address[0], 1'b1, 2'b00, init_address[6:1]};

  assign ctx_wen   = {init_active | (write_back & finish_slot[0]), init_active | (write_back & ~finish_slot[0])};
  assign ctx_waddr = init_active ? init_address : finish_slot[7:1];
  assign ctx_wdata = init_active ? {init_word1, init_word0} : {finish_word, finish_word};

  assign idle = ~token_present & ~beat_present & ~releasing;

endmodule
