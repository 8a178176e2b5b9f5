// One interpolation lane: coefficient table, eight-tap filter, linear fallback and envelope.
module lane (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         ready_registered,
  input  logic         lanes_active,
  input  logic         kernel,              // 0 sinc, 1 cubic
  input  logic [11:0]  threshold,
  input  logic         p0_valid,
  input  logic [7:0]   coef_read_address,   // {kernel, phase}
  input  logic         coef_write,
  input  logic [7:0]   coef_write_address,
  input  logic [127:0] coef_write_data,
  input  logic         p2_valid,
  input  logic [95:0]  p2_window,
  input  logic [6:0]   p2_phase,
  input  logic [1:0]   p2_raw_count,        // 0 none, 1 w[3], 2 w[2..3], 3 w[1..3]
  output logic         point_valid,
  output logic [11:0]  point_value,
  output logic [1:0]   point_mode,          // 0 sinc, 1 cubic, 2 linear
  output logic [11:0]  point_min,
  output logic [11:0]  point_max
);

  localparam int TAPS = 8;
  localparam int SUM_WIDTH = 29;
  localparam int PRODUCT_WIDTH = 26;
  localparam int LINEAR_WIDTH = 19;

  typedef logic [SUM_WIDTH-1:0] sum_row;

  typedef struct packed {
    logic               present;
    logic signed [11:0] low;
    logic signed [11:0] high;
  } raw_range;

  // Booth rows are kept with their sign bit inverted, which adds 2^14 to each row
  // and removes the sign extension. The offset takes that bias off all 48 rows and
  // adds the rounding half.
  localparam int PRODUCT_BIAS = 16384 * (1 + 4 + 16 + 64 + 256 + 1024);
  localparam sum_row KERNEL_OFFSET = sum_row'(2048 - TAPS * PRODUCT_BIAS);

  function automatic sum_row csa_sum(sum_row a, sum_row b, sum_row c);
    return a ^ b ^ c;
  endfunction

  function automatic sum_row csa_carry(sum_row a, sum_row b, sum_row c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // CLOCK GATES
  logic advance;
  logic table_clk;
  logic front_clk;
  logic back_clk;

  assign advance = ready_registered & lanes_active;

  // The table gets an edge only when P1 advances or a row is written. A held stage
  // must not re-read the macro, because its address already belongs to the next point.
  clock_gate table_gate (
    .clk         (clk),
    .enable      (advance | coef_write),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  clock_gate front_gate (
    .clk         (clk),
    .enable      (advance | rst),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  clock_gate back_gate (
    .clk         (clk),
    .enable      (advance | rst),
    .test_enable (scan_en),
    .gated_clk   (back_clk)
  );

  // COEFFICIENT TABLE
  logic [127:0] table_row;

  sram_256x128 coefficient_table (
    .clk          (table_clk),
    .chip_enable  (p0_valid | coef_write),
    .write_enable (coef_write),
    .address      (coef_write ? coef_write_address : coef_read_address),
    .write_data   (coef_write_data),
    .read_data    (table_row)
  );

  logic signed [13:0] p2_coefficient [TAPS];

  always_ff @(posedge front_clk)
    for (int j = 0; j < TAPS; j++)
      p2_coefficient[j] <= table_row[16*j +: 14];

  // P2: PARTIAL PRODUCTS
  logic [PRODUCT_WIDTH-1:0] product_sum [TAPS];
  logic [PRODUCT_WIDTH-1:0] product_carry [TAPS];

  for (genvar j = 0; j < TAPS; j++) begin : product
    logic [12:0] booth_source;
    logic [5:0] negative;
    sum_row booth_row [6];
    sum_row partial [7];
    sum_row level1 [4];
    sum_row level2 [4];
    sum_row level3 [3];

    assign booth_source = {p2_window[12*j +: 12], 1'b0};

    for (genvar k = 0; k < 6; k++) begin : digit
      logic [2:0] bits;
      logic single;
      logic double;
      logic [14:0] multiple;
      logic [14:0] term;

      assign bits = booth_source[2*k +: 3];
      assign single = bits[1] ^ bits[0];
      assign double = (bits == 3'b100) | (bits == 3'b011);
      assign multiple = ({15{single}} & {p2_coefficient[j][13], p2_coefficient[j]}) | ({15{double}} & {p2_coefficient[j], 1'b0});
      assign term = multiple ^ {15{bits[2]}};
      assign negative[k] = bits[2];
      assign booth_row[k] = sum_row'({~term[14], term[13:0]}) << (2 * k);
    end

    // Each negated row's +1 sits in the free low bits of the next row
    assign partial[0] = booth_row[0];

    for (genvar k = 1; k < 6; k++) begin : packing
      assign partial[k] = booth_row[k] | (sum_row'(negative[k-1]) << (2 * k - 2));
    end

    assign partial[6] = sum_row'(negative[5]) << 10;

    // Seven rows to two
    assign level1[0] = csa_sum(partial[0], partial[1], partial[2]);
    assign level1[1] = csa_carry(partial[0], partial[1], partial[2]);
    assign level1[2] = csa_sum(partial[3], partial[4], partial[5]);
    assign level1[3] = csa_carry(partial[3], partial[4], partial[5]);

    assign level2[0] = csa_sum(level1[0], level1[1], level1[2]);
    assign level2[1] = csa_carry(level1[0], level1[1], level1[2]);
    assign level2[2] = level1[3];
    assign level2[3] = partial[6];

    assign level3[0] = csa_sum(level2[0], level2[1], level2[2]);
    assign level3[1] = csa_carry(level2[0], level2[1], level2[2]);
    assign level3[2] = level2[3];

    // The biased rows of one product add up to less than 2^26
    assign product_sum[j] = PRODUCT_WIDTH'(csa_sum(level3[0], level3[1], level3[2]));
    assign product_carry[j] = PRODUCT_WIDTH'(csa_carry(level3[0], level3[1], level3[2]));
  end

  // P2: FIRST DIFFERENCES
  logic signed [11:0] sample [TAPS];
  logic signed [12:0] difference [TAPS-1];

  for (genvar j = 0; j < TAPS; j++) begin : window_tap
    assign sample[j] = p2_window[12*j +: 12];
  end

  for (genvar j = 0; j < TAPS - 1; j++) begin : window_step
    assign difference[j] = 13'(sample[j+1]) - 13'(sample[j]);
  end

  // P2: RAW SAMPLE RANGE
  logic tap1_above_tap2;
  logic tap2_above_tap3;
  logic tap1_above_tap3;
  logic signed [11:0] pair_low;
  logic signed [11:0] pair_high;
  raw_range raw;

  assign tap1_above_tap2 = difference[1][12];
  assign tap2_above_tap3 = difference[2][12];
  assign tap1_above_tap3 = sample[1] > sample[3];
  assign pair_low = tap2_above_tap3 ? sample[3] : sample[2];
  assign pair_high = tap2_above_tap3 ? sample[2] : sample[3];

  always_comb begin
    raw.present = p2_raw_count != 2'd0;
    case (p2_raw_count)
      2'd3: begin
        raw.low = (!tap1_above_tap2 && !tap1_above_tap3) ? sample[1] : pair_low;
        raw.high = (tap1_above_tap2 && tap1_above_tap3) ? sample[1] : pair_high;
      end
      2'd2: begin
        raw.low = pair_low;
        raw.high = pair_high;
      end
      default: begin
        raw.low = sample[3];
        raw.high = sample[3];
      end
    endcase
  end

  // P3 REGISTERS
  logic p3_valid;
  logic [PRODUCT_WIDTH-1:0] p3_product_sum [TAPS];
  logic [PRODUCT_WIDTH-1:0] p3_product_carry [TAPS];
  logic signed [12:0] p3_difference [TAPS-1];
  logic signed [11:0] p3_center;
  logic [6:0] p3_phase;
  raw_range p3_raw;

  always_ff @(posedge front_clk) begin
    if (rst)
      p3_valid <= 1'b0;
    else
      p3_valid <= p2_valid;
  end

  always_ff @(posedge front_clk) begin
    for (int j = 0; j < TAPS; j++) begin
      p3_product_sum[j] <= product_sum[j];
      p3_product_carry[j] <= product_carry[j];
    end
    for (int j = 0; j < TAPS - 1; j++)
      p3_difference[j] <= difference[j];
    p3_center <= sample[3];
    p3_phase <= p2_phase;
    p3_raw <= raw;
  end

  // P3: EIGHT PRODUCTS TO FOUR ROWS
  sum_row kernel_input [17];
  sum_row kernel_level1 [12];
  sum_row kernel_level2 [8];
  sum_row kernel_level3 [6];
  sum_row kernel_level4 [4];

  always_comb begin
    for (int j = 0; j < TAPS; j++) begin
      kernel_input[2*j] = sum_row'(p3_product_sum[j]);
      kernel_input[2*j+1] = sum_row'(p3_product_carry[j]);
    end
    kernel_input[16] = KERNEL_OFFSET;
  end

  always_comb begin
    for (int g = 0; g < 5; g++) begin
      kernel_level1[2*g] = csa_sum(kernel_input[3*g], kernel_input[3*g+1], kernel_input[3*g+2]);
      kernel_level1[2*g+1] = csa_carry(kernel_input[3*g], kernel_input[3*g+1], kernel_input[3*g+2]);
    end
    kernel_level1[10] = kernel_input[15];
    kernel_level1[11] = kernel_input[16];
  end

  always_comb
    for (int g = 0; g < 4; g++) begin
      kernel_level2[2*g] = csa_sum(kernel_level1[3*g], kernel_level1[3*g+1], kernel_level1[3*g+2]);
      kernel_level2[2*g+1] = csa_carry(kernel_level1[3*g], kernel_level1[3*g+1], kernel_level1[3*g+2]);
    end

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      kernel_level3[2*g] = csa_sum(kernel_level2[3*g], kernel_level2[3*g+1], kernel_level2[3*g+2]);
      kernel_level3[2*g+1] = csa_carry(kernel_level2[3*g], kernel_level2[3*g+1], kernel_level2[3*g+2]);
    end
    kernel_level3[4] = kernel_level2[6];
    kernel_level3[5] = kernel_level2[7];
  end

  always_comb
    for (int g = 0; g < 2; g++) begin
      kernel_level4[2*g] = csa_sum(kernel_level3[3*g], kernel_level3[3*g+1], kernel_level3[3*g+2]);
      kernel_level4[2*g+1] = csa_carry(kernel_level3[3*g], kernel_level3[3*g+1], kernel_level3[3*g+2]);
    end

  // P3: ABSOLUTE DIFFERENCES
  logic [11:0] magnitude [TAPS-1];

  for (genvar j = 0; j < TAPS - 1; j++) begin : absolute
    assign magnitude[j] = 12'(p3_difference[j] < 0 ? -p3_difference[j] : p3_difference[j]);
  end

  // P3: LINEAR PRODUCT ROWS
  // The linear result is ((128 - phase) * w[3] + phase * w[4] + 64) / 128, taken as
  // 128 * w[3] + phase * (w[4] - w[3]) in 19 bits.
  sum_row linear_input [8];
  sum_row linear_level1 [6];
  sum_row linear_level2 [4];
  sum_row linear_level3 [3];
  logic [LINEAR_WIDTH-1:0] linear_sum;
  logic [LINEAR_WIDTH-1:0] linear_carry;

  always_comb begin
    for (int i = 0; i < 7; i++)
      linear_input[i] = p3_phase[i] ? sum_row'(p3_difference[3]) << i : '0;
    linear_input[7] = (sum_row'(p3_center) << 7) | sum_row'(64);
  end

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      linear_level1[2*g] = csa_sum(linear_input[3*g], linear_input[3*g+1], linear_input[3*g+2]);
      linear_level1[2*g+1] = csa_carry(linear_input[3*g], linear_input[3*g+1], linear_input[3*g+2]);
    end
    linear_level1[4] = linear_input[6];
    linear_level1[5] = linear_input[7];
  end

  always_comb
    for (int g = 0; g < 2; g++) begin
      linear_level2[2*g] = csa_sum(linear_level1[3*g], linear_level1[3*g+1], linear_level1[3*g+2]);
      linear_level2[2*g+1] = csa_carry(linear_level1[3*g], linear_level1[3*g+1], linear_level1[3*g+2]);
    end

  assign linear_level3[0] = csa_sum(linear_level2[0], linear_level2[1], linear_level2[2]);
  assign linear_level3[1] = csa_carry(linear_level2[0], linear_level2[1], linear_level2[2]);
  assign linear_level3[2] = linear_level2[3];

  assign linear_sum = LINEAR_WIDTH'(csa_sum(linear_level3[0], linear_level3[1], linear_level3[2]));
  assign linear_carry = LINEAR_WIDTH'(csa_carry(linear_level3[0], linear_level3[1], linear_level3[2]));

  // P4 REGISTERS
  logic p4_valid;
  sum_row p4_kernel_row [4];
  logic [11:0] p4_magnitude [TAPS-1];
  logic [LINEAR_WIDTH-1:0] p4_linear_sum;
  logic [LINEAR_WIDTH-1:0] p4_linear_carry;
  raw_range p4_raw;

  always_ff @(posedge front_clk) begin
    if (rst)
      p4_valid <= 1'b0;
    else
      p4_valid <= p3_valid;
  end

  always_ff @(posedge front_clk) begin
    for (int r = 0; r < 4; r++)
      p4_kernel_row[r] <= kernel_level4[r];
    for (int j = 0; j < TAPS - 1; j++)
      p4_magnitude[j] <= magnitude[j];
    p4_linear_sum <= linear_sum;
    p4_linear_carry <= linear_carry;
    p4_raw <= p3_raw;
  end

  // P4: FOUR ROWS TO TWO
  sum_row kernel_level5 [3];
  sum_row kernel_sum;
  sum_row kernel_carry;

  assign kernel_level5[0] = csa_sum(p4_kernel_row[0], p4_kernel_row[1], p4_kernel_row[2]);
  assign kernel_level5[1] = csa_carry(p4_kernel_row[0], p4_kernel_row[1], p4_kernel_row[2]);
  assign kernel_level5[2] = p4_kernel_row[3];

  assign kernel_sum = csa_sum(kernel_level5[0], kernel_level5[1], kernel_level5[2]);
  assign kernel_carry = csa_carry(kernel_level5[0], kernel_level5[1], kernel_level5[2]);

  // P4: THRESHOLD COMPARE
  logic steep;

  always_comb begin
    steep = 1'b0;
    for (int j = 0; j < TAPS - 1; j++)
      steep = steep | (p4_magnitude[j] > threshold);
  end

  // P4: LINEAR SUM
  logic [LINEAR_WIDTH-1:0] linear_total;

  assign linear_total = p4_linear_sum + p4_linear_carry;

  // P5 REGISTERS
  logic p5_valid;
  sum_row p5_kernel_sum;
  sum_row p5_kernel_carry;
  logic p5_steep;
  logic [11:0] p5_linear_value;
  raw_range p5_raw;

  always_ff @(posedge back_clk) begin
    if (rst)
      p5_valid <= 1'b0;
    else
      p5_valid <= p4_valid;
  end

  always_ff @(posedge back_clk) begin
    p5_kernel_sum <= kernel_sum;
    p5_kernel_carry <= kernel_carry;
    p5_steep <= steep;
    p5_linear_value <= linear_total[18:7];
    p5_raw <= p4_raw;
  end

  // P5: CARRY-PROPAGATE ADD
  sum_row kernel_total;

  assign kernel_total = p5_kernel_sum + p5_kernel_carry;

  // P6 REGISTERS
  logic p6_valid;
  logic [16:0] p6_kernel_rounded;
  logic p6_steep;
  logic [11:0] p6_linear_value;
  raw_range p6_raw;

  always_ff @(posedge back_clk) begin
    if (rst)
      p6_valid <= 1'b0;
    else
      p6_valid <= p5_valid;
  end

  always_ff @(posedge back_clk) begin
    p6_kernel_rounded <= kernel_total[28:12];
    p6_steep <= p5_steep;
    p6_linear_value <= p5_linear_value;
    p6_raw <= p5_raw;
  end

  // P6: SATURATE AND SELECT
  // The linear result lies between w[3] and w[4], so only the kernel result saturates.
  logic kernel_in_range;
  logic [11:0] kernel_value;

  assign kernel_in_range = (&p6_kernel_rounded[16:11]) | ~(|p6_kernel_rounded[16:11]);
  assign kernel_value = kernel_in_range ? p6_kernel_rounded[11:0] : {p6_kernel_rounded[16], {11{~p6_kernel_rounded[16]}}};

  // P7 REGISTERS
  logic p7_valid;
  logic signed [11:0] p7_value;
  logic [1:0] p7_mode;
  raw_range p7_raw;

  always_ff @(posedge back_clk) begin
    if (rst)
      p7_valid <= 1'b0;
    else
      p7_valid <= p6_valid;
  end

  always_ff @(posedge back_clk) begin
    p7_value <= p6_steep ? p6_linear_value : kernel_value;
    p7_mode <= p6_steep ? 2'd2 : {1'b0, kernel};
    p7_raw <= p6_raw;
  end

  // P7: ENVELOPE
  logic signed [11:0] envelope_low;
  logic signed [11:0] envelope_high;

  assign envelope_low = (p7_raw.present && p7_raw.low < p7_value) ? p7_raw.low : p7_value;
  assign envelope_high = (p7_raw.present && p7_raw.high > p7_value) ? p7_raw.high : p7_value;

  // P8 REGISTERS
  always_ff @(posedge back_clk) begin
    if (rst)
      point_valid <= 1'b0;
    else
      point_valid <= p7_valid;
  end

  always_ff @(posedge back_clk) begin
    point_value <= p7_value;
    point_mode <= p7_mode;
    point_min <= envelope_low;
    point_max <= envelope_high;
  end

endmodule
