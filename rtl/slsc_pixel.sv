module slsc_pixel (
  input  logic          core_clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          row_tag_valid,
  input  logic [2:0]    row_tag_line,
  input  logic [2:0]    row_tag_max_lag,
  input  logic [5:0]    mean_valid,
  input  logic [6*21-1:0] mean,
  output logic          m_pix_tvalid,
  output logic [15:0]   m_pix_tdata,
  output logic [2:0]    m_pix_tuser
);

  localparam int LAGS = 6;

  // row tag
  // The tag arrives with the row's last step and is used ten cycles later,
  // well before the next row's tag.
  logic [5:0] lag_mask;
  logic [5:0] row_lags;
  logic [2:0] row_line;

  always_comb begin
    case (row_tag_max_lag)
      3'd0, 3'd1: lag_mask = 6'b000001;
      3'd2: lag_mask = 6'b000011;
      3'd3: lag_mask = 6'b000111;
      3'd4: lag_mask = 6'b001111;
      3'd5: lag_mask = 6'b011111;
      default: lag_mask = 6'b111111;
    endcase
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_lags <= '0;
      row_line <= '0;
    end else if (row_tag_valid) begin
      row_lags <= lag_mask;
      row_line <= row_tag_line;
    end
  end

  // lag sum
  // Six means of 21 bits fit 24 bits, so the sum shifted by 8 always fits
  // the 16-bit pixel and needs no saturation.
  logic sum_valid;
  logic [23:0] lag_total;
  logic [15:0] lag_sum;

  always_comb begin
    lag_total = '0;
    for (int lag = 0; lag < LAGS; lag++) begin
      if (row_lags[lag]) begin
        lag_total = lag_total + 24'($signed(mean[lag*21 +: 21]));
      end
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= mean_valid[0];
    end
  end

  always_ff @(posedge core_clk) begin
    lag_sum <= 16'(lag_total >> 8);
  end

  // pixel stream
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      m_pix_tvalid <= 1'b0;
      m_pix_tdata <= '0;
      m_pix_tuser <= '0;
    end else begin
      m_pix_tvalid <= sum_valid;
      if (sum_valid) begin
        m_pix_tdata <= lag_sum;
        m_pix_tuser <= row_line;
      end
    end
  end

  // all lags finish a row together
  always_ff @(posedge core_clk) begin
    if (|mean_valid) begin
      assert (&mean_valid);
    end
  end

  logic unused_scan_en;
  assign unused_scan_en = scan_en;

endmodule
