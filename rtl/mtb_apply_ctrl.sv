module mtb_apply_ctrl #(
  parameter int NUM_TILES = 10
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 por_n,
  input  logic                 apply_request,
  output logic                 apply_ack,
  output logic                 apply_busy,
  input  logic [1:0]           queue_drained,
  input  logic                 distributor_drained,
  input  logic [3:0]           segment_drained,
  output logic                 accept_enable,
  output logic [NUM_TILES-1:0] cfg_apply
);

  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    DRAIN = 2'd1,
    APPLY = 2'd2,
    DONE  = 2'd3
  } state_t;

  // every drained flag is registered once at its unit and once here, so that they describe the same
  // cycle. a flag is trusted only after the ready ports have been low for that long.
  localparam logic [2:0] SETTLE_CYCLES = 3'd4;
  localparam logic [2:0] APPLY_CYCLES = 3'd3;

  state_t     state;
  state_t     state_next;
  logic       request_sync;
  logic       all_drained;
  logic [2:0] wait_count;
  logic       shadow_valid;
  logic       apply_pulse;
  logic       apply_stage;
  logic       handshake_next;

  mtb_sync u_request_sync (
    .clk (clk),
    .d   (apply_request),
    .q   (request_sync)
  );

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (request_sync) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if ((wait_count == SETTLE_CYCLES) && all_drained) begin
          state_next = APPLY;
        end
      end
      APPLY: begin
        if (wait_count == APPLY_CYCLES) begin
          state_next = DONE;
        end
      end
      DONE: begin
        if (!request_sync) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  // a gclk reset abandons an apply under way, which then runs again for the request still held, but keeps
  // the acknowledge of a finished one until the ring side drops its request, so that it never runs twice
  assign handshake_next = (state == DONE) && request_sync;

  always_ff @(posedge clk) begin
    if (!por_n) begin
      state <= IDLE;
      apply_ack <= 1'b0;
      apply_busy <= 1'b0;
    end else if (!rst_n) begin
      state <= handshake_next ? DONE : IDLE;
      apply_ack <= handshake_next;
      apply_busy <= handshake_next;
    end else begin
      state <= state_next;
      apply_ack <= state_next == DONE;
      apply_busy <= state_next != IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= 3'd0;
      all_drained <= 1'b0;
      apply_pulse <= 1'b0;
    end else begin
      if (state_next != state) begin
        wait_count <= 3'd0;
      end else if ((state == DRAIN) && (wait_count != SETTLE_CYCLES)) begin
        wait_count <= wait_count + 3'd1;
      end else if (state == APPLY) begin
        wait_count <= wait_count + 3'd1;
      end
      all_drained <= (&queue_drained) && distributor_drained && (&segment_drained);
      apply_pulse <= (state == DRAIN) && (state_next == APPLY);
    end
  end

  // the shadows are valid from the first apply after power-on
  always_ff @(posedge clk) begin
    if (!por_n) begin
      shadow_valid <= 1'b0;
    end else if (rst_n && (state == APPLY) && (state_next == DONE)) begin
      shadow_valid <= 1'b1;
    end
  end

  assign accept_enable = shadow_valid && ((state == IDLE) || (state == DONE));

  // apply pulse to every tile
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_stage <= 1'b0;
      cfg_apply <= '0;
    end else begin
      apply_stage <= apply_pulse;
      cfg_apply <= {NUM_TILES{apply_stage}};
    end
  end

endmodule
