// Link write queue

module dcs_link_queue #(
  parameter DEPTH = 7
) (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         push,
  input  [7:0]  push_index,
  input  [27:0] push_link,
  input  [7:0]  push_slot,
  input         chase_read,
  input  [7:0]  chase_index,
  output [2:0]  free_entries,
  output        empty,
  output        ram_ce,
  output        ram_we,
  output [7:0]  ram_addr,
  output [31:0] ram_wdata,
  output        drain,
  output [7:0]  drain_index,
  output [7:0]  drain_slot
);

  localparam ENTRY_WIDTH = 44;

  reg  [2:0]             write_pointer;
  reg  [2:0]             read_pointer;
  reg  [2:0]             free_count;
  wire [ENTRY_WIDTH-1:0] entry [0:DEPTH-1];
  wire [ENTRY_WIDTH-1:0] head;
  wire                   holding;
  wire                   writing;
  reg                    drained;
  reg  [7:0]             drained_index;
  reg  [7:0]             drained_slot;

  // Entry registers
  genvar position;
  generate
    for (position = 0; position < DEPTH; position = position + 1) begin : g_entry
      reg  [ENTRY_WIDTH-1:0] word;
      wire                   entry_clock;

      dcs_clock_gate u_gate (
        .clk     (clk),
        .enable  (push && write_pointer == position),
        .scan_en (scan_en),
        .gclk    (entry_clock)
      );

      always @(posedge entry_clock) begin
        word <= {push_slot, push_link, push_index};
      end

      assign entry[position] = word;
    end
  endgenerate

  // Read the head without indexing past the last entry
  wire [ENTRY_WIDTH-1:0] head_terms [0:DEPTH];

  assign head_terms[0] = {ENTRY_WIDTH{1'b0}};

  generate
    for (position = 0; position < DEPTH; position = position + 1) begin : g_head
      assign head_terms[position + 1] = head_terms[position] | ({ENTRY_WIDTH{read_pointer == position}} & entry[position]);
    end
  endgenerate

  assign head    = head_terms[DEPTH];
  assign holding = free_count != DEPTH;
  assign empty   = ~holding;

  // Drain whenever the chase leaves the bank idle
  assign writing = holding & ~chase_read;

  // Announce a drained write one edge late, which only delays its linked and ready bits
  always @(posedge clk) begin
    if (!rst_n) begin
      drained <= 1'b0;
    end else begin
      drained <= writing;
    end
  end

  always @(posedge clk) begin
    if (writing) begin
      drained_index <= head[7:0];
      drained_slot  <= head[43:36];
    end
  end

  assign drain       = drained;
  assign drain_index = drained_index;
  assign drain_slot  = drained_slot;

  // Bank port
  assign ram_ce    = chase_read | holding;
  assign ram_we    = writing;
  assign ram_addr  = chase_read ? chase_index : head[7:0];
  assign ram_wdata = {4'b0000, head[35:8]};

  // Pointers and occupancy
  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      free_count    <= DEPTH;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == DEPTH - 1) ? 3'd0 : write_pointer + 3'd1;
      end
      if (writing) begin
        read_pointer <= (read_pointer == DEPTH - 1) ? 3'd0 : read_pointer + 3'd1;
      end
      if (push && !writing) begin
        free_count <= free_count - 3'd1;
      end else if (writing && !push) begin
        free_count <= free_count + 3'd1;
      end
    end
  end

  assign free_entries = free_count;

endmodule
