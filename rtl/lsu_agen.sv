// Address generator: effective address, line and page crossing.
module lsu_agen (
  input  logic [63:0] base,
  input  logic [63:0] offset,
  input  logic [3:0]  size,            // bytes minus one
  output logic [11:0] page_offset,
  output logic        line_cross,      // bytes continue in the next line
  output logic        page_cross,      // bytes continue in the next page
  output logic [3:0]  first_size,      // bytes minus one up to the end of the line
  output logic [3:0]  second_size      // bytes minus one in the next line
);

  logic [63:0] address;
  logic [12:0] last_byte;
  logic [6:0]  line_end;

  // Only the page offset leaves this unit: the page number comes from translation.
  assign address = base + offset;

  assign page_offset = address[11:0];

  // LAST BYTE
  assign last_byte = {1'b0, address[11:0]} + {9'd0, size};

  assign line_end = {1'b0, address[5:0]} + {3'd0, size};

  assign page_cross = last_byte[12];

  assign line_cross = line_end[6];

  // SPLIT AT THE LINE END
  assign first_size = line_cross ? ~address[3:0] : size;

  assign second_size = line_end[3:0];

endmodule
