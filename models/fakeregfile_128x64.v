// Context table simulation model

module fakeregfile_128x64 (
  input             rclk,
  input             wclk,
  input             ren_in,
  input             wen_in,
  input      [6:0]  raddr_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  output reg [63:0] rdata_out
);

  reg [63:0] memory [0:127];

  integer read_index;
  integer write_index;

  // Stuck cell
  reg        stuck;
  reg [6:0]  stuck_address;
  reg [63:0] stuck_mask;
  reg [63:0] stuck_value;

  string     path;
  string     faults;
  integer    position;
  integer    entry_start;

  // Match a component of the path that is the name or ends in _name
  function automatic bit path_has(string name);
    string component;
    int start = 0;
    for (int character = 0; character <= path.len(); character++)
      if (character == path.len() || !(path[character] inside {["a":"z"], ["A":"Z"], ["0":"9"], "_", "$"})) begin
        component = path.substr(start, character - 1);
        if (component == name || (component.len() > name.len()
            && component.substr(component.len() - name.len() - 1, component.len() - 1) == {"_", name}))
          return 1;
        start = character + 1;
      end
    return 0;
  endfunction

  // Take one INSTANCE:ADDRESS:BIT:VALUE entry if it names this macro
  task automatic take_fault(string entry);
    int colon = 0;
    int address;
    int bit_index;
    int value;
    while (colon < entry.len() && entry[colon] != ":")
      colon++;

    if (colon == 0 || !path_has(entry.substr(0, colon - 1)))
      return;

    if ($sscanf(entry.substr(colon + 1, entry.len() - 1), "%d:%d:%d", address, bit_index, value) != 3
        || address < 0 || address > 127 || bit_index < 0 || bit_index > 63 || value < 0 || value > 1) begin
      $error("%s: cannot read stuck cell %s", path, entry);
      return;
    end

    stuck         = 1'b1;
    stuck_address = address;
    stuck_mask    = 64'd1 << bit_index;
    stuck_value   = 64'(value) << bit_index;
    $display("%s: bit %0d of word %0d stuck at %0d", path, bit_index, address, value);
  endtask

  // Read the faults from +macro_stuck, a comma-separated list of entries.
  // An instance name also matches the end of a component of %m after an underscore, because
  // the flattened gate-level netlist renames u_link2.u_macro to u_u_link2.u_macro.
  initial begin
    stuck         = 1'b0;
    stuck_address = 7'd0;
    stuck_mask    = 64'd0;
    stuck_value   = 64'd0;
    $sformat(path, "%m");
    if ($value$plusargs("macro_stuck=%s", faults)) begin
      entry_start = 0;
      for (position = 0; position <= faults.len(); position = position + 1)
        if (position == faults.len() || faults[position] == ",") begin
          take_fault(faults.substr(entry_start, position - 1));
          entry_start = position + 1;
        end
    end
  end

  // Apply the stuck cell to a read
  function [63:0] read_word(input [6:0] address);
    begin
      read_word = memory[address];
      if (stuck && address == stuck_address)
        read_word = (read_word & ~stuck_mask) | stuck_value;
    end
  endfunction

  // Return the old word on a same-edge write
  always @(posedge rclk) begin
    // Corrupt the array on an unknown enable or address
    if ((^ren_in) === 1'bx || (ren_in === 1'b1 && (^raddr_in) === 1'bx)) begin
      for (read_index = 0; read_index < 128; read_index = read_index + 1)
        memory[read_index] <= {64{1'bx}};
      rdata_out <= {64{1'bx}};
    end else if (ren_in) begin
      rdata_out <= read_word(raddr_in);
    end else begin
      rdata_out <= {64{1'bx}};
    end
  end

  // Write the masked bits
  always @(posedge wclk) begin
    if ((^wen_in) === 1'bx || (wen_in === 1'b1 && (^waddr_in) === 1'bx)) begin
      for (write_index = 0; write_index < 128; write_index = write_index + 1)
        memory[write_index] <= {64{1'bx}};
    end else if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
