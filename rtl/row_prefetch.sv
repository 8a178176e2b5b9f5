// Queue of the next segment rows, read from the tile buffer in even and odd pairs.
module row_prefetch #(
  parameter  int LANES = 2,
  localparam int ADVANCE_BITS = (3 * LANES + 7) / 8 > 1 ? 2 : 1
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    ready_registered,
  input  logic                    lanes_active,
  input  logic                    p0_valid,
  input  logic [ADVANCE_BITS-1:0] p0_advance,
  input  logic                    job_start,
  input  logic                    queue_start,
  input  logic [17:0]             first_row,
  input  logic                    points_pending,
  input  logic [16:0]             segment_beats,
  input  logic                    row_readable,
  output logic [16:0]             read_pair,
  output logic                    read_even,
  output logic                    read_odd,
  input  logic [95:0]             even_row,
  input  logic [95:0]             odd_row,
  output logic [17:0]             rows_captured,
  output logic [287:0]            window_rows
);

  localparam int ROWS = 8;

  // QUEUE CONTROL
  // Row q[0] is the base row of lane 0 of the group in P1. The queue moves on
  // when the next group enters P1, by that group's advance.
  logic [17:0]             read_row;
  logic [17:0]             read_limit;
  logic                    reader_on;
  logic                    capture;
  logic [3:0]              fill;
  logic [ADVANCE_BITS-1:0] shift;
  logic [4:0]              fill_after_shift;
  logic                    room;
  logic                    row_in_segment;
  logic                    odd_in_segment;
  logic                    read;

  assign shift = ready_registered & lanes_active & p0_valid ? p0_advance : '0;
  assign fill_after_shift = 5'(fill) + (capture ? 5'd2 : 5'd0) - 5'(shift);
  assign room = fill_after_shift <= 5'(ROWS - 2);

  // Pairs past the segment end are not read from the tiles but still take
  // their queue slots, so that every group waits for the same two pairs.
  assign row_in_segment = read_row < 18'(segment_beats);
  assign odd_in_segment = read_row[17:1] < 17'(segment_beats[16:1]);
  assign read = reader_on & points_pending & read_row < read_limit & (row_readable | ~row_in_segment) & room;
  assign read_pair = read_row[17:1];
  assign read_even = read & row_in_segment;
  assign read_odd = read & odd_in_segment;

  // Until the first row is known the read row stays at 0, which lets the
  // writer fill tile uses 0 and 1 only.
  always_ff @(posedge clk) begin
    if (rst) begin
      reader_on <= 1'b0;
      capture <= 1'b0;
      fill <= 4'd0;
      read_row <= 18'd0;
      rows_captured <= 18'd0;
    end else if (job_start) begin
      reader_on <= 1'b0;
      capture <= 1'b0;
      read_row <= 18'd0;
      rows_captured <= 18'd0;
    end else if (queue_start) begin
      reader_on <= 1'b1;
      fill <= 4'd0;
      read_row <= first_row;
      rows_captured <= first_row;
    end else begin
      capture <= read;
      fill <= fill_after_shift[3:0];
      if (read)
        read_row <= read_row + 18'd2;
      if (capture)
        rows_captured <= rows_captured + 18'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_start)
      read_limit <= 18'(segment_beats) + 18'd2;
  end

  // QUEUE ROWS
  logic [95:0] queue [ROWS];
  logic [95:0] queue_next [ROWS];

  always_comb begin
    for (int slot = 0; slot < ROWS; slot++) begin
      logic [4:0] source;
      source = 5'(slot) + 5'(shift);
      queue_next[slot] = queue[slot];
      if (source < 5'(fill))
        queue_next[slot] = queue[source[2:0]];
      else if (capture & source == 5'(fill))
        queue_next[slot] = even_row;
      else if (capture & source == 5'(fill) + 5'd1)
        queue_next[slot] = odd_row;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < ROWS; slot++)
      queue[slot] <= queue_next[slot];
  end

  assign window_rows = {queue[2], queue[1], queue[0]};

endmodule
