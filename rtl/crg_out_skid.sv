// Output FIFO and port register

module crg_out_skid (
  input  logic        clk,
  input  logic        port_rst_n,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] in_tdata,
  input  logic        ph_valid,
  output logic        room,
  output logic [31:0] pix_out_tdata,
  output logic        pix_out_tvalid,
  input  logic        pix_out_tready
);

  localparam int DEPTH = 16;
  localparam int ROOM_LIMIT = 15;

  logic [31:0]      entries [DEPTH];
  logic [DEPTH-1:0] entry_clk;
  logic [3:0]       head;
  logic [3:0]       tail;
  logic [4:0]       level;
  logic             empty;
  logic             take;
  logic             push;
  logic             pop;
  logic             accept;
  logic [4:0]       pending;
  logic [4:0]       pending_next;

  // Load the port register when it is empty or being taken
  assign empty = (level == '0);
  assign take = !pix_out_tvalid || pix_out_tready;
  assign pop = take && !empty;
  assign push = in_valid && !(take && empty);
  assign accept = pix_out_tvalid && pix_out_tready;

  // Write each entry under its own clock gate
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic [31:0] data;

    crg_clock_gate u_gate (
      .clk     (clk),
      .en      (push && (tail == 4'(e))),
      .test_en (scan_en),
      .gclk    (entry_clk[e])
    );

    // hold data only: an entry is read only after it was written
    always_ff @(posedge entry_clk[e]) begin
      data <= in_tdata;
    end

    assign entries[e] = data;
  end

  // Track the FIFO pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      level <= '0;
    end else begin
      if (pop) begin
        head <= head + 4'd1;
      end
      if (push) begin
        tail <= tail + 4'd1;
      end
      level <= level + 5'(push) - 5'(pop);
    end
  end

  // Drive the port, straight from the input when the FIFO is empty
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_out_tdata <= '0;
    end else if (take && (in_valid || !empty)) begin
      pix_out_tdata <= empty ? in_tdata : entries[head];
    end
  end

  // Clear the valid flag from the assertion of the pixel reset
  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      pix_out_tvalid <= 1'b0;
    end else if (take) begin
      pix_out_tvalid <= in_valid || !empty;
    end
  end

  // Count pixels issued and not yet taken by the sink
  assign pending_next = pending + 5'(ph_valid) - 5'(accept);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      room <= 1'b0;
    end else begin
      pending <= pending_next;
      room <= (pending_next < 5'(ROOM_LIMIT));
    end
  end

endmodule
