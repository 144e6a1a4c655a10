module ssa_weight_buffer (
  input  logic        clk,
  input  logic        write,
  input  logic        write_buffer,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read,
  input  logic        read_buffer,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data
);

  logic [31:0] buffer_data [2];
  logic        read_data_buffer;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    logic buffer_write;
    logic buffer_read;

    assign buffer_write = write && write_buffer == 1'(buffer);
    assign buffer_read = read && read_buffer == 1'(buffer);

    ssa_sram_256x32 u_sram (
      .clk    (clk),
      .enable (buffer_write || buffer_read),
      .write  (buffer_write),
      .addr   (buffer_write ? write_address : read_address),
      .wdata  (write_data),
      .rdata  (buffer_data[buffer])
    );
  end

  // read data one cycle after the address
  always_ff @(posedge clk) begin
    read_data_buffer <= read_buffer;
  end

  assign read_data = buffer_data[read_data_buffer];

endmodule
