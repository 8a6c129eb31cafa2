// Register file model, 128 x 64, one read and one write port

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

  logic [63:0] memory [0:127];

  // Write under mask
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Count the first clock edges
  // Before the design's reset has reached the enables their flops hold power-up values, which
  // can collide. Collisions are reported only after that.
  logic [4:0] settle_count = '0;

  always @(posedge rclk) begin
    if (settle_count != 5'd31) begin
      settle_count <= settle_count + 5'd1;
    end
  end

  // Read, or return X when the same word is written
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && (waddr_in == raddr_in)) begin
        rdata_out <= 'x;
        if (settle_count == 5'd31) begin
          $error("fakeregfile_128x64 %m: read and write of word %0d in one cycle", raddr_in);
        end
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

endmodule
