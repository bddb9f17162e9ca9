// ============================================================================
// reset_sync.sv  --  reset synchronizer with scan bypass
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic bypass,
  output logic rst_sync_n
);

  (* async_reg = "true" *) logic stage;
  (* async_reg = "true" *) logic released;

  // Asynchronous assert, release after two clock edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage    <= 1'b0;
      released <= 1'b0;
    end else begin
      stage    <= 1'b1;
      released <= stage;
    end
  end

  // Scan shift passes the pin straight through so the chain flops stay controllable
  assign rst_sync_n = bypass ? rst_n : released;

endmodule
