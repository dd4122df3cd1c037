module slsc_lag_unit #(
  parameter int LAG = 1
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pair_valid,
  input  logic [4:0]  pair_step,
  input  logic [19:0] pair_sum,
  input  logic [15:0] mant_i,
  input  logic [3:0]  exp_i,
  input  logic [15:0] mant_j,
  input  logic [3:0]  exp_j,
  output logic        mean_valid,
  output logic [20:0] mean
);

  localparam logic [4:0] FIRST_STEP = 5'(LAG);
  localparam logic [4:0] LAST_STEP = 5'd31;
  localparam logic [15:0] LAG_SCALE = 16'(((1 << 21) / (32 - LAG) + 1) / 2);

  logic read_valid;
  logic align_valid;
  logic scale_valid;
  logic term_valid;
  logic term_last;

  // stage valids
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      align_valid <= 1'b0;
      scale_valid <= 1'b0;
      term_valid <= 1'b0;
      mean_valid <= 1'b0;
    end else begin
      read_valid <= pair_valid;
      align_valid <= read_valid;
      scale_valid <= align_valid;
      term_valid <= scale_valid;
      mean_valid <= term_valid && term_last;
    end
  end

  // read
  logic read_clk;
  logic [4:0] read_step;
  logic signed [19:0] read_sum;

  slsc_clock_gate u_read_gate (
    .clk       (core_clk),
    .enable    (pair_valid),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_step <= '0;
    end else begin
      read_step <= pair_step;
    end
  end

  always_ff @(posedge read_clk) begin
    read_sum <= $signed(pair_sum);
  end

  // align and first weight
  // The shift by p_i + p_j - 4 is taken as a left shift by p_i + p_j
  // followed by dropping four bits, so both directions use one shifter.
  logic align_clk;
  logic align_first;
  logic align_last;
  logic signed [16:0] align_sum;
  logic [15:0] weight;
  logic [4:0] align_shift;
  logic signed [16:0] align_next;
  logic [15:0] weight_next;

  assign align_shift = 5'(exp_i) + 5'(exp_j);
  assign align_next = 17'(21'({read_sum[19], read_sum} << align_shift) >> 4);
  assign weight_next = 16'((32'(mant_i) * 32'(mant_j) + 32'h0000_8000) >> 16);

  slsc_clock_gate u_align_gate (
    .clk       (core_clk),
    .enable    (read_valid),
    .scan_en   (scan_en),
    .gated_clk (align_clk)
  );

  always_ff @(posedge align_clk or negedge rst_n) begin
    if (!rst_n) begin
      align_first <= 1'b0;
      align_last <= 1'b0;
    end else begin
      align_first <= read_step == FIRST_STEP;
      align_last <= read_step == LAST_STEP;
    end
  end

  always_ff @(posedge align_clk) begin
    align_sum <= align_next;
    weight <= weight_next;
  end

  // lag weight
  logic scale_clk;
  logic scale_first;
  logic scale_last;
  logic signed [16:0] scale_sum;
  logic [15:0] scale_weight;
  logic [15:0] scale_next;

  assign scale_next = 16'((32'(weight) * 32'(LAG_SCALE) + 32'h0000_8000) >> 16);

  slsc_clock_gate u_scale_gate (
    .clk       (core_clk),
    .enable    (align_valid),
    .scan_en   (scan_en),
    .gated_clk (scale_clk)
  );

  always_ff @(posedge scale_clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_first <= 1'b0;
      scale_last <= 1'b0;
    end else begin
      scale_first <= align_first;
      scale_last <= align_last;
    end
  end

  always_ff @(posedge scale_clk) begin
    scale_sum <= align_sum;
    scale_weight <= scale_next;
  end

  // term
  logic term_clk;
  logic term_first;
  logic signed [18:0] term;
  logic signed [18:0] term_next;

  assign term_next = 19'((34'(scale_sum) * 34'($signed({1'b0, scale_weight})) + 34'sd8192) >>> 14);

  slsc_clock_gate u_term_gate (
    .clk       (core_clk),
    .enable    (scale_valid),
    .scan_en   (scan_en),
    .gated_clk (term_clk)
  );

  always_ff @(posedge term_clk or negedge rst_n) begin
    if (!rst_n) begin
      term_first <= 1'b0;
      term_last <= 1'b0;
    end else begin
      term_first <= scale_first;
      term_last <= scale_last;
    end
  end

  always_ff @(posedge term_clk) begin
    term <= term_next;
  end

  // accumulate
  // The sum fits 22 bits, so a clip shows as bits 21 and 20 differing.
  logic acc_clk;
  logic signed [20:0] acc_mean;
  logic signed [20:0] acc_base;
  logic signed [21:0] acc_total;
  logic acc_clip;
  logic signed [20:0] acc_next;

  assign acc_base = term_first ? 21'sd0 : acc_mean;
  assign acc_total = 22'(acc_base) + 22'(term);
  assign acc_clip = acc_total[21] ^ acc_total[20];
  assign acc_next = acc_clip ? {acc_total[21], {20{~acc_total[21]}}} : acc_total[20:0];

  slsc_clock_gate u_acc_gate (
    .clk       (core_clk),
    .enable    (term_valid),
    .scan_en   (scan_en),
    .gated_clk (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    acc_mean <= acc_next;
  end

  assign mean = acc_mean;

  // pairs arrive in step order from LAG to 31
  always_ff @(posedge core_clk) begin
    if (pair_valid) begin
      assert (pair_step >= FIRST_STEP);
      if (pair_step == FIRST_STEP) begin
        assert (!read_valid);
      end else begin
        assert (read_valid && read_step + 5'd1 == pair_step);
      end
    end
  end

endmodule
