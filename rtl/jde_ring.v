// ============================================================================
// jde_ring.v : register ring node and ring half of the mailbox
// ============================================================================

module jde_ring (
  input  wire        clk,
  input  wire        reset,
  input  wire [3:0]  ring_node_id,

  input  wire        ring_in_valid,
  input  wire        ring_in_write,
  input  wire        ring_in_ack,
  input  wire [15:0] ring_in_addr,
  input  wire [31:0] ring_in_data,
  output reg         ring_out_valid,
  output reg         ring_out_write,
  output reg         ring_out_ack,
  output reg  [15:0] ring_out_addr,
  output reg  [31:0] ring_out_data,

  output reg         mbox_req,
  output reg  [11:0] mbox_addr,
  output reg         mbox_write,
  output reg  [31:0] mbox_wdata,
  input  wire        mbox_ack,
  input  wire [31:0] mbox_rdata
);

  // --------------------------------------------------------------------------
  // Mailbox state
  // --------------------------------------------------------------------------

  // Busy covers the request phase (mbox_req high) and the release phase, in
  // which the request is low and the acknowledge has not yet fallen.
  reg        release_phase;
  reg        done;
  reg [31:0] result;

  wire ack_sync;

  jde_sync u_sync_ack (
    .clk (clk),
    .d   (mbox_ack),
    .q   (ack_sync)
  );

  // --------------------------------------------------------------------------
  // Frame decode
  // --------------------------------------------------------------------------

  wire for_node    = ring_in_valid & ~ring_in_ack & (ring_in_addr[15:12] == ring_node_id);

  wire same_access = (ring_in_addr[11:0] == mbox_addr) &
                     (ring_in_write == mbox_write) &
                     (~ring_in_write | (ring_in_data == mbox_wdata));

  wire idle        = ~mbox_req & ~release_phase & ~done;
  wire deliver     = for_node & done & same_access;
  wire start       = for_node & (idle | (done & ~same_access));

  // --------------------------------------------------------------------------
  // Forwarded frame
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (reset) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  // Reset so that an idle ring shows known frame fields after reset
  always @(posedge clk) begin
    if (reset) begin
      ring_out_write <= 1'b0;
      ring_out_ack   <= 1'b0;
      ring_out_addr  <= 16'd0;
      ring_out_data  <= 32'd0;
    end else if (ring_in_valid) begin
      ring_out_write <= ring_in_write;
      ring_out_ack   <= ring_in_ack | deliver;
      ring_out_addr  <= ring_in_addr;
      ring_out_data  <= (deliver & ~ring_in_write) ? result : ring_in_data;
    end
  end

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (reset) begin
      mbox_req      <= 1'b0;
      release_phase <= 1'b0;
      done          <= 1'b0;
    end else if (start) begin
      mbox_req      <= 1'b1;
      done          <= 1'b0;
    end else if (deliver) begin
      done          <= 1'b0;
    end else if (mbox_req & ack_sync) begin
      mbox_req      <= 1'b0;
      release_phase <= 1'b1;
    end else if (release_phase & ~ack_sync) begin
      release_phase <= 1'b0;
      done          <= 1'b1;
    end
  end

  // Held stable while the request is high
  always @(posedge clk) begin
    if (start) begin
      mbox_addr  <= ring_in_addr[11:0];
      mbox_write <= ring_in_write;
      mbox_wdata <= ring_in_data;
    end
  end

  // Read data is stable while the acknowledge is high
  always @(posedge clk) begin
    if (mbox_req & ack_sync) begin
      result <= mbox_rdata;
    end
  end

endmodule
