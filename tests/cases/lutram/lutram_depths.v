// LUT RAMs of 2, 4, 8 and 16 words with initial content, read asynchronously
module lutram_depths (
  input            clk,
  input      [3:0] write_address,
  input      [3:0] read_address,
  input      [7:0] write_data,
  input      [3:0] write_enable,
  output     [7:0] read_two,
  output     [7:0] read_four,
  output     [7:0] read_eight,
  output     [7:0] read_sixteen
);
  reg [7:0] two     [0:1];
  reg [7:0] four    [0:3];
  reg [7:0] eight   [0:7];
  reg [7:0] sixteen [0:15];

  integer index;
  initial begin
    for (index = 0; index < 2; index = index + 1)  two[index]     = 8'h31 + 8'd7 * index;
    for (index = 0; index < 4; index = index + 1)  four[index]    = 8'h52 + 8'd13 * index;
    for (index = 0; index < 8; index = index + 1)  eight[index]   = 8'h93 + 8'd29 * index;
    for (index = 0; index < 16; index = index + 1) sixteen[index] = 8'hc4 + 8'd37 * index;
  end

  always @(posedge clk) begin
    if (write_enable[0]) two[write_address[0]]       <= write_data;
    if (write_enable[1]) four[write_address[1:0]]    <= write_data;
    if (write_enable[2]) eight[write_address[2:0]]   <= write_data;
    if (write_enable[3]) sixteen[write_address]      <= write_data;
  end

  assign read_two     = two[read_address[0]];
  assign read_four    = four[read_address[1:0]];
  assign read_eight   = eight[read_address[2:0]];
  assign read_sixteen = sixteen[read_address];
endmodule
