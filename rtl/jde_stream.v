// ============================================================================
// jde_stream.v : record beats, four-beat FIFO and stream master
// ============================================================================

module jde_stream #(
  parameter LANES = 4
) (
  input  wire                clk,
  input  wire                reset,

  input  wire [LANES-1:0]    rec_valid,
  input  wire [LANES*16-1:0] rec_tie,
  input  wire                rec_prev,
  input  wire                record_run,
  input  wire                record_last,
  input  wire [15:0]         record_stamp,

  output wire [63:0]         m_axis_tdata,
  output wire [7:0]          m_axis_tkeep,
  output wire                m_axis_tvalid,
  output wire                m_axis_tlast,
  output wire [16:0]         m_axis_tuser,
  input  wire                m_axis_tready,

  output reg                 overflow
);

  localparam DATA_WIDTH = LANES * 16;

  // --------------------------------------------------------------------------
  // Beat of the record slot
  // --------------------------------------------------------------------------

  // The TIE of a lane without a record arrives as zero, but the carried flag
  // holds after a record, so it is taken with lane 0's record flag
  wire        beat_last  = record_run & record_last;
  wire        beat_valid = (|rec_valid) | beat_last;
  wire [16:0] beat_user  = {rec_valid[0] & rec_prev, record_stamp};

  // --------------------------------------------------------------------------
  // Admission
  // --------------------------------------------------------------------------

  // The output register is the head of the FIFO, and three entries wait
  // behind it
  reg                   output_valid;
  reg  [DATA_WIDTH-1:0] output_data;
  reg  [LANES-1:0]      output_keep;
  reg                   output_last;
  reg  [16:0]           output_user;

  reg  [DATA_WIDTH-1:0] buffer_data [0:2];
  reg  [LANES-1:0]      buffer_keep [0:2];
  reg                   buffer_last [0:2];
  reg  [16:0]           buffer_user [0:2];
  reg  [1:0]            buffer_count;
  reg  [1:0]            read_pointer;
  reg  [1:0]            write_pointer;

  reg                   marker_pending;
  reg  [15:0]           marker_stamp;

  wire leaving = output_valid & m_axis_tready;
  wire full    = output_valid & (buffer_count == 2'd3);
  wire room    = ~full | leaving;

  // A window end lost to overflow is sent as an empty beat at the first
  // cycle with room, in place of whatever beat arrives then
  wire insert_marker = marker_pending & room;
  wire accept        = beat_valid & room & ~marker_pending;
  wire drop          = beat_valid & (marker_pending | ~room);
  wire push          = insert_marker | accept;

  // The pushed beat is read only when there is room, where insert_marker
  // equals marker_pending, so its fields take no path from m_axis_tready
  wire [DATA_WIDTH-1:0] push_data = marker_pending ? {DATA_WIDTH{1'b0}} : rec_tie;
  wire [LANES-1:0]      push_keep = marker_pending ? {LANES{1'b0}} : rec_valid;
  wire                  push_last = marker_pending | beat_last;
  wire [16:0]           push_user = marker_pending ? {1'b0, marker_stamp} : beat_user;

  always @(posedge clk) begin
    if (reset) begin
      marker_pending <= 1'b0;
      overflow       <= 1'b0;
    end else begin
      marker_pending <= (marker_pending & ~room) | (drop & beat_last);
      overflow       <= drop;
    end
  end

  always @(posedge clk) begin
    if (drop & beat_last) begin
      marker_stamp <= record_stamp;
    end
  end

  // --------------------------------------------------------------------------
  // FIFO
  // --------------------------------------------------------------------------

  wire advance     = leaving | ~output_valid;
  wire from_buffer = advance & (buffer_count != 2'd0);
  wire bypass      = advance & (buffer_count == 2'd0) & push;
  wire to_buffer   = push & ~bypass;

  wire [1:0] read_next  = (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
  wire [1:0] write_next = (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;

  always @(posedge clk) begin
    if (reset) begin
      buffer_count  <= 2'd0;
      read_pointer  <= 2'd0;
      write_pointer <= 2'd0;
    end else begin
      buffer_count  <= buffer_count + {1'b0, to_buffer} - {1'b0, from_buffer};
      if (from_buffer) begin
        read_pointer <= read_next;
      end
      if (to_buffer) begin
        write_pointer <= write_next;
      end
    end
  end

  genvar entry;
  generate
    for (entry = 0; entry < 3; entry = entry + 1) begin : g_entry
      always @(posedge clk) begin
        if (to_buffer & (write_pointer == entry)) begin
          buffer_data[entry] <= push_data;
          buffer_keep[entry] <= push_keep;
          buffer_last[entry] <= push_last;
          buffer_user[entry] <= push_user;
        end
      end
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (reset) begin
      output_valid <= 1'b0;
    end else begin
      output_valid <= (output_valid & ~m_axis_tready) | from_buffer | bypass;
    end
  end

  // The next head is chosen without m_axis_tready, which only enables the
  // load: with the output register advancing, the buffer is read when it
  // holds a beat, and an empty buffer always has room for the pushed one.
  wire head_buffered = buffer_count != 2'd0;
  wire head_pushed   = marker_pending | beat_valid;
  wire output_load   = output_valid ? m_axis_tready : head_pushed;

  // Every field is zero while the beat is not valid
  always @(posedge clk) begin
    if (reset) begin
      output_data <= {DATA_WIDTH{1'b0}};
      output_keep <= {LANES{1'b0}};
      output_last <= 1'b0;
      output_user <= 17'd0;
    end else if (output_load) begin
      if (head_buffered) begin
        output_data <= buffer_data[read_pointer];
        output_keep <= buffer_keep[read_pointer];
        output_last <= buffer_last[read_pointer];
        output_user <= buffer_user[read_pointer];
      end else if (head_pushed) begin
        output_data <= push_data;
        output_keep <= push_keep;
        output_last <= push_last;
        output_user <= push_user;
      end else begin
        output_data <= {DATA_WIDTH{1'b0}};
        output_keep <= {LANES{1'b0}};
        output_last <= 1'b0;
        output_user <= 17'd0;
      end
    end
  end

  genvar slot;
  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : g_slot
      if (slot < LANES) begin : g_lane
        assign m_axis_tdata[slot*16 +: 16] = output_data[slot*16 +: 16];
        assign m_axis_tkeep[slot*2 +: 2]   = {2{output_keep[slot]}};
      end else begin : g_empty
        assign m_axis_tdata[slot*16 +: 16] = 16'd0;
        assign m_axis_tkeep[slot*2 +: 2]   = 2'b00;
      end
    end
  endgenerate

  assign m_axis_tvalid = output_valid;
  assign m_axis_tlast  = output_last;
  assign m_axis_tuser  = output_user;

endmodule
