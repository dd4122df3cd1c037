module slsc_rsqrt (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        energy_valid,
  input  logic [4:0]  energy_step,
  input  logic [18:0] energy,
  output logic        recip_valid,
  output logic [4:0]  recip_step,
  output logic [15:0] recip_mantissa,
  output logic [3:0]  recip_exponent
);

  // mantissa tables
  // Entries below 32 stay zero. Only a zero energy reaches them, and it must
  // give a zero mantissa.
  function automatic longint unsigned square_root(longint unsigned value);
    longint unsigned root;
    longint unsigned trial;
    root = 0;
    for (int bit_index = 20; bit_index >= 0; bit_index--) begin
      trial = root | (64'd1 << bit_index);
      if (trial * trial <= value) begin
        root = trial;
      end
    end
    return root;
  endfunction

  function automatic longint unsigned base_of(int index);
    longint unsigned rounded;
    if (index >= 128) begin
      return 32768;
    end
    rounded = (square_root((64'd1 << 39) / longint'(index)) + 1) / 2;
    return (rounded > 65535) ? 65535 : rounded;
  endfunction

  function automatic logic [128*16-1:0] base_table();
    logic [128*16-1:0] entries;
    entries = '0;
    for (int index = 32; index < 128; index++) begin
      entries[index*16 +: 16] = 16'(base_of(index));
    end
    return entries;
  endfunction

  function automatic logic [128*10-1:0] slope_table();
    logic [128*10-1:0] entries;
    entries = '0;
    for (int index = 32; index < 128; index++) begin
      entries[index*10 +: 10] = 10'(base_of(index) - base_of(index + 1));
    end
    return entries;
  endfunction

  localparam logic [128*16-1:0] BASE = base_table();
  localparam logic [128*10-1:0] SLOPE = slope_table();

  logic norm_valid;
  logic look_valid;
  logic product_valid;
  logic [4:0] norm_step;
  logic [4:0] look_step;
  logic [4:0] product_step;

  // step tags
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      norm_valid <= 1'b0;
      look_valid <= 1'b0;
      product_valid <= 1'b0;
      recip_valid <= 1'b0;
      norm_step <= '0;
      look_step <= '0;
      product_step <= '0;
      recip_step <= '0;
    end else begin
      norm_valid <= energy_valid;
      look_valid <= norm_valid;
      product_valid <= look_valid;
      recip_valid <= product_valid;
      norm_step <= energy_step;
      look_step <= norm_step;
      product_step <= look_step;
      recip_step <= product_step;
    end
  end

  // normalize by an even shift
  // Only bits 19:4 of the normalized energy are kept. A zero energy keeps
  // exponent 0 and a zero index.
  logic [3:0] shift_next;
  logic [15:0] normalized;
  logic [3:0] norm_shift;
  logic [6:0] norm_index;
  logic [8:0] norm_fraction;

  always_comb begin
    shift_next = 4'd0;
    normalized = 16'(energy >> 4);
    for (int shift = 1; shift <= 9; shift++) begin
      if (energy != 19'd0 && (energy >> (20 - 2 * shift)) == 19'd0) begin
        shift_next = 4'(shift);
        normalized = 16'((20'(energy) << (2 * shift)) >> 4);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    norm_shift <= shift_next;
    norm_index <= normalized[15:9];
    norm_fraction <= normalized[8:0];
  end

  // table lookup
  logic [3:0] look_shift;
  logic [8:0] look_fraction;
  logic [15:0] look_base;
  logic [9:0] look_slope;

  always_ff @(posedge core_clk) begin
    look_shift <= norm_shift;
    look_fraction <= norm_fraction;
    look_base <= BASE[norm_index*16 +: 16];
    look_slope <= SLOPE[norm_index*10 +: 10];
  end

  // interpolation product
  logic [3:0] product_shift;
  logic [15:0] product_base;
  logic [9:0] correction;

  always_ff @(posedge core_clk) begin
    product_shift <= look_shift;
    product_base <= look_base;
    correction <= 10'((19'(look_slope) * 19'(look_fraction)) >> 9);
  end

  // mantissa
  always_ff @(posedge core_clk) begin
    recip_exponent <= product_shift;
    recip_mantissa <= product_base - 16'(correction);
  end

  logic unused_scan_en;
  assign unused_scan_en = scan_en;

endmodule
