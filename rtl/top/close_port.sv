// Close-event port

module close_port (
  input  logic           clk,
  input  logic           core_reset,
  input  logic           core_ready,
  input  logic           close_valid,
  input  logic [31:0]    close_data,
  output logic           close_ready,
  output logic [3:0]     lane_valid,
  output logic [3:0][5:0] lane_version
);

  assign close_ready = core_ready;

  // Capture the lanes of an accepted transfer
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (core_reset) begin
        lane_valid[k] <= 1'b0;
      end else begin
        lane_valid[k] <= close_valid & core_ready & close_data[8*k+7];
      end
      lane_version[k] <= close_data[8*k +: 6];
    end
  end

endmodule
