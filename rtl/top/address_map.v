// Line address to channel, bank, row and column for the four visit streams.
module address_map (
  input  wire [29:0] line_0,          // address bits 35:6
  input  wire [29:0] line_1,
  input  wire [29:0] line_2,
  input  wire [29:0] line_3,
  output wire [11:0] channel,         // 3 bits a stream
  output wire [15:0] bank,            // {bank group, bank}
  output wire [71:0] row,
  output wire [19:0] column
);

  wire [119:0] lines = {line_3, line_2, line_1, line_0};

  genvar stream;
  generate
    for (stream = 0; stream < 4; stream = stream + 1) begin : g_stream
      wire [29:0] line = lines[30*stream +: 30];

      // Line address bit n is byte address bit n+6
      assign channel[3*stream +: 3]  = line[2:0];
      assign column[5*stream +: 5]   = line[7:3];
      assign bank[4*stream +: 4]     = {line[9:8], line[11:10]};
      assign row[18*stream +: 18]    = line[29:12];
    end
  endgenerate

endmodule
