module slsc_pair_buffer #(
  parameter int LANES = 8
) (
  input  logic               core_clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               sum_valid,
  input  logic [4:0]         sum_step,
  input  logic [LANES*24-1:0] lane_sum,
  input  logic [2:0]         row_line,
  input  logic [2:0]         row_max_lag,
  output logic               energy_valid,
  output logic [4:0]         energy_step,
  output logic [18:0]        energy,
  output logic [5:0]         pair_valid,
  output logic [29:0]        pair_step,
  output logic [119:0]       pair_sum,
  output logic               row_tag_valid,
  output logic [2:0]         row_tag_line,
  output logic [2:0]         row_tag_max_lag
);

  localparam int LAGS = 6;
  // pair entries a lag, the input register included, which covers the
  // reciprocal unit's latency of four
  localparam int DEPTH = 5;

  // position to lane
  // With 8 lanes position p of step s sits in lane (p + s) mod 8, with 7
  // lanes in lane p.
  logic [23:0] position_sum [LAGS + 1];

  always_comb begin
    for (int position = 0; position <= LAGS; position++) begin
      position_sum[position] = lane_sum[((position + int'(sum_step) * (LANES - 7)) % LANES) * 24 +: 24];
    end
  end

  // input register and pair delay
  // Entry 0 is the input register, and entry 0's step is energy_step.
  logic [5:0] input_pair_valid;
  logic [5:0] delay_valid [DEPTH];
  logic [4:0] delay_step [1:DEPTH-1];
  logic [119:0] delay_sum [DEPTH];

  always_comb begin
    for (int lag = 1; lag <= LAGS; lag++) begin
      input_pair_valid[lag-1] = sum_valid && sum_step >= 5'(lag);
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_valid <= 1'b0;
      energy_step <= '0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        delay_valid[entry] <= '0;
      end
      for (int entry = 1; entry < DEPTH; entry++) begin
        delay_step[entry] <= '0;
      end
    end else begin
      energy_valid <= sum_valid;
      energy_step <= sum_step;
      delay_valid[0] <= input_pair_valid;
      delay_step[1] <= energy_step;
      for (int entry = 1; entry < DEPTH; entry++) begin
        delay_valid[entry] <= delay_valid[entry-1];
      end
      for (int entry = 2; entry < DEPTH; entry++) begin
        delay_step[entry] <= delay_step[entry-1];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    energy <= position_sum[0][18:0];
    for (int lag = 1; lag <= LAGS; lag++) begin
      delay_sum[0][(lag-1)*20 +: 20] <= position_sum[lag][19:0];
    end
    for (int entry = 1; entry < DEPTH; entry++) begin
      delay_sum[entry] <= delay_sum[entry-1];
    end
  end

  assign pair_valid = delay_valid[DEPTH-1];
  assign pair_step = {LAGS{delay_step[DEPTH-1]}};
  assign pair_sum = delay_sum[DEPTH-1];

  // row tag
  // The tag is sent with step 31, after which the pixel unit holds it until
  // the row's means are ready.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_tag_valid <= 1'b0;
      row_tag_line <= '0;
      row_tag_max_lag <= '0;
    end else begin
      row_tag_valid <= sum_valid && sum_step == 5'd31;
      if (sum_valid && sum_step == 5'd0) begin
        row_tag_line <= row_line;
        row_tag_max_lag <= row_max_lag;
      end
    end
  end

  // steps run 0 to 31 without a gap, and sums are within range
  always_ff @(posedge core_clk) begin
    if (sum_valid) begin
      assert (sum_step == (energy_valid ? energy_step + 5'd1 : 5'd0));
      assert (position_sum[0][23:19] == 5'd0);
      for (int lag = 1; lag <= LAGS; lag++) begin
        if (sum_step >= 5'(lag)) begin
          assert (position_sum[lag][23:19] == {5{position_sum[lag][19]}});
        end
      end
    end
    if (energy_valid && energy_step != 5'd31) begin
      assert (sum_valid);
    end
  end

  logic unused_scan_en;
  assign unused_scan_en = scan_en;

endmodule
