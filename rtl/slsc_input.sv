module slsc_input (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         s_chan_tvalid,
  output logic         s_chan_tready,
  input  logic [63:0]  s_chan_tdata,
  input  logic [3:0]   s_chan_tuser,
  input  logic         s_chan_tlast,
  input  logic         window_16,
  input  logic [7:0]   lines_active,
  input  logic [4:0]   start_delay,
  input  logic         start,
  output logic         fetch_request,
  output logic         row_ready,
  output logic [2:0]   row_line,
  output logic         row_first,
  output logic [3:0]   row_slot,
  output logic         row_departing,
  output logic [255:0] row_data,
  output logic         frame_error_set
);

  // Pixel latency of a row that starts as soon as its last beat is in. A
  // last beat is held while the row would wait longer than the rest of the
  // 64-cycle budget.
  localparam int PIXEL_LATENCY = 47;
  localparam logic [4:0] START_SLACK = 5'(64 - PIXEL_LATENCY);

  logic [7:0]  line_restart;
  logic [7:0]  line_active;
  logic [7:0]  line_long;
  logic [7:0]  line_full;
  logic [3:0]  line_slot [8];
  logic [4:0]  line_fill [8];
  logic [1:0]  beat_count;
  logic        discard;
  logic        first_run;
  logic        row_active;
  logic        row_long;
  logic [4:0]  row_fill;
  logic        accept;
  logic        first_beat;
  logic        row_done;
  logic        short_drop;
  logic        long_drop;
  logic        hold_last;
  logic [2:0]  beat_line;
  logic        beat_first;
  logic        beat_active;
  logic        beat_long;
  logic [3:0]  beat_slot;
  logic [4:0]  beat_fill;
  logic        beat_departing;
  logic        full_next;
  logic [2:0]  drop_line;
  logic [4:0]  row_size;
  logic [3:0]  slot_next;
  logic [4:0]  fill_next;
  logic [3:0]  beat_enable;
  logic [3:0]  beat_clk;

  // flow control
  assign hold_last = beat_count == 2'd3 && !discard && row_active && start_delay > START_SLACK;
  assign s_chan_tready = rst_n && !row_ready && !hold_last;
  assign accept = s_chan_tvalid && s_chan_tready;

  // framing
  assign first_beat = accept && !discard && beat_count == 2'd0;
  assign row_done = accept && !discard && beat_count == 2'd3 && s_chan_tlast;
  assign short_drop = accept && !discard && beat_count != 2'd3 && s_chan_tlast;
  assign long_drop = accept && !discard && beat_count == 2'd3 && !s_chan_tlast;
  assign drop_line = beat_count == 2'd0 ? beat_line : row_line;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= 2'd0;
      discard <= 1'b0;
      first_run <= 1'b1;
      frame_error_set <= 1'b0;
    end else begin
      if (accept) begin
        if (discard) begin
          discard <= !s_chan_tlast;
        end else if (s_chan_tlast) begin
          beat_count <= 2'd0;
        end else begin
          beat_count <= beat_count + 2'd1;
          discard <= beat_count == 2'd3;
        end
      end
      if (short_drop || long_drop || row_done) begin
        first_run <= 1'b0;
      end
      frame_error_set <= long_drop || (short_drop && !first_run);
    end
  end

  // line state lookup at the first beat
  assign beat_line = s_chan_tuser[2:0];
  assign beat_first = s_chan_tuser[3] || line_restart[beat_line];
  assign beat_active = beat_first ? lines_active[beat_line] : line_active[beat_line];
  assign beat_long = beat_first ? window_16 : line_long[beat_line];
  assign beat_slot = beat_first ? 4'd0 : line_slot[beat_line];
  assign beat_fill = beat_first ? 5'd0 : line_fill[beat_line];
  assign beat_departing = !s_chan_tuser[3] && line_full[beat_line];

  // row decided at the first beat
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_line <= 3'd0;
      row_first <= 1'b0;
      row_active <= 1'b0;
      row_long <= 1'b0;
      row_slot <= 4'd0;
      row_fill <= 5'd0;
      row_departing <= 1'b0;
      fetch_request <= 1'b0;
    end else begin
      fetch_request <= first_beat && !s_chan_tlast && beat_departing;
      if (first_beat) begin
        row_line <= beat_line;
        row_first <= beat_first;
        row_active <= beat_active;
        row_long <= beat_long;
        row_slot <= beat_slot;
        row_fill <= beat_fill;
        row_departing <= beat_departing;
      end
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_ready <= 1'b0;
    end else if (row_done && row_active) begin
      row_ready <= 1'b1;
    end else if (start) begin
      row_ready <= 1'b0;
    end
  end

  // line state committed with a whole row
  assign row_size = {row_long, !row_long, 3'd0};
  assign slot_next = row_long ? row_slot + 4'd1 : {1'b0, row_slot[2:0] + 3'd1};
  assign fill_next = row_fill == row_size ? row_fill : row_fill + 5'd1;
  assign full_next = row_active && fill_next == row_size;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_restart <= 8'hFF;
      line_active <= 8'd0;
      line_long <= 8'd0;
      line_full <= 8'd0;
      for (int line = 0; line < 8; line++) begin
        line_slot[line] <= 4'd0;
        line_fill[line] <= 5'd0;
      end
    end else if (row_done) begin
      line_restart[row_line] <= 1'b0;
      line_active[row_line] <= row_active;
      line_long[row_line] <= row_long;
      line_full[row_line] <= full_next;
      line_slot[row_line] <= row_active ? slot_next : row_slot;
      line_fill[row_line] <= row_active ? fill_next : row_fill;
    end else if (short_drop || long_drop) begin
      line_restart[drop_line] <= 1'b1;
      line_full[drop_line] <= 1'b0;
    end
  end

  // beat buffer
  for (genvar beat = 0; beat < 4; beat++) begin : g_beat
    logic [63:0] word;

    assign beat_enable[beat] = accept && !discard && beat_count == 2'(beat);

    slsc_clock_gate u_gate (
      .clk(core_clk),
      .enable(beat_enable[beat]),
      .scan_en(scan_en),
      .gated_clk(beat_clk[beat])
    );

    always_ff @(posedge beat_clk[beat]) begin
      word <= s_chan_tdata;
    end

    assign row_data[beat*64 +: 64] = word;
  end

  // an accepted last beat starts its row within the slack
  always_ff @(posedge core_clk) begin
    if (rst_n && row_done && row_active) begin
      assert (start_delay <= START_SLACK);
    end
  end

endmodule
