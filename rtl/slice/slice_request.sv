// Request register

module slice_request (
  input  logic         clk,
  input  logic         rst,
  input  logic         req_valid,
  input  logic [127:0] req_data,
  output logic         request_valid,
  output logic [127:0] request_data
);

  // Ignore requests while in reset
  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= req_valid;
    end
  end

  // Capture request word
  always_ff @(posedge clk) begin
    request_data <= req_data;
  end

endmodule
