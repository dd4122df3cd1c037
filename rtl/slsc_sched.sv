module slsc_sched (
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic       row_ready,
  input  logic       row_fetched,
  input  logic [2:0] ready_line,
  input  logic       ready_first,
  input  logic [3:0] ready_slot,
  input  logic [2:0] max_lag,
  output logic       start,
  output logic [4:0] start_delay,
  output logic       next_running,
  output logic [4:0] next_step,
  output logic       running,
  output logic [4:0] step,
  output logic [2:0] row_line,
  output logic       row_first,
  output logic [3:0] row_slot,
  output logic [2:0] row_max_lag,
  output logic       sum_valid,
  output logic [4:0] sum_step
);

  logic [4:0] start_delay_next;
  logic [1:0] lane_valid;
  logic [4:0] lane_step [2];

  // row start
  assign start = row_ready && row_fetched && (!running || step == 5'd31);
  assign next_running = start || (running && step != 5'd31);
  assign next_step = (start || !running) ? 5'd0 : step + 5'd1;

  // Cycles that a row completed at the next edge would wait beyond the
  // earliest start, which lies one cycle after its last beat.
  assign start_delay_next = (next_running && next_step < 5'd30) ? 5'd30 - next_step : 5'd0;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      step <= 5'd0;
      start_delay <= 5'd0;
    end else begin
      running <= next_running;
      step <= next_step;
      start_delay <= start_delay_next;
    end
  end

  // row tags, taken at row start
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_line <= 3'd0;
      row_first <= 1'b0;
      row_slot <= 4'd0;
      row_max_lag <= 3'd0;
    end else if (start) begin
      row_line <= ready_line;
      row_first <= ready_first;
      row_slot <= ready_slot;
      row_max_lag <= max_lag;
    end
  end

  // lane pipeline: operands, products, sums
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= 2'b00;
      lane_step[0] <= 5'd0;
      lane_step[1] <= 5'd0;
      sum_valid <= 1'b0;
      sum_step <= 5'd0;
    end else begin
      lane_valid <= {lane_valid[0], running};
      lane_step[0] <= step;
      lane_step[1] <= lane_step[0];
      sum_valid <= lane_valid[1];
      sum_step <= lane_step[1];
    end
  end

endmodule
