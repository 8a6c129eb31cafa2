// APB front end

module apb_frontend (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        core_ready,
  output logic        apb_request,
  output logic        held_write,
  output logic [11:0] held_address,
  output logic [31:0] held_wdata,
  input  logic        response_ack,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK,
    WAIT_RELEASE,
    COMPLETE
  } state_t;

  state_t state;
  logic   reset_sync_n;
  logic   ack_sync;
  logic   core_ready_sync;
  logic [32:0] response_seen;
  logic [32:0] response_before;
  logic [1:0]  history_valid;

  // Synchronize the reset and the core signals
  sync_2ff #(.WIDTH(1)) u_reset_sync (
    .clk (pclk),
    .d   (presetn),
    .q   (reset_sync_n)
  );

  sync_2ff #(.WIDTH(1)) u_ack_sync (
    .clk (pclk),
    .d   (response_ack),
    .q   (ack_sync)
  );

  sync_2ff #(.WIDTH(1)) u_ready_sync (
    .clk (pclk),
    .d   (core_ready),
    .q   (core_ready_sync)
  );

  // Hold the access for the core
  always_ff @(posedge pclk) begin
    if ((state == IDLE) & apb_psel & ~ack_sync) begin
      held_write <= apb_pwrite;
      held_address <= apb_paddr;
      held_wdata <= apb_pwdata;
    end
  end

  // Run the handshake
  // An access is taken in either phase, because the first one after an APB reset can arrive
  // while the synchronized reset is still held. It starts only once the acknowledge is low,
  // which also covers an acknowledge left over from an access cut by an APB reset.
  always_ff @(posedge pclk) begin
    if (~reset_sync_n) begin
      state <= IDLE;
      apb_request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (apb_psel & ~ack_sync & core_ready_sync) begin
            apb_request <= 1'b1;
            state <= WAIT_ACK;
          end else if (apb_psel & ~ack_sync) begin
            apb_pslverr <= 1'b1;
            apb_prdata <= '0;
            state <= WAIT_RELEASE;
          end
        end
        WAIT_ACK: begin
          if (ack_sync) begin
            apb_request <= 1'b0;
            apb_pslverr <= response_error;
            apb_prdata <= response_data;
            state <= WAIT_RELEASE;
          end else if (~core_ready_sync) begin
            apb_request <= 1'b0;
            apb_pslverr <= 1'b1;
            apb_prdata <= '0;
            state <= WAIT_RELEASE;
          end
        end
        WAIT_RELEASE: begin
          if (~ack_sync & apb_penable) begin
            apb_pready <= 1'b1;
            state <= COMPLETE;
          end
        end
        COMPLETE: begin
          apb_pready <= 1'b0;
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Check that the response holds behind the acknowledge
  // The response word crosses unsynchronized, so it must not change from before response_ack rises
  // until the front end has captured it, a core reset included. The first acknowledge flop can
  // catch response_ack two edges before ack_sync is high, hence two edges of history. Every flop
  // may start unknown, so the history counts from the release of presetn itself.
  always @(posedge pclk) begin
    response_seen <= {response_error, response_data};
    response_before <= response_seen;
    history_valid <= presetn ? {history_valid[0], 1'b1} : 2'b00;
    if (presetn && (history_valid == 2'b11) && reset_sync_n && ack_sync) begin
      assert ((response_seen == {response_error, response_data}) && (response_before == response_seen));
    end
  end

endmodule
