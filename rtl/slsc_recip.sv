module slsc_recip (
  input  logic          core_clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          recip_valid,
  input  logic [4:0]    recip_step,
  input  logic [15:0]   recip_mantissa,
  input  logic [3:0]    recip_exponent,
  input  logic [5:0]    pair_valid,
  input  logic [29:0]   pair_step,
  output logic [6*16-1:0] lag_mant_i,
  output logic [6*4-1:0]  lag_exp_i,
  output logic [6*16-1:0] lag_mant_j,
  output logic [6*4-1:0]  lag_exp_j
);

  localparam int LAGS = 6;

  // reciprocal history
  // Steps arrive one a cycle within a row and pair (s-m, s) meets the
  // reciprocal of step s, so the reciprocal of step s-m is the one that
  // arrived m cycles earlier. Six history registers replace a 32-entry table.
  logic history_clk;
  logic [19:0] history [1:LAGS];
  logic [4:0] history_step [1:LAGS];

  slsc_clock_gate u_history_gate (
    .clk       (core_clk),
    .enable    (recip_valid),
    .scan_en   (scan_en),
    .gated_clk (history_clk)
  );

  always_ff @(posedge history_clk) begin
    history[1] <= {recip_mantissa, recip_exponent};
    history_step[1] <= recip_step;
    for (int depth = 2; depth <= LAGS; depth++) begin
      history[depth] <= history[depth-1];
      history_step[depth] <= history_step[depth-1];
    end
  end

  // reads for the lag units
  logic read_clk;

  slsc_clock_gate u_read_gate (
    .clk       (core_clk),
    .enable    (|pair_valid),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  // Channel j = s is the reciprocal arriving in the pair's own cycle, one
  // edge before the table holds it, so j is taken from the input.
  logic [15:0] current_mantissa;
  logic [3:0] current_exponent;

  always_ff @(posedge read_clk) begin
    current_mantissa <= recip_mantissa;
    current_exponent <= recip_exponent;
  end

  assign lag_mant_j = {LAGS{current_mantissa}};
  assign lag_exp_j = {LAGS{current_exponent}};

  for (genvar lag = 1; lag <= LAGS; lag++) begin : g_lag
    logic [15:0] mantissa_i;
    logic [3:0] exponent_i;

    always_ff @(posedge read_clk) begin
      {mantissa_i, exponent_i} <= history[lag];
    end

    assign lag_mant_i[(lag-1)*16 +: 16] = mantissa_i;
    assign lag_exp_i[(lag-1)*4 +: 4] = exponent_i;
  end

  // every pair meets the reciprocal of its own step
  always_ff @(posedge core_clk) begin
    for (int lag = 0; lag < LAGS; lag++) begin
      if (pair_valid[lag]) begin
        assert (recip_valid && pair_step[lag*5 +: 5] == recip_step);
        assert (history_step[lag+1] == recip_step - 5'(lag + 1));
      end
    end
  end

  logic unused_rst_n;
  assign unused_rst_n = rst_n;

endmodule
