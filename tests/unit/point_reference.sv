package point_reference;

  typedef struct packed {
    logic [11:0] value;
    logic [1:0]  mode;
    logic [11:0] low;
    logic [11:0] high;
    logic [12:0] slope;
    logic        saturated;
  } point_result;

  function automatic int clamp_sample(int x);
    if (x > 2047)
      return 2047;
    if (x < -2048)
      return -2048;
    return x;
  endfunction

  // POINT ARITHMETIC
  function automatic point_result compute_point(logic [95:0] window, logic [127:0] row, int phase, bit kernel, int threshold, int raw_count);
    point_result result;
    int sample [8];
    longint weight [8];
    longint total;
    longint rounded;
    int slope;
    int difference;
    int low;
    int high;

    for (int j = 0; j < 8; j++)
      sample[j] = $signed(window[12*j +: 12]);

    slope = 0;
    for (int j = 0; j < 7; j++) begin
      difference = sample[j+1] - sample[j];
      if (difference < 0)
        difference = -difference;
      if (difference > slope)
        slope = difference;
    end

    if (slope > threshold) begin
      for (int j = 0; j < 8; j++)
        weight[j] = 0;
      weight[3] = 4096 - 32 * phase;
      weight[4] = 32 * phase;
      result.mode = 2'd2;
    end else begin
      for (int j = 0; j < 8; j++)
        weight[j] = $signed(row[16*j +: 14]);
      result.mode = {1'b0, kernel};
    end

    total = 0;
    for (int j = 0; j < 8; j++)
      total = total + weight[j] * sample[j];

    rounded = (total + 2048) >>> 12;
    result.saturated = 1'b0;
    if (rounded > 2047) begin
      rounded = 2047;
      result.saturated = 1'b1;
    end
    if (rounded < -2048) begin
      rounded = -2048;
      result.saturated = 1'b1;
    end

    low = int'(rounded);
    high = int'(rounded);
    for (int r = 0; r < raw_count; r++) begin
      if (sample[3-r] < low)
        low = sample[3-r];
      if (sample[3-r] > high)
        high = sample[3-r];
    end

    result.value = rounded[11:0];
    result.low = low[11:0];
    result.high = high[11:0];
    result.slope = slope[12:0];
    return result;
  endfunction

  // WINDOWS
  // Styles: 0 uniform, 1 smooth, 2 full-scale extremes, 3 one step at the threshold edge.
  function automatic logic [95:0] make_window(int style, int threshold);
    logic [95:0] window;
    int sample [8];
    int step_limit;
    int edge_tap;
    int edge_step;
    int shift;
    int extremes [6] = '{-2048, -2047, -1, 0, 2046, 2047};

    case (style)
      1: begin
        step_limit = 1 + $urandom_range(0, threshold < 64 ? 64 : threshold);
        sample[0] = $urandom_range(0, 4095) - 2048;
        for (int j = 1; j < 8; j++)
          sample[j] = clamp_sample(sample[j-1] + $urandom_range(0, 2 * step_limit) - step_limit);
      end
      2: begin
        for (int j = 0; j < 8; j++)
          sample[j] = extremes[$urandom_range(0, 5)];
      end
      3: begin
        step_limit = threshold;
        sample[0] = $urandom_range(0, 512) - 256;
        for (int j = 1; j < 8; j++)
          sample[j] = clamp_sample(sample[j-1] + $urandom_range(0, 2 * step_limit) - step_limit);
        edge_tap = $urandom_range(0, 6);
        edge_step = threshold + $urandom_range(0, 1);
        if ($urandom_range(0, 1) == 1)
          edge_step = -edge_step;
        shift = sample[edge_tap] + edge_step - sample[edge_tap+1];
        for (int j = edge_tap + 1; j < 8; j++)
          sample[j] = clamp_sample(sample[j] + shift);
      end
      default: begin
        for (int j = 0; j < 8; j++)
          sample[j] = $urandom_range(0, 4095) - 2048;
      end
    endcase

    for (int j = 0; j < 8; j++)
      window[12*j +: 12] = sample[j][11:0];
    return window;
  endfunction

  // COEFFICIENT ROWS
  // Styles: 0 random magnitude per row, 1 full-scale extremes. Spare bits are random.
  function automatic logic [127:0] make_row(int style);
    logic [127:0] row;
    int width;
    int coefficient;

    row = {$urandom, $urandom, $urandom, $urandom};
    width = 2 + $urandom_range(0, 12);
    for (int j = 0; j < 8; j++) begin
      if (style == 1)
        coefficient = $urandom_range(0, 1) == 1 ? 8191 : -8192;
      else
        coefficient = $urandom_range(0, (1 << width) - 1) - (1 << (width - 1));
      row[16*j +: 14] = coefficient[13:0];
    end
    return row;
  endfunction

endpackage
