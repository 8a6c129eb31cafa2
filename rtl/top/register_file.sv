// Core-side register file

module register_file
  import transit_pkg::*;
(
  input  logic             clk,
  input  logic             core_reset,
  input  logic             core_ready,
  input  logic             apb_request,
  input  logic             held_write,
  input  logic [11:0]      held_address,
  input  logic [31:0]      held_wdata,
  output logic             response_ack,
  output logic [31:0]      response_data,
  output logic             response_error,
  input  logic [5:0]       version,
  input  logic [5:0]       oldest,
  input  logic             wrapped,
  input  logic             version_free,
  output logic             publish,
  output logic             bucket_valid,
  output logic [7:0]       bucket_index,
  output logic [11:0]      bucket_current,
  output logic [11:0]      bucket_previous,
  output logic [5:0]       bucket_stamp,
  output logic             bucket_differs,
  output logic             lookup_request,
  input  logic             lookup_transition,
  output logic [5:0]       count_select,
  input  logic [23:0]      read_count,
  output logic [3:0]       stat_select,
  input  logic [7:0][31:0] stat_data,
  input  logic             not_live_error,
  input  logic             underflow_error,
  input  logic             saturate_error,
  output logic             scrub_enable,
  output logic [7:0]       inject_mask,
  output logic [2:0]       inject_target,
  output logic             inject_enable
);

  localparam logic [31:0] IDENTITY = 32'h54450100;
  localparam logic [2:0]  ACCESS_WAIT = 3'd4;
  localparam logic [2:0]  MONITOR_SETTLE = 3'd6;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    EXECUTE,
    ACK
  } state_t;

  state_t          state;
  logic            request_sync;
  logic            request_armed;
  logic [2:0]      wait_count;
  logic            access_write;
  logic [11:0]     access_address;
  logic [31:0]     access_data;
  logic            select_id;
  logic            select_control;
  logic            select_status;
  logic            select_version;
  logic            select_publish;
  logic            select_bucket;
  logic            select_errors;
  logic            select_inject;
  logic            select_count;
  logic            select_stat;
  logic            read_legal;
  logic            write_legal;
  logic            refused;
  logic [31:0]     read_value;
  logic [3:0]      errors;
  logic [3:0]      error_set;
  logic [2:0]      monitor_count;
  logic [7:0][7:0] parity_seen;
  logic [7:0]      parity_moved;
  logic            parity_change;

  // Synchronize the request
  sync_2ff #(.WIDTH(1)) u_request_sync (
    .clk (clk),
    .d   (apb_request),
    .q   (request_sync)
  );

  // Decode the held access
  always_comb begin
    select_id = (access_address == 12'h000);
    select_control = (access_address == 12'h004);
    select_status = (access_address == 12'h008);
    select_version = (access_address == 12'h00C);
    select_publish = (access_address == 12'h010);
    select_bucket = (access_address == 12'h014);
    select_errors = (access_address == 12'h018);
    select_inject = (access_address == 12'h01C);
    select_count = (access_address[11:8] == 4'h1) & (access_address[1:0] == 2'b00);
    select_stat = (access_address[11:9] == 3'b010) & (access_address[1:0] == 2'b00)
                & (access_address[5:2] < 4'(STAT_COUNT));
    read_legal = select_id | select_control | select_status | select_version | select_errors
               | select_inject | select_count | select_stat;
    write_legal = select_control | select_publish | select_bucket | select_errors | select_inject;
    refused = (select_publish & ~version_free) | (select_bucket & lookup_transition);
  end

  // Point the shared reads at the access
  assign count_select = access_address[7:2];
  assign lookup_request = (state != IDLE) & select_bucket;
  assign stat_select = ((state != IDLE) & select_stat) ? access_address[5:2] : 4'(STAT_PARITY_ERRORS);

  // Form the read data
  always_comb begin
    read_value = '0;
    if (select_id) begin
      read_value = IDENTITY;
    end
    if (select_control) begin
      read_value[0] = scrub_enable;
    end
    if (select_status) begin
      read_value[2:0] = {wrapped, version_free, core_ready};
    end
    if (select_version) begin
      read_value[5:0] = version;
      read_value[13:8] = oldest;
    end
    if (select_errors) begin
      read_value[3:0] = errors;
    end
    if (select_inject) begin
      read_value[7:0] = inject_mask;
      read_value[10:8] = inject_target;
      read_value[16] = inject_enable;
    end
    if (select_count) begin
      read_value[23:0] = read_count;
    end
    if (select_stat) begin
      read_value = stat_data[access_address[8:6]];
    end
  end

  // Run the access
  // The register file takes a request only once it has seen the request line low while the core
  // is ready. The front end raises its request on a copy of core_ready that is two to three pclk
  // edges old, so a request can arrive during a core reset or the initialization pass; it is
  // never armed, and the front end ends that access with PSLVERR once its copy falls.
  // A core reset clears the acknowledge but leaves the response word and its error bit as they
  // are: the front end may be capturing them behind its synchronized acknowledge, so they change
  // only in EXECUTE, which runs before the acknowledge rises.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      state <= IDLE;
      request_armed <= 1'b0;
      response_ack <= 1'b0;
      publish <= 1'b0;
      bucket_valid <= 1'b0;
    end else begin
      publish <= 1'b0;
      bucket_valid <= 1'b0;
      if (~core_ready) begin
        request_armed <= 1'b0;
      end else if (~request_sync) begin
        request_armed <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (request_sync & request_armed) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (~request_sync) begin
            state <= IDLE;
          end else if (wait_count == '0) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (~request_sync) begin
            state <= IDLE;
          end else begin
            if (access_write) begin
              response_data <= '0;
              response_error <= ~write_legal | refused;
              publish <= select_publish & version_free;
              bucket_valid <= select_bucket & ~lookup_transition;
            end else begin
              response_data <= read_legal ? read_value : '0;
              response_error <= ~read_legal;
            end
            state <= ACK;
          end
        end
        ACK: begin
          response_ack <= request_sync;
          if (~request_sync) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Capture the held words
  always_ff @(posedge clk) begin
    if ((state == IDLE) & request_sync & request_armed) begin
      access_write <= held_write;
      access_address <= held_address;
      access_data <= held_wdata;
    end
  end

  // Count the access wait
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      wait_count <= ACCESS_WAIT;
    end else if (wait_count != '0) begin
      wait_count <= wait_count - 3'd1;
    end
  end

  // Form the bucket write
  assign bucket_index = access_data[31:24];
  assign bucket_current = access_data[11:0];
  assign bucket_previous = access_data[23:12];

  // Register the stamp and the differs flag with the write strobe
  // They fan out to all 256 shadow rows, so they start from flops rather than from V's adder.
  always_ff @(posedge clk) begin
    if ((state == EXECUTE) & access_write) begin
      bucket_stamp <= version + 6'd1;
      bucket_differs <= (access_data[11:0] != access_data[23:12]);
    end
  end

  // Write the control registers
  always_ff @(posedge clk) begin
    if (core_reset) begin
      scrub_enable <= 1'b1;
      inject_mask <= '0;
      inject_target <= '0;
      inject_enable <= 1'b0;
    end else if ((state == EXECUTE) & request_sync & access_write) begin
      if (select_control) begin
        scrub_enable <= access_data[0];
      end
      if (select_inject) begin
        inject_mask <= access_data[7:0];
        inject_target <= access_data[10:8];
        inject_enable <= access_data[16];
      end
    end
  end

  // Watch the parity error counters
  // The statistics select rests on the parity counter, and a change in its low byte marks a
  // new error. A slice adds at most a few errors a cycle, so the byte cannot wrap unseen while
  // a statistics read holds the select.
  always_ff @(posedge clk) begin
    if (core_reset | (stat_select != 4'(STAT_PARITY_ERRORS))) begin
      monitor_count <= '0;
    end else if (monitor_count != MONITOR_SETTLE) begin
      monitor_count <= monitor_count + 3'd1;
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_parity
    logic [7:0] parity_low;

    assign parity_low = stat_data[s][7:0];
    assign parity_moved[s] = (parity_low != parity_seen[s]);

    always_ff @(posedge clk) begin
      if (core_reset) begin
        parity_seen[s] <= '0;
      end else if (monitor_count == MONITOR_SETTLE) begin
        parity_seen[s] <= parity_low;
      end
    end
  end

  assign parity_change = (|parity_moved) & (monitor_count == MONITOR_SETTLE);

  // Keep the sticky errors
  assign error_set = {parity_change, saturate_error, underflow_error, not_live_error};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      errors <= '0;
    end else if ((state == EXECUTE) & request_sync & access_write & select_errors) begin
      errors <= (errors & ~access_data[3:0]) | error_set;
    end else begin
      errors <= errors | error_set;
    end
  end

endmodule
