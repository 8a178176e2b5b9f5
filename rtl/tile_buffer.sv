// Two tiles of segment rows in four single-port SRAMs, split by row parity.
module tile_buffer (
  input  logic         clk,
  input  logic         sample_write,
  input  logic [16:0]  sample_row,
  input  logic [127:0] sample_data,
  input  logic         beats_complete,
  input  logic [16:0]  read_pair,
  input  logic         read_even,
  input  logic         read_odd,
  output logic         write_allowed,
  output logic         row_readable,
  output logic [95:0]  even_row,
  output logic [95:0]  odd_row
);

  // TILE OWNERSHIP
  // Row k belongs to tile use k >> 9, which lives in tile (k >> 9) mod 2. A use
  // is written once the reader has left the use two below it, and read once it
  // is full or holds the last beat, so reader and writer never meet on a tile.
  logic [8:0] write_use;
  logic [8:0] read_use;

  assign write_use = {1'b0, sample_row[16:9]};
  assign read_use = read_pair[16:8];
  assign write_allowed = write_use <= read_use + 9'd1;
  assign row_readable = read_use < write_use | beats_complete;

  // MACROS
  logic [127:0] read_data [2][2];

  for (genvar tile = 0; tile < 2; tile++) begin : tiles
    for (genvar parity = 0; parity < 2; parity++) begin : parities
      logic write_here;
      logic read_here;

      assign write_here = sample_write & sample_row[9] == 1'(tile) & sample_row[0] == 1'(parity);
      assign read_here = (parity == 0 ? read_even : read_odd) & read_pair[8] == 1'(tile);

      sram_256x128 memory (
        .clk          (clk),
        .chip_enable  (write_here | read_here),
        .write_enable (write_here),
        .address      (write_here ? sample_row[8:1] : read_pair[7:0]),
        .write_data   (sample_data),
        .read_data    (read_data[tile][parity])
      );
    end
  end

  // READ DATA
  // The macros are clocked every cycle, so read data is valid for one cycle
  // only. The queue takes it at the next edge.
  logic read_tile;

  always_ff @(posedge clk)
    read_tile <= read_pair[8];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      even_row[12*j +: 12] = read_data[read_tile][0][16*j +: 12];
      odd_row[12*j +: 12] = read_data[read_tile][1][16*j +: 12];
    end
  end

endmodule
