// Two-flop synchroniser

module dcs_sync #(
  parameter WIDTH       = 1,
  parameter ASYNC_RESET = 0,
  parameter RESET_VALUE = 0
) (
  input              clk,
  input              rst_n,
  input  [WIDTH-1:0] d,
  output [WIDTH-1:0] q
);

  localparam [WIDTH-1:0] RESET_WORD = RESET_VALUE;

  reg [WIDTH-1:0] stage1;
  reg [WIDTH-1:0] stage2;

  generate
    // Asynchronous clear for the unscanned test clock domain
    if (ASYNC_RESET) begin : g_async
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          stage1 <= RESET_WORD;
          stage2 <= RESET_WORD;
        end else begin
          stage1 <= d;
          stage2 <= stage1;
        end
      end
    end else begin : g_sync
      always @(posedge clk) begin
        if (!rst_n) begin
          stage1 <= RESET_WORD;
          stage2 <= RESET_WORD;
        end else begin
          stage1 <= d;
          stage2 <= stage1;
        end
      end
    end
  endgenerate

  assign q = stage2;

endmodule
