// Descriptor bank simulation model

module fakeram_256x128 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [127:0] wd_in,
  output reg [127:0] rd_out
);

  reg [127:0] memory [0:255];

  integer index;

  // Stuck cell
  reg         stuck;
  reg [7:0]   stuck_address;
  reg [127:0] stuck_mask;
  reg [127:0] stuck_value;

  string      path;
  string      faults;
  integer     position;
  integer     entry_start;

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
        || address < 0 || address > 255 || bit_index < 0 || bit_index > 127 || value < 0 || value > 1) begin
      $error("%s: cannot read stuck cell %s", path, entry);
      return;
    end

    stuck         = 1'b1;
    stuck_address = address;
    stuck_mask    = 128'd1 << bit_index;
    stuck_value   = 128'(value) << bit_index;
    $display("%s: bit %0d of word %0d stuck at %0d", path, bit_index, address, value);
  endtask

  // Read the faults from +macro_stuck, a comma-separated list of entries.
  // An instance name also matches the end of a component of %m after an underscore, because
  // the flattened gate-level netlist renames u_link2.u_macro to u_u_link2.u_macro.
  initial begin
    stuck         = 1'b0;
    stuck_address = 8'd0;
    stuck_mask    = 128'd0;
    stuck_value   = 128'd0;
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
  function [127:0] read_word(input [7:0] address);
    begin
      read_word = memory[address];
      if (stuck && address == stuck_address)
        read_word = (read_word & ~stuck_mask) | stuck_value;
    end
  endfunction

  // Read the old word, replace it on a write
  always @(posedge clk) begin
    // Corrupt the array on an unknown enable or address
    if ((^ce_in) === 1'bx || (ce_in === 1'b1 && (^{we_in, addr_in}) === 1'bx)) begin
      for (index = 0; index < 256; index = index + 1)
        memory[index] <= {128{1'bx}};
      rd_out <= {128{1'bx}};
    end else if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= read_word(addr_in);
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule
