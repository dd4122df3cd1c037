module slsc_lane #(
  parameter int LANE = 0,
  parameter int LANES = 8
) (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         next_running,
  input  logic [4:0]   next_step,
  input  logic [2:0]   row_line,
  input  logic         row_first,
  input  logic [255:0] new_row,
  input  logic [255:0] departing_row,
  output logic [23:0]  lane_sum
);

  logic [2:0]         next_position;
  logic               next_active;
  logic [4:0]         next_index;
  logic               select_active;
  logic [4:0]         select_step;
  logic [4:0]         select_index;
  logic               operand_active;
  logic [4:0]         operand_step;
  logic [2:0]         operand_line;
  logic               operand_first;
  logic               product_active;
  logic [4:0]         product_step;
  logic [2:0]         product_line;
  logic               product_first;
  logic               sum_active;
  logic [4:0]         sum_step;
  logic [2:0]         sum_line;
  logic signed [7:0]  new_i;
  logic signed [7:0]  new_j;
  logic signed [7:0]  departing_i;
  logic signed [7:0]  departing_j;
  logic signed [15:0] new_product;
  logic signed [15:0] departing_product;
  logic [23:0]        old_sum;
  logic [23:0]        old_term;
  logic [23:0]        sum;
  logic               read_enable;
  logic [7:0]         read_address;
  logic [31:0]        read_data;
  logic               write_enable;
  logic [7:0]         write_address;
  logic               product_clk;
  logic               sum_clk;

  // position in the step: 0 is the energy, m the pair of lag m
  if (LANES == 8) begin : g_rotate
    assign next_position = 3'(LANE) - next_step[2:0];
  end else begin : g_fixed
    assign next_position = 3'(LANE);
  end

  assign next_active = next_running && next_position != 3'd7 && {2'd0, next_position} <= next_step;
  assign next_index = next_step - {2'd0, next_position};

  // operand selects
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      select_active <= 1'b0;
      select_step <= 5'd0;
      select_index <= 5'd0;
    end else begin
      select_active <= next_active;
      select_step <= next_step;
      select_index <= next_index;
    end
  end

  // old sum read on port A
  assign read_enable = select_active && !row_first;
  assign read_address = {row_line, select_step};

  // operand selects beside the row registers
  // The selects sit in their own module so that the floorplan can keep them
  // next to the 512 row bits and send only the four operands to the lane.
  slsc_operand_select u_select (
    .core_clk(core_clk),
    .scan_en(scan_en),
    .select_active(select_active),
    .select_index(select_index),
    .select_step(select_step),
    .new_row(new_row),
    .departing_row(departing_row),
    .new_i(new_i),
    .new_j(new_j),
    .departing_i(departing_i),
    .departing_j(departing_j)
  );

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_active <= 1'b0;
      operand_step <= 5'd0;
      operand_line <= 3'd0;
      operand_first <= 1'b0;
    end else begin
      operand_active <= select_active;
      operand_step <= select_step;
      operand_line <= row_line;
      operand_first <= row_first;
    end
  end

  // products and old sum
  // Bank data arrives about 5.6 ns after the clock, so old_sum takes it with
  // nothing in front and the first-row zero is applied behind the flop.
  slsc_clock_gate u_product_gate (
    .clk(core_clk),
    .enable(operand_active),
    .scan_en(scan_en),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    new_product <= new_i * new_j;
    departing_product <= departing_i * departing_j;
    old_sum <= read_data[23:0];
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_active <= 1'b0;
      product_step <= 5'd0;
      product_line <= 3'd0;
      product_first <= 1'b0;
    end else begin
      product_active <= operand_active;
      product_step <= operand_step;
      product_line <= operand_line;
      product_first <= operand_first;
    end
  end

  // update, zero old sum at a line's first row
  assign old_term = product_first ? 24'd0 : old_sum;

  slsc_clock_gate u_sum_gate (
    .clk(core_clk),
    .enable(product_active),
    .scan_en(scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum <= old_term + 24'(new_product) - 24'(departing_product);
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_active <= 1'b0;
      sum_step <= 5'd0;
      sum_line <= 3'd0;
    end else begin
      sum_active <= product_active;
      sum_step <= product_step;
      sum_line <= product_line;
    end
  end

  // new sum written on port B and forwarded
  assign write_enable = sum_active;
  assign write_address = {sum_line, sum_step};
  assign lane_sum = sum;

  slsc_sram_2p u_bank (
    .clk(core_clk),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data({8'd0, sum})
  );

  // ports A and B never meet on one word
  always_ff @(posedge core_clk) begin
    if (rst_n && read_enable && write_enable) begin
      assert (read_address != write_address);
    end
  end

endmodule
