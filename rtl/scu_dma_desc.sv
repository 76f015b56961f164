// =============================================================================
// scu_dma_desc.sv - descriptor sequence of one DMA channel
// =============================================================================

module scu_dma_desc (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [6:0]  start_descriptor,
  input  logic        abort,

  // Descriptor memory
  output logic        fetch_request,
  output logic [7:0]  fetch_entry,
  input  logic        fetch_grant,
  input  logic        fetch_valid,
  input  logic [63:0] fetch_data,
  input  logic        fetch_empty,

  // Beat walk
  output logic        base_load,
  output logic        size_load,
  input  logic        walk_end,
  output logic        in_walk,

  output logic        walking,
  output logic [6:0]  descriptor
);

  typedef enum logic [2:0] {
    IDLE,
    BASE,
    SIZE,
    WALK,
    LINK
  } state_t;

  state_t state;

  logic fetch_pending;
  logic fetch_stale;
  logic fetch_done;

  // ===========================================================================
  // Descriptor fetch
  // ===========================================================================

  assign fetch_request = (state == BASE || state == SIZE || state == LINK) && !fetch_pending;
  assign fetch_entry   = {descriptor, state == SIZE};
  assign fetch_done    = fetch_valid && fetch_pending && !fetch_stale;
  assign base_load     = fetch_done && state == BASE;
  assign size_load     = fetch_done && state == SIZE;
  assign in_walk       = state == WALK;
  assign walking       = state != IDLE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_pending <= 1'b0;
      fetch_stale   <= 1'b0;
    end else begin
      if (fetch_request && fetch_grant) begin
        fetch_pending <= 1'b1;
      end else if (fetch_valid) begin
        fetch_pending <= 1'b0;
      end

      // A fetch still in flight at an abort, or granted in its cycle,
      // returns later and is dropped
      if (abort && ((fetch_pending && !fetch_valid) || (fetch_request && fetch_grant))) begin
        fetch_stale <= 1'b1;
      end else if (fetch_valid) begin
        fetch_stale <= 1'b0;
      end
    end
  end

  // ===========================================================================
  // Sequence
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      descriptor <= '0;
    end else if (abort) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state      <= BASE;
            descriptor <= start_descriptor;
          end
        end

        BASE: begin
          if (fetch_done) begin
            state <= SIZE;
          end
        end

        SIZE: begin
          if (fetch_done && fetch_empty) begin
            state <= LINK;
          end else if (fetch_done) begin
            state <= WALK;
          end
        end

        WALK: begin
          if (walk_end) begin
            state <= LINK;
          end
        end

        LINK: begin
          if (fetch_done && fetch_data[47]) begin
            state      <= BASE;
            descriptor <= fetch_data[46:40];
          end else if (fetch_done) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
