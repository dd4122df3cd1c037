module slsc_window (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         fetch_request,
  input  logic [2:0]   fetch_line,
  input  logic [3:0]   fetch_slot,
  output logic         fetched,
  input  logic         running,
  input  logic [4:0]   step,
  input  logic [2:0]   row_line,
  input  logic [3:0]   row_slot,
  input  logic [255:0] new_row,
  output logic [255:0] departing_data
);

  logic [1:0]  read_pending;
  logic [1:0]  read_wanted;
  logic        read_half;
  logic        read_now;
  logic        write_now;
  logic        write_half;
  logic        capture;
  logic        capture_half;
  logic [7:0]  ring_address;
  logic [63:0] even_data;
  logic [63:0] odd_data;
  logic [63:0] even_read;
  logic [63:0] odd_read;
  logic [1:0]  capture_enable;
  logic [1:0]  capture_clk;

  // The running row's own words go in at steps 1 and 2. A prefetch read that
  // meets one of them waits, because a ring has a single port.
  assign write_now = running && (step == 5'd1 || step == 5'd2);
  assign write_half = step[1];

  // A request restarts both reads. Its address stays in the input's row
  // registers until the row starts.
  assign read_wanted = fetch_request ? 2'b11 : read_pending;
  assign read_now = !write_now && read_wanted != 2'b00;
  assign read_half = !read_wanted[0];

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 2'b00;
      capture <= 1'b0;
      capture_half <= 1'b0;
    end else begin
      read_pending <= read_wanted;
      if (read_now) begin
        read_pending[read_half] <= 1'b0;
      end
      capture <= read_now;
      capture_half <= read_half;
    end
  end

  assign fetched = read_wanted == 2'b00 && !capture;

  // rings: word w of a row sits in ring w[0] at {line, slot, w[1]}
  assign ring_address = write_now ? {row_line, row_slot, write_half} : {fetch_line, fetch_slot, read_half};
  assign even_data = write_half ? new_row[128 +: 64] : new_row[0 +: 64];
  assign odd_data = write_half ? new_row[192 +: 64] : new_row[64 +: 64];

  slsc_sram_1p u_ring0 (
    .clk(core_clk),
    .read(read_now),
    .write(write_now),
    .address(ring_address),
    .write_data(even_data),
    .read_data(even_read)
  );

  slsc_sram_1p u_ring1 (
    .clk(core_clk),
    .read(read_now),
    .write(write_now),
    .address(ring_address),
    .write_data(odd_data),
    .read_data(odd_read)
  );

  // prefetch buffer, loaded straight from the ring outputs
  for (genvar half = 0; half < 2; half++) begin : g_prefetch
    logic [63:0] even_word;
    logic [63:0] odd_word;

    assign capture_enable[half] = capture && capture_half == 1'(half);

    slsc_clock_gate u_gate (
      .clk(core_clk),
      .enable(capture_enable[half]),
      .scan_en(scan_en),
      .gated_clk(capture_clk[half])
    );

    always_ff @(posedge capture_clk[half]) begin
      even_word <= even_read;
      odd_word <= odd_read;
    end

    assign departing_data[half*128 +: 64] = even_word;
    assign departing_data[half*128+64 +: 64] = odd_word;
  end

  always_ff @(posedge core_clk) begin
    if (rst_n) begin
      assert (!(read_now && write_now));
    end
  end

endmodule
