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

  // Return the old word on a same-edge write
  always @(posedge rclk) begin
    // Corrupt the array on an unknown enable or address
    if ((^ren_in) === 1'bx || (ren_in === 1'b1 && (^raddr_in) === 1'bx)) begin
      for (read_index = 0; read_index < 128; read_index = read_index + 1)
        memory[read_index] <= {64{1'bx}};
      rdata_out <= {64{1'bx}};
    end else if (ren_in) begin
      rdata_out <= memory[raddr_in];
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
