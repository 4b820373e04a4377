// Slot scheduler

module dcs_scheduler #(
  parameter DEST_SLOTS = 256
) (
  input             clk,
  input             rst_n,
  input             scan_en,
  input             pick_enable,
  input             take,
  input      [3:0]  drain,
  input      [31:0] drain_slot,
  input             release_valid,
  input             release_ready,
  input      [7:0]  release_slot,
  output reg        winner_valid,
  output reg [7:0]  winner_slot,
  output            waiting
);

  wire [255:0] ready;
  wire [255:0] in_flight;
  wire [255:0] request;
  wire [255:0] upper;
  wire [255:0] upper_request;
  wire [255:0] first_all;
  wire [255:0] first_upper;
  wire [255:0] offset_choice;
  wire [255:0] winner_onehot;
  wire [63:0]  group_offset;
  wire [15:0]  group_any;
  wire [15:0]  group_upper_any;
  wire [15:0]  group_choice;
  wire [3:0]   offset_index;
  wire [7:0]   winner_index;
  wire         use_upper;
  wire         pick;
  reg  [15:0]  group_after;
  reg  [15:0]  group_at;
  reg  [15:0]  offset_after;

  wire [255:0] ready_set;
  wire [255:0] release_hit;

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

  function automatic [15:0] slot_group;
    input       hit;
    input [7:0] slot_number;
    begin
      slot_group = hit ? (16'd1 << slot_number[7:4]) : 16'd0;
    end
  endfunction

  function automatic [3:0] encode;
    input [15:0] onehot;
    begin
      encode = {|(onehot & 16'hFF00), |(onehot & 16'hF0F0), |(onehot & 16'hCCCC), |(onehot & 16'hAAAA)};
    end
  endfunction

  assign request       = ready & ~in_flight;
  assign upper_request = request & upper;

  // Split the search at the last winner, decoded when it was picked
  genvar group;
  genvar offset;
  generate
    for (group = 0; group < 16; group = group + 1) begin : g_group
      for (offset = 0; offset < 16; offset = offset + 1) begin : g_offset
        assign upper[16 * group + offset] = group_after[group] | (group_at[group] & offset_after[offset]);
      end

      assign group_any[group]            = |request[16 * group +: 16];
      assign group_upper_any[group]      = |upper_request[16 * group +: 16];
      assign first_all[16 * group +: 16]   = first_one(request[16 * group +: 16]);
      assign first_upper[16 * group +: 16] = first_one(upper_request[16 * group +: 16]);
    end
  endgenerate

  // Pick the group, then the slot inside it
  assign use_upper     = |group_upper_any;
  assign group_choice  = use_upper ? first_one(group_upper_any) : first_one(group_any);
  assign offset_choice = use_upper ? first_upper : first_all;

  generate
    for (group = 0; group < 16; group = group + 1) begin : g_choice
      assign winner_onehot[16 * group +: 16] = {16{group_choice[group]}} & offset_choice[16 * group +: 16];
      assign group_offset[4 * group +: 4]    = {4{group_choice[group]}} & encode(offset_choice[16 * group +: 16]);
    end
  endgenerate

  // Fold the per-group offsets
  genvar bit_number;
  generate
    for (bit_number = 0; bit_number < 4; bit_number = bit_number + 1) begin : g_fold
      wire [15:0] column;
      for (group = 0; group < 16; group = group + 1) begin : g_column
        assign column[group] = group_offset[4 * group + bit_number];
      end
      assign offset_index[bit_number] = |column;
    end
  endgenerate

  assign winner_index = {encode(group_choice), offset_index};
  assign pick         = pick_enable & (|group_any) & (~winner_valid | take);
  assign waiting      = |group_any;

  // Decode the bit updates
  assign ready_set = (drain[0] ? (256'd1 << drain_slot[7:0]) : 256'd0)
                   | (drain[1] ? (256'd1 << drain_slot[15:8]) : 256'd0)
                   | (drain[2] ? (256'd1 << drain_slot[23:16]) : 256'd0)
                   | (drain[3] ? (256'd1 << drain_slot[31:24]) : 256'd0)
                   | ((release_valid & release_ready) ? (256'd1 << release_slot) : 256'd0);
  assign release_hit = release_valid ? (256'd1 << release_slot) : 256'd0;

  // Gate each group of 16 slots
  // The group enable uses a request in the group in place of the pick, which resolves too
  // late in the cycle for a clock gate.
  wire [15:0] group_clock;
  wire [15:0] group_hit = slot_group(drain[0], drain_slot[7:0])
                        | slot_group(drain[1], drain_slot[15:8])
                        | slot_group(drain[2], drain_slot[23:16])
                        | slot_group(drain[3], drain_slot[31:24])
                        | slot_group(release_valid, release_slot);

  generate
    for (group = 0; group < 16; group = group + 1) begin : g_group_clock
      if (16 * group < DEST_SLOTS) begin : g_used
        wire group_enable = ~rst_n | group_hit[group] | (pick_enable & group_any[group]);

        dcs_clock_gate u_gate (
          .clk     (clk),
          .enable  (group_enable),
          .scan_en (scan_en),
          .gclk    (group_clock[group])
        );
      end else begin : g_unused
        assign group_clock[group] = 1'b0;
      end
    end
  endgenerate

  // Ready and in-flight bits of the slots in use, on their group's clock
  genvar slot;
  generate
    for (slot = 0; slot < 256; slot = slot + 1) begin : g_slot
      if (slot < DEST_SLOTS) begin : g_used
        reg ready_bit;
        reg flight_bit;

        // A set in the pick cycle wins, so a late link write is never lost
        always @(posedge group_clock[slot / 16]) begin
          if (!rst_n) begin
            ready_bit  <= 1'b0;
            flight_bit <= 1'b0;
          end else begin
            ready_bit  <= ready_set[slot] | (ready_bit & ~(pick & winner_onehot[slot]));
            flight_bit <= (pick & winner_onehot[slot]) | (flight_bit & ~release_hit[slot]);
          end
        end

        assign ready[slot]     = ready_bit;
        assign in_flight[slot] = flight_bit;
      end else begin : g_unused
        assign ready[slot]     = 1'b0;
        assign in_flight[slot] = 1'b0;
      end
    end
  endgenerate

  // Winner register, which also marks the rotation point
  integer position;
  always @(posedge clk) begin
    if (!rst_n) begin
      winner_valid <= 1'b0;
      winner_slot  <= 8'hFF;
      group_after  <= 16'h0000;
      group_at     <= 16'h8000;
      offset_after <= 16'h0000;
    end else if (pick) begin
      winner_valid <= 1'b1;
      winner_slot  <= winner_index;
      for (position = 0; position < 16; position = position + 1) begin
        group_after[position]  <= position > {28'd0, winner_index[7:4]};
        group_at[position]     <= position == {28'd0, winner_index[7:4]};
        offset_after[position] <= position > {28'd0, winner_index[3:0]};
      end
    end else if (take) begin
      winner_valid <= 1'b0;
    end
  end

endmodule
