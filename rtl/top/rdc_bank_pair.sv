// ============================================================================
// rdc_bank_pair.sv  Bank i of both SRAM sets with its registers
// ============================================================================

module rdc_bank_pair (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         write_valid,
  input  logic         write_set,
  input  logic [7:0]   write_row,
  input  logic [127:0] write_data,
  input  logic         read_valid,
  input  logic         read_set,
  input  logic [7:0]   read_row,
  output logic [127:0] read_data
);

  logic         write_clk;
  logic         read_clk;
  logic         data_clk;

  logic         write_valid_q;
  logic         write_set_q;
  logic [7:0]   write_row_q;
  logic [127:0] write_data_q;
  logic         read_valid_q;
  logic         read_set_q;
  logic [7:0]   read_row_q;
  logic         data_valid;
  logic         data_set;

  logic         write_a;
  logic         write_b;
  logic         read_a;
  logic         read_b;
  logic [127:0] read_data_a;
  logic [127:0] read_data_b;

  // ==========================================================================
  // Write and read address registers
  // ==========================================================================

  rdc_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  rdc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge clk)
    if (!rst_n) begin
      write_valid_q <= 1'b0;
      read_valid_q  <= 1'b0;
      data_valid    <= 1'b0;
    end else begin
      write_valid_q <= write_valid;
      read_valid_q  <= read_valid;
      data_valid    <= read_valid_q;
    end

  always_ff @(posedge write_clk) begin
    write_set_q  <= write_set;
    write_row_q  <= write_row;
    write_data_q <= write_data;
  end

  always_ff @(posedge read_clk) begin
    read_set_q <= read_set;
    read_row_q <= read_row;
  end

  // ==========================================================================
  // Banks Ai and Bi
  // ==========================================================================

  // A write and a read of the same bank only meet after a reclaim, and the
  // write wins because the gather answers that read closed.
  assign write_a = write_valid_q & ~write_set_q;
  assign write_b = write_valid_q & write_set_q;
  assign read_a  = read_valid_q & ~read_set_q;
  assign read_b  = read_valid_q & read_set_q;

  rdc_sram_256x128 u_bank_a (
    .clk        (clk),
    .enable     (write_a | read_a),
    .write      (write_a),
    .address    (write_a ? write_row_q : read_row_q),
    .write_data (write_data_q),
    .read_data  (read_data_a)
  );

  rdc_sram_256x128 u_bank_b (
    .clk        (clk),
    .enable     (write_b | read_b),
    .write      (write_b),
    .address    (write_b ? write_row_q : read_row_q),
    .write_data (write_data_q),
    .read_data  (read_data_b)
  );

  // ==========================================================================
  // Read data register
  // ==========================================================================

  always_ff @(posedge clk)
    data_set <= read_set_q;

  rdc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk)
    read_data <= data_set ? read_data_b : read_data_a;

endmodule
