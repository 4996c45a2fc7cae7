// Register port and clock crossing

module crg_ctl_port (
  input  logic        clk_ctl,
  input  logic        ctl_rst_n,
  input  logic        ctl_req,
  input  logic        ctl_we,
  input  logic [11:0] ctl_addr,
  input  logic [31:0] ctl_wdata,
  output logic        ctl_ack,
  output logic [31:0] ctl_rdata,

  input  logic        clk_pix,
  input  logic        pix_rst_n,
  output logic        pix_req,
  output logic        pix_we,
  output logic [11:0] pix_addr,
  output logic [31:0] pix_wdata,
  input  logic        pix_done,
  input  logic [31:0] pix_rdata
);

  // Control side

  // Sample the port on the falling edge for hold margin
  logic        req_fall;
  logic        we_fall;
  logic [11:0] addr_fall;
  logic [31:0] wdata_fall;

  always_ff @(negedge clk_ctl or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      req_fall <= 1'b0;
    end else begin
      req_fall <= ctl_req;
    end
  end

  always_ff @(negedge clk_ctl) begin
    we_fall <= ctl_we;
    addr_fall <= ctl_addr;
    wdata_fall <= ctl_wdata;
  end

  // Bring the pixel-side state across
  logic pix_busy;
  logic pix_finished;
  logic busy_seen;
  logic finished_seen;

  // These synchronizers keep running through a control reset, so that the state machine
  // leaves reset knowing whether the pixel side still holds an earlier transfer.
  crg_sync #(
    .WIDTH (2)
  ) u_sync_ack (
    .clk   (clk_ctl),
    .rst_n (1'b1),
    .d     ({pix_busy, pix_finished}),
    .q     ({busy_seen, finished_seen})
  );

  // Handshake state machine
  typedef enum logic [2:0] {
    CTL_IDLE,
    CTL_WAIT,
    CTL_LOAD,
    CTL_ACK,
    CTL_DROP
  } ctl_state_t;

  ctl_state_t  ctl_state;
  logic        request;
  logic        held_we;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;
  logic [31:0] held_rdata;
  logic        start;

  assign start = (ctl_state == CTL_IDLE) && req_fall && !busy_seen && !finished_seen;

  always_ff @(posedge clk_ctl or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      ctl_state <= CTL_IDLE;
      request <= 1'b0;
      ctl_ack <= 1'b0;
      ctl_rdata <= '0;
    end else begin
      case (ctl_state)
        CTL_IDLE: begin
          if (start) begin
            request <= 1'b1;
            ctl_state <= CTL_WAIT;
          end
        end
        CTL_WAIT: begin
          if (finished_seen) begin
            ctl_rdata <= held_rdata;
            ctl_state <= CTL_LOAD;
          end
        end
        CTL_LOAD: begin
          ctl_ack <= 1'b1;
          ctl_state <= CTL_ACK;
        end
        CTL_ACK: begin
          if (!req_fall) begin
            ctl_ack <= 1'b0;
            request <= 1'b0;
            ctl_state <= CTL_DROP;
          end
        end
        default: begin
          if (!busy_seen && !finished_seen) begin
            ctl_state <= CTL_IDLE;
          end
        end
      endcase
    end
  end

  // Hold the transfer across the crossing; no reset, so neither side can alter it
  always_ff @(posedge clk_ctl) begin
    if (start) begin
      held_we <= we_fall;
      held_addr <= addr_fall;
      held_wdata <= wdata_fall;
    end
  end

  // Pixel side

  logic request_seen;

  crg_sync #(
    .WIDTH (1)
  ) u_sync_req (
    .clk   (clk_pix),
    .rst_n (pix_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // pix_busy and pix_finished form the state: idle 00, access 10, finished 11
  logic take;

  assign take = request_seen && !pix_busy;

  always_ff @(posedge clk_pix or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      pix_busy <= 1'b0;
      pix_finished <= 1'b0;
      pix_req <= 1'b0;
    end else begin
      pix_req <= take;
      if (take) begin
        pix_busy <= 1'b1;
      end else if (pix_busy && !pix_finished && pix_done) begin
        pix_finished <= 1'b1;
      end else if (pix_finished && !request_seen) begin
        pix_busy <= 1'b0;
        pix_finished <= 1'b0;
      end
    end
  end

  // Copy the transfer and its result; no reset, for the same reason as above
  always_ff @(posedge clk_pix) begin
    if (take) begin
      pix_we <= held_we;
      pix_addr <= held_addr;
      pix_wdata <= held_wdata;
    end
  end

  always_ff @(posedge clk_pix) begin
    if (pix_done && pix_busy && !pix_finished) begin
      held_rdata <= pix_rdata;
    end
  end

  // Checks

  // The hold multicycle on ctl_rdata relies on this
  property rdata_stable_around_ack;
    @(posedge clk_ctl) disable iff (!ctl_rst_n)
      (ctl_ack || $past(ctl_ack)) |-> $stable(ctl_rdata);
  endproperty

  assert property (rdata_stable_around_ack);

endmodule
