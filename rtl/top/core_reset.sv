// Core reset and ready

module core_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] init_done,
  output logic       core_reset,
  output logic       core_ready
);

  logic       reset_sync_n;
  logic [1:0] reset_history;

  // Synchronize the pin
  sync_2ff #(.WIDTH(1)) u_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (reset_sync_n)
  );

  // Register the reset for the top and the slices
  always_ff @(posedge clk) begin
    core_reset <= ~reset_sync_n;
  end

  // Remember the last two reset cycles
  always_ff @(posedge clk) begin
    reset_history <= {reset_history[0], core_reset};
  end

  // Declare the core ready
  // The slices see the reset one register later and clear init_done one edge after that, so
  // init_done is trusted only two cycles after the reset has ended, even for a one-cycle reset.
  always_ff @(posedge clk) begin
    core_ready <= reset_sync_n & ~core_reset & ~(|reset_history) & (&init_done);
  end

endmodule
