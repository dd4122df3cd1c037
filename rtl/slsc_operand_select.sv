module slsc_operand_select (
  input  logic               core_clk,
  input  logic               scan_en,
  input  logic               select_active,
  input  logic [4:0]         select_index,
  input  logic [4:0]         select_step,
  input  logic [255:0]       new_row,
  input  logic [255:0]       departing_row,
  output logic signed [7:0]  new_i,
  output logic signed [7:0]  new_j,
  output logic signed [7:0]  departing_i,
  output logic signed [7:0]  departing_j
);

  logic operand_clk;

  slsc_clock_gate u_operand_gate (
    .clk(core_clk),
    .enable(select_active),
    .scan_en(scan_en),
    .gated_clk(operand_clk)
  );

  // operands i = s - p and j = s from both rows
  always_ff @(posedge operand_clk) begin
    new_i <= new_row[select_index*8 +: 8];
    new_j <= new_row[select_step*8 +: 8];
    departing_i <= departing_row[select_index*8 +: 8];
    departing_j <= departing_row[select_step*8 +: 8];
  end

endmodule
