// Result registers

module result_registers (
  input  logic            clk,
  input  logic [7:0]      slice_valid,
  input  logic [7:0][31:0] slice_data,
  output logic [7:0]      result_valid,
  output logic [7:0][31:0] result_data
);

  // Register every pipeline once
  always_ff @(posedge clk) begin
    result_valid <= slice_valid;
    result_data  <= slice_data;
  end

endmodule
