// Initialization pass

module table_init (
  input  logic       clk,
  input  logic       rst,
  input  logic       write_grant,
  output logic       active,
  output logic [6:0] address,
  output logic       init_done
);

  // Clear one word of every macro a cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      address <= '0;
      init_done <= 1'b0;
    end else if (active && write_grant) begin
      address <= address + 7'd1;
      init_done <= address == 7'd127;
    end
  end

  assign active = !init_done;

endmodule
