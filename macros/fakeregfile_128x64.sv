// Behavioural model of the kit's 128x64 two-port register file
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  localparam logic [63:0] CollisionFlip = 64'h0000_0006_0000_0006;

  logic [63:0] memory [128];

  // bitwise masked write
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // The real array gives undefined data when one edge reads and writes the same
  // word. We return the stored word with bits 1, 2, 33 and 34 flipped instead:
  // the parity of each 32-bit entry holds, so only a scoreboard can see it.
  // A write edge counts as the same edge when wclk is high as rclk rises.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wclk && wen_in && waddr_in == raddr_in) begin
        rdata_out <= memory[raddr_in] ^ CollisionFlip;
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

endmodule
