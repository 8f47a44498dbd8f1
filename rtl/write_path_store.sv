module write_path_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         write_en,
  input  logic [5:0]   write_row,
  input  logic [255:0] write_data,
  input  logic [31:0]  write_byte_en,
  input  logic         read_en,
  input  logic [5:0]   read_row,
  output logic [255:0] read_data
);

  // writes reach the macros a cycle late through a register placed beside them, because the byte enables
  // are decided late in the merge cycle and the macros sit at the far corner; a row is never read in the
  // cycle after its write
  logic         staged_write_en;
  logic [5:0]   staged_row;
  logic [255:0] staged_data;
  logic [31:0]  staged_byte_en;

  always_ff @(posedge clk) begin
    if (rst) begin
      staged_write_en <= 1'b0;
    end else begin
      staged_write_en <= write_en;
    end
  end

  always_ff @(posedge clk) begin
    staged_row <= write_row;
    staged_data <= write_data;
    staged_byte_en <= write_byte_en;
  end

  // one quarter of the codeword in each macro
  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
    sram_2p_64x64 u_sram (
      .write_clk     (clk),
      .write_en      (staged_write_en),
      .write_addr    (staged_row),
      .write_data    (staged_data[64*quarter +: 64]),
      .write_byte_en (staged_byte_en[8*quarter +: 8]),
      .read_clk      (clk),
      .read_en       (read_en),
      .read_addr     (read_row),
      .read_data     (read_data[64*quarter +: 64])
    );
  end

endmodule
