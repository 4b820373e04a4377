// Link bank simulation model

module fakeram7_256x32 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [31:0]  wd_in,
  output reg [31:0]  rd_out
);

  reg [31:0] memory [0:255];

  integer index;

  // Read the old word, replace it on a write
  always @(posedge clk) begin
    // Corrupt the array on an unknown enable or address
    if ((^ce_in) === 1'bx || (ce_in === 1'b1 && (^{we_in, addr_in}) === 1'bx)) begin
      for (index = 0; index < 256; index = index + 1)
        memory[index] <= {32{1'bx}};
      rd_out <= {32{1'bx}};
    end else if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= {32{1'bx}};
    end
  end

endmodule
