// Initiator ingress and arbiter

module dcs_ingress (
  input          clk,
  input          rst_n,
  input          port_open,
  input  [3:0]   init_valid,
  output [3:0]   init_ready,
  input  [511:0] init_data,
  input          accept_allow,
  output         acc_valid,
  output [127:0] acc_data,
  output [1:0]   acc_initiator,
  output [15:0]  acc_sequence,
  output         skid_empty,
  input          scan_en
);

  wire [3:0]   ready;
  wire [3:0]   push;
  wire [3:0]   head_valid;
  wire [511:0] head_data;
  wire [63:0]  sequence_count;
  wire [3:0]   held;

  wire [3:0]   request;
  wire [3:0]   upper_request;
  wire [3:0]   pick_from;
  wire [3:0]   grant;
  wire         grant_any;

  reg  [3:0]   priority_mask;
  reg  [127:0] selected_data;
  reg  [15:0]  selected_sequence;

  reg          valid_q;
  reg  [127:0] data_q;
  reg  [1:0]   initiator_q;
  reg  [15:0]  sequence_q;

  wire         payload_clock;

  integer      port_index;

  // Close every port in reset and until the queue manager opens them
  assign init_ready = ready & {4{port_open & rst_n}};
  assign push       = init_valid & init_ready;

  genvar port;
  generate
    for (port = 0; port < 4; port = port + 1) begin : g_port
      reg  [1:0]   entry_valid;
      reg          write_pointer;
      reg          read_pointer;
      reg          not_full;
      reg  [15:0]  count;
      reg  [127:0] entry0_data;
      reg  [127:0] entry1_data;
      wire [1:0]   load;
      wire [1:0]   unload;
      wire [1:0]   entry_valid_next;
      wire         entry0_clock;
      wire         entry1_clock;

      // Fill the entry at the write pointer, drain the one at the read pointer
      assign load[0]          = push[port] & ~write_pointer;
      assign load[1]          = push[port] & write_pointer;
      assign unload[0]        = grant[port] & ~read_pointer;
      assign unload[1]        = grant[port] & read_pointer;
      assign entry_valid_next = (entry_valid | load) & ~unload;

      always @(posedge clk) begin
        if (!rst_n) begin
          entry_valid   <= 2'b00;
          write_pointer <= 1'b0;
          read_pointer  <= 1'b0;
          not_full      <= 1'b0;
        end else begin
          entry_valid   <= entry_valid_next;
          write_pointer <= write_pointer ^ push[port];
          read_pointer  <= read_pointer ^ grant[port];
          not_full      <= ~&entry_valid_next;
        end
      end

      // Clock each entry only when it is filled
      dcs_clock_gate u_entry0_gate (
        .clk     (clk),
        .enable  (load[0]),
        .scan_en (scan_en),
        .gclk    (entry0_clock)
      );

      dcs_clock_gate u_entry1_gate (
        .clk     (clk),
        .enable  (load[1]),
        .scan_en (scan_en),
        .gclk    (entry1_clock)
      );

      always @(posedge entry0_clock) begin
        entry0_data <= init_data[port*128 +: 128];
      end

      always @(posedge entry1_clock) begin
        entry1_data <= init_data[port*128 +: 128];
      end

      // Count every accepted descriptor, dropped ones included
      always @(posedge clk) begin
        if (!rst_n)
          count <= 16'd0;
        else if (grant[port])
          count <= count + 16'd1;
      end

      assign ready[port]                    = not_full;
      assign held[port]                     = |entry_valid;
      assign head_valid[port]               = read_pointer ? entry_valid[1] : entry_valid[0];
      assign head_data[port*128 +: 128]     = read_pointer ? entry1_data : entry0_data;
      assign sequence_count[port*16 +: 16]  = count;
    end
  endgenerate

  // Start the rotation after the last winner
  assign request       = head_valid & {4{accept_allow}};
  assign upper_request = request & priority_mask;
  assign pick_from     = (|upper_request) ? upper_request : request;

  // Isolate the lowest remaining request
  assign grant     = pick_from & ~(pick_from - 4'd1);
  assign grant_any = |request;

  always @(posedge clk) begin
    if (!rst_n)
      priority_mask <= 4'b1111;
    else if (grant_any)
      priority_mask <= ~(grant | (grant - 4'd1));
  end

  // Select the winner's head and sequence number
  always @(*) begin
    selected_data     = 128'd0;
    selected_sequence = 16'd0;
    for (port_index = 0; port_index < 4; port_index = port_index + 1) begin
      if (grant[port_index]) begin
        selected_data     = selected_data | head_data[port_index*128 +: 128];
        selected_sequence = selected_sequence | sequence_count[port_index*16 +: 16];
      end
    end
  end

  // Register the accepted descriptor
  always @(posedge clk) begin
    if (!rst_n)
      valid_q <= 1'b0;
    else
      valid_q <= grant_any;
  end

  dcs_clock_gate u_payload_gate (
    .clk     (clk),
    .enable  (grant_any),
    .scan_en (scan_en),
    .gclk    (payload_clock)
  );

  always @(posedge payload_clock) begin
    data_q      <= selected_data;
    initiator_q <= {grant[3] | grant[2], grant[3] | grant[1]};
    sequence_q  <= selected_sequence;
  end

  assign skid_empty = ~|held;

  assign acc_valid     = valid_q;
  assign acc_data      = data_q;
  assign acc_initiator = initiator_q;
  assign acc_sequence  = sequence_q;

endmodule
