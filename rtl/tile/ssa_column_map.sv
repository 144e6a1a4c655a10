module ssa_column_map (
  input  logic        clk,
  input  logic        write,
  input  logic [5:0]  write_entry,
  input  logic [27:0] write_data,
  input  logic        read,
  input  logic [5:0]  read_entry,
  output logic [27:0] read_data
);

  ssa_sram_64x28 u_sram (
    .clk    (clk),
    .enable (write || read),
    .write  (write),
    .addr   (write ? write_entry : read_entry),
    .wdata  (write_data),
    .rdata  (read_data)
  );

endmodule
