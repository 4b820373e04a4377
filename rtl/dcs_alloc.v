// Buffer allocator

module dcs_alloc #(
  parameter DEST_SLOTS = 256
) (
  input             clk,
  input             rst_n,
  input             scan_en,
  input             init_done,
  input             take_valid,
  input      [1:0]  tail_bank,
  input      [3:0]  exclude,
  input             release_valid,
  input      [9:0]  release_buffer,
  input             acc_valid,
  input      [11:0] queue_free,
  input             enqueue_idle,
  input             dequeue_idle,
  input             framer_idle,
  input             ingress_idle,
  output     [3:0]  taken,
  output     [9:0]  take_buffer,
  output     [31:0] candidate_index,
  output     [3:0]  candidate_present,
  output reg        accept_allow,
  output     [10:0] free_count,
  output reg        qm_empty
);

  localparam integer EMPTY_COUNT = 1024 - DEST_SLOTS;
  localparam [9:0]   EMPTY_FREE  = EMPTY_COUNT[9:0];

  reg  [1:0]  rotation;
  reg  [9:0]  total_free;
  reg  [9:0]  other_free [0:3];
  wire [3:0]  candidate_valid;
  wire [3:0]  allowed;
  wire [15:0] choice;
  wire [39:0] choice_buffer;
  wire [3:0]  select;
  wire [1:0]  pending;
  wire [9:0]  pending_buffers;
  wire [2:0]  pending_entries;
  wire        room;

  // Anchors of slots below DEST_SLOTS start in use
  function automatic [255:0] free_at_reset;
    input integer bank;
    integer index;
    begin
      for (index = 0; index < 256; index = index + 1) begin
        free_at_reset[index] = !(index < 64 && 4 * index + bank < DEST_SLOTS);
      end
    end
  endfunction

  function automatic [9:0] anchors_inside;
    input integer bank;
    integer slot;
    begin
      anchors_inside = 10'd0;
      for (slot = 0; slot < DEST_SLOTS; slot = slot + 1) begin
        if (slot % 4 == bank) begin
          anchors_inside = anchors_inside + 10'd1;
        end
      end
    end
  endfunction

  function automatic [3:0] first_from;
    input [3:0] bits;
    input [1:0] start;
    integer step;
    reg [1:0] position;
    reg found;
    begin
      first_from = 4'd0;
      found = 1'b0;
      for (step = 0; step < 4; step = step + 1) begin
        position = start + step[1:0];
        if (bits[position] && !found) begin
          first_from[position] = 1'b1;
          found = 1'b1;
        end
      end
    end
  endfunction

  function automatic [15:0] first_one;
    input [15:0] bits;
    integer k;
    reg seen;
    begin
      seen = 1'b0;
      for (k = 0; k < 16; k = k + 1) begin
        first_one[k] = bits[k] & ~seen;
        seen = seen | bits[k];
      end
    end
  endfunction

  function automatic [3:0] encode;
    input [15:0] onehot;
    begin
      encode = {|(onehot & 16'hFF00), |(onehot & 16'hF0F0), |(onehot & 16'hCCCC), |(onehot & 16'hAAAA)};
    end
  endfunction

  // Free bitmaps in gated words of 16, and candidates
  // The word enable uses the descriptor write in place of the take, which resolves too late
  // in the cycle for a clock gate.
  genvar bank;
  genvar group;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
      wire [255:0] free_bits;
      reg          candidate_ready;
      reg  [7:0]   candidate;
      wire [15:0]  group_any;
      wire [15:0]  group_first;
      wire [255:0] first_bits;
      wire [63:0]  group_offset;
      wire [3:0]   offset_index;
      wire [255:0] release_mask = (release_valid && release_buffer[9:8] == bank) ? (256'd1 << release_buffer[7:0]) : 256'd0;
      wire         bank_taken   = take_valid & select[bank];
      wire         load         = bank_taken | ~candidate_ready;
      wire         may_load     = take_valid | ~candidate_ready;
      wire [255:0] reset_bits   = free_at_reset(bank);

      // Find the lowest free buffer, in one-hot form and as an index
      for (group = 0; group < 16; group = group + 1) begin : g_group
        wire [15:0] lowest = first_one(free_bits[16 * group +: 16]);
        reg  [15:0] word_bits;
        wire        word_clock;
        wire        word_enable = ~rst_n
                                | (release_valid & (release_buffer[9:8] == bank) & (release_buffer[7:4] == group))
                                | (may_load & group_first[group]);

        assign group_any[group]           = |free_bits[16 * group +: 16];
        assign first_bits[16 * group +: 16] = {16{group_first[group]}} & lowest;
        assign group_offset[4 * group +: 4] = {4{group_first[group]}} & encode(lowest);

        dcs_clock_gate u_gate (
          .clk     (clk),
          .enable  (word_enable),
          .scan_en (scan_en),
          .gclk    (word_clock)
        );

        // The candidate leaves the bitmap when it is loaded, so the search never has to mask it
        always @(posedge word_clock) begin
          if (!rst_n) begin
            word_bits <= reset_bits[16 * group +: 16];
          end else begin
            word_bits <= (word_bits & ~(load ? first_bits[16 * group +: 16] : 16'd0)) | release_mask[16 * group +: 16];
          end
        end

        assign free_bits[16 * group +: 16] = word_bits;
      end

      assign group_first     = first_one(group_any);
      assign offset_index[0] = |(group_offset & {16{4'b0001}});
      assign offset_index[1] = |(group_offset & {16{4'b0010}});
      assign offset_index[2] = |(group_offset & {16{4'b0100}});
      assign offset_index[3] = |(group_offset & {16{4'b1000}});

      always @(posedge clk) begin
        if (!rst_n) begin
          candidate_ready <= 1'b0;
        end else if (load) begin
          candidate_ready <= |group_any;
        end
      end

      always @(posedge clk) begin
        if (load) begin
          candidate <= {encode(group_first), offset_index};
        end
      end

      assign candidate_valid[bank]          = candidate_ready;
      assign candidate_index[8 * bank +: 8] = candidate;
      assign taken[bank]                    = bank_taken;
    end
  endgenerate

  assign candidate_present = candidate_valid;

  // Precompute the choice for every tail bank
  assign allowed = candidate_valid & ~exclude;

  genvar tail;
  generate
    for (tail = 0; tail < 4; tail = tail + 1) begin : g_tail
      wire [3:0] preferred = allowed & ~(4'd1 << tail);
      wire [3:0] pick      = (|preferred) ? first_from(preferred, rotation) : first_from(allowed, rotation);
      wire [1:0] pick_bank = {pick[3] | pick[2], pick[3] | pick[1]};

      assign choice[4 * tail +: 4]         = pick;
      assign choice_buffer[10 * tail +: 10] = {pick_bank, candidate_index[8 * pick_bank +: 8]};
    end
  endgenerate

  // Resolve with the late tail bank
  assign select      = choice[4 * tail_bank +: 4];
  assign take_buffer = choice_buffer[10 * tail_bank +: 10];

  // Free counts for the worst-bank rule
  integer count_bank;
  always @(posedge clk) begin
    if (!rst_n) begin
      rotation   <= 2'd0;
      total_free <= EMPTY_FREE;
      for (count_bank = 0; count_bank < 4; count_bank = count_bank + 1) begin
        other_free[count_bank] <= EMPTY_FREE - 10'd256 + anchors_inside(count_bank);
      end
    end else begin
      if (take_valid) begin
        rotation <= rotation + 2'd1;
      end
      total_free <= total_free - {9'd0, take_valid} + {9'd0, release_valid};
      for (count_bank = 0; count_bank < 4; count_bank = count_bank + 1) begin
        other_free[count_bank] <= other_free[count_bank]
                                - {9'd0, take_valid & ~select[count_bank]}
                                + {9'd0, release_valid & (release_buffer[9:8] != count_bank[1:0])};
      end
    end
  end

  // Grant a credit only when every accepted descriptor still finds room
  assign pending = {1'b0, take_valid} + {1'b0, acc_valid} + {1'b0, accept_allow};

  assign pending_buffers = {8'd0, pending};
  assign pending_entries = {1'b0, pending};

  assign room = (other_free[0] > pending_buffers) & (other_free[1] > pending_buffers)
              & (other_free[2] > pending_buffers) & (other_free[3] > pending_buffers)
              & (queue_free[2:0] > pending_entries) & (queue_free[5:3] > pending_entries)
              & (queue_free[8:6] > pending_entries) & (queue_free[11:9] > pending_entries);

  always @(posedge clk) begin
    if (!rst_n) begin
      accept_allow <= 1'b0;
      qm_empty     <= 1'b0;
    end else begin
      accept_allow <= init_done & room;
      qm_empty     <= init_done & ingress_idle & enqueue_idle & dequeue_idle & framer_idle & (total_free == EMPTY_FREE);
    end
  end

  assign free_count = {1'b0, total_free};

endmodule
