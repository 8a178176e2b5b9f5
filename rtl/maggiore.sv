// Maggiore-IZE zoom interpolator with a glitch-preserving envelope.
module maggiore #(
  parameter int LANES = 2
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         tile_valid,
  input  logic         tile_tag,
  input  logic [127:0] tile_data,
  output logic         tile_ready,
  output logic         out_valid,
  output logic [191:0] out_data,
  input  logic         out_ready,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in,
  input  logic         ring_shift,
  input  logic         ring_update,
  output logic         ring_out,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  localparam int ADVANCE_BITS = (3 * LANES + 7) / 8 > 1 ? 2 : 1;

  // RESETS
  // Each unit group takes its own copy of the registered reset, so that no
  // single flop drives the whole core. The copies must not be merged.
  localparam int RESET_TILE = 0;
  localparam int RESET_PREFETCH = 1;
  localparam int RESET_POSITION = 2;
  localparam int RESET_OUTPUT = 3;
  localparam int RESET_SYNC = 4;
  localparam int RESET_LANE = 5;
  localparam int CORE_RESET_COPIES = RESET_LANE + LANES;

  localparam int RESET_RING = 0;
  localparam int RESET_RING_SYNC = 1;

  logic core_reset_entry;
  (* keep *) logic [CORE_RESET_COPIES-1:0] core_reset;
  logic ring_reset_entry;
  (* keep *) logic [1:0] ring_reset;

  always_ff @(posedge core_clk)
    core_reset_entry <= ~core_rst_n;

  always_ff @(posedge core_clk)
    core_reset <= {CORE_RESET_COPIES{core_reset_entry}};

  always_ff @(posedge ring_clk)
    ring_reset_entry <= ~ring_rst_n;

  always_ff @(posedge ring_clk)
    ring_reset <= {2{ring_reset_entry}};

  // The scan chains are stitched after synthesis.
  assign scan_out = '0;

  // REGISTER RING AND JOB START
  logic [103:0] job_word;
  logic         start_request;
  logic         request_pending;
  logic         go_lost;
  logic         core_busy_ring;
  logic         coefficient_error_ring;
  logic         job_start;
  logic [103:0] job_params;
  logic         job_running;
  logic         core_idle;
  logic         coefficient_error;

  ring ring (
    .clk               (ring_clk),
    .rst               (ring_reset[RESET_RING]),
    .ring_in           (ring_in),
    .ring_shift        (ring_shift),
    .ring_update       (ring_update),
    .ring_out          (ring_out),
    .job_word          (job_word),
    .start_request     (start_request),
    .request_pending   (request_pending),
    .go_lost           (go_lost),
    .core_busy         (core_busy_ring),
    .coefficient_error (coefficient_error_ring)
  );

  job_sync job_sync (
    .ring_clk               (ring_clk),
    .ring_rst               (ring_reset[RESET_RING_SYNC]),
    .start_request          (start_request),
    .request_pending        (request_pending),
    .go_lost                (go_lost),
    .core_busy_ring         (core_busy_ring),
    .coefficient_error_ring (coefficient_error_ring),
    .core_clk               (core_clk),
    .core_rst               (core_reset[RESET_SYNC]),
    .job_word               (job_word),
    .core_idle              (core_idle),
    .job_start              (job_start),
    .job_params             (job_params),
    .core_busy              (job_running),
    .coefficient_error      (coefficient_error)
  );

  // FRONT END
  logic                    job_loaded;
  logic                    points_pending;
  logic [16:0]             segment_beats;
  logic                    beats_complete;
  logic                    write_allowed;
  logic                    row_readable;
  logic                    sample_write;
  logic [16:0]             sample_row;
  logic [127:0]            sample_data;
  logic                    coef_write;
  logic [7:0]              coef_write_address;
  logic [127:0]            coef_write_data;
  logic [16:0]             read_pair;
  logic                    read_even;
  logic                    read_odd;
  logic [95:0]             even_row;
  logic [95:0]             odd_row;
  logic [17:0]             rows_captured;
  logic [287:0]            window_rows;
  logic                    queue_start;
  logic [17:0]             first_row;
  logic                    lanes_active;
  logic [LANES:0]          ready_registered;
  logic [LANES-1:0]        p0_valid;
  logic [LANES*8-1:0]      coef_read_address;
  logic [LANES*40-1:0]     p0_select;
  logic [LANES*2-1:0]      p0_raw_count;
  logic [ADVANCE_BITS-1:0] p0_advance;

  tile_port tile_port (
    .clk                (core_clk),
    .rst                (core_reset[RESET_TILE]),
    .rst_entry          (core_reset_entry),
    .tile_valid         (tile_valid),
    .tile_tag           (tile_tag),
    .tile_data          (tile_data),
    .tile_ready         (tile_ready),
    .job_start          (job_start),
    .job_running        (job_running),
    .job_loaded         (job_loaded),
    .points_pending     (points_pending),
    .segment_beats      (segment_beats),
    .write_allowed      (write_allowed),
    .sample_write       (sample_write),
    .sample_row         (sample_row),
    .sample_data        (sample_data),
    .beats_complete     (beats_complete),
    .coef_write         (coef_write),
    .coef_write_address (coef_write_address),
    .coef_write_data    (coef_write_data),
    .coefficient_error  (coefficient_error)
  );

  tile_buffer tile_buffer (
    .clk            (core_clk),
    .sample_write   (sample_write),
    .sample_row     (sample_row),
    .sample_data    (sample_data),
    .beats_complete (beats_complete),
    .read_pair      (read_pair),
    .read_even      (read_even),
    .read_odd       (read_odd),
    .write_allowed  (write_allowed),
    .row_readable   (row_readable),
    .even_row       (even_row),
    .odd_row        (odd_row)
  );

  row_prefetch #(
    .LANES (LANES)
  ) row_prefetch (
    .clk              (core_clk),
    .rst              (core_reset[RESET_PREFETCH]),
    .ready_registered (ready_registered[LANES]),
    .lanes_active     (lanes_active),
    .p0_valid         (p0_valid[0]),
    .p0_advance       (p0_advance),
    .job_start        (job_start),
    .queue_start      (queue_start),
    .first_row        (first_row),
    .points_pending   (points_pending),
    .segment_beats    (segment_beats),
    .row_readable     (row_readable),
    .read_pair        (read_pair),
    .read_even        (read_even),
    .read_odd         (read_odd),
    .even_row         (even_row),
    .odd_row          (odd_row),
    .rows_captured    (rows_captured),
    .window_rows      (window_rows)
  );

  position #(
    .LANES (LANES)
  ) position (
    .clk               (core_clk),
    .rst               (core_reset[RESET_POSITION]),
    .scan_en           (scan_en),
    .ready_registered  (ready_registered[LANES]),
    .job_start         (job_start),
    .job_params        (job_params[91:0]),
    .beats_complete    (beats_complete),
    .rows_captured     (rows_captured),
    .job_running       (job_running),
    .core_idle         (core_idle),
    .job_loaded        (job_loaded),
    .points_pending    (points_pending),
    .segment_beats     (segment_beats),
    .queue_start       (queue_start),
    .first_row         (first_row),
    .lanes_active      (lanes_active),
    .p0_valid          (p0_valid),
    .coef_read_address (coef_read_address),
    .p0_select         (p0_select),
    .p0_raw_count      (p0_raw_count),
    .p0_advance        (p0_advance)
  );

  // LANES
  logic [LANES-1:0]    point_valid;
  logic [LANES*12-1:0] point_value;
  logic [LANES*2-1:0]  point_mode;
  logic [LANES*12-1:0] point_min;
  logic [LANES*12-1:0] point_max;

  for (genvar i = 0; i < LANES; i++) begin : lanes
    logic        p2_valid;
    logic [95:0] p2_window;
    logic [6:0]  p2_phase;
    logic [1:0]  p2_raw_count;

    window_extract window_extract (
      .clk              (core_clk),
      .rst              (core_reset[RESET_LANE + i]),
      .scan_en          (scan_en),
      .ready_registered (ready_registered[i]),
      .lanes_active     (lanes_active),
      .p0_valid         (p0_valid[i]),
      .p0_select        (p0_select[40*i +: 40]),
      .p0_phase         (coef_read_address[8*i +: 7]),
      .p0_raw_count     (p0_raw_count[2*i +: 2]),
      .window_rows      (window_rows),
      .p2_valid         (p2_valid),
      .p2_window        (p2_window),
      .p2_phase         (p2_phase),
      .p2_raw_count     (p2_raw_count)
    );

    lane lane (
      .clk                (core_clk),
      .rst                (core_reset[RESET_LANE + i]),
      .scan_en            (scan_en),
      .ready_registered   (ready_registered[i]),
      .lanes_active       (lanes_active),
      .kernel             (job_params[91]),
      .threshold          (job_params[103:92]),
      .p0_valid           (p0_valid[i]),
      .coef_read_address  (coef_read_address[8*i +: 8]),
      .coef_write         (coef_write),
      .coef_write_address (coef_write_address),
      .coef_write_data    (coef_write_data),
      .p2_valid           (p2_valid),
      .p2_window          (p2_window),
      .p2_phase           (p2_phase),
      .p2_raw_count       (p2_raw_count),
      .point_valid        (point_valid[i]),
      .point_value        (point_value[12*i +: 12]),
      .point_mode         (point_mode[2*i +: 2]),
      .point_min          (point_min[12*i +: 12]),
      .point_max          (point_max[12*i +: 12])
    );
  end

  // OUTPUT PORT
  output_port #(
    .LANES (LANES)
  ) output_port (
    .clk              (core_clk),
    .rst              (core_reset[RESET_OUTPUT]),
    .rst_entry        (core_reset_entry),
    .scan_en          (scan_en),
    .out_ready        (out_ready),
    .out_valid        (out_valid),
    .out_data         (out_data),
    .ready_registered (ready_registered),
    .lanes_active     (lanes_active),
    .point_valid      (point_valid),
    .point_value      (point_value),
    .point_mode       (point_mode),
    .point_min        (point_min),
    .point_max        (point_max)
  );

endmodule
