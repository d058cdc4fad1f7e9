// Coarse delay of the four elements of one tile
//
// We keep a 256-sample history of each element in one SRAM, four consecutive
// samples to a word, element i's blocks starting i samples after element 0's.
// Every even cycle writes the block that the new sample completes, and every
// odd cycle reads, for one element in turn, the block that its delayed stream
// needs next into one of two staging words. The output stage picks each
// delayed sample from the staging words and zeroes it until it was written
// since the lock, and for eight samples after a change of the delay.

module feeder
  import cuanza_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,
  input  logic                                      in_valid,
  input  logic [FEED_WIDTH-1:0]                     in_data,
  input  logic                                      swap,
  input  logic [TILE_ELEMENTS-1:0][DELAY_WIDTH-1:0] shadow_delay,
  output logic                                      feed_valid,
  output logic [FEED_WIDTH-1:0]                     feed_data
);

  localparam int COUNT_WIDTH = 9;
  localparam int BLOCK_WIDTH = 6;
  localparam int BLANK_WIDTH = 4;
  localparam int BLANK_SAMPLES = 8;

  typedef logic [TILE_ELEMENTS-1:0][SAMPLE_WIDTH-1:0] samples_t;
  typedef logic [TILE_ELEMENTS-1:0][DELAY_WIDTH-1:0] delays_t;

  function automatic logic [DELAY_WIDTH-1:0] clamp(logic [DELAY_WIDTH-1:0] value);
    if (value < D_MIN) begin
      return D_MIN;
    end
    if (value > D_MAX) begin
      return D_MAX;
    end
    return value;
  endfunction

  logic read_cycle;
  logic data_cycle;
  logic select_cycle;
  logic [COUNT_WIDTH-1:0] sample_count;
  logic [COUNT_WIDTH-1:0] next_count;
  logic count_wrapped;

  samples_t new_samples;
  samples_t [2:0] history;
  logic history_clk;

  logic write_request;
  logic [1:0] write_element;
  logic [BLOCK_WIDTH-1:0] write_block;
  samples_t write_word;

  logic read_request;
  logic [1:0] read_element;
  logic [DELAY_WIDTH-1:0] read_delay;
  logic [COUNT_WIDTH-2:0] read_block;
  samples_t read_word;

  logic arrival_load;
  logic [1:0] arrival_element;
  logic arrival_parity;
  samples_t [TILE_ELEMENTS-1:0][1:0] staging;

  logic swap_q;
  logic swap_held;
  logic swap_settle;
  logic active_clk;
  logic select_clk;
  delays_t delay_active;
  delays_t delay_select;
  logic [TILE_ELEMENTS-1:0][BLANK_WIDTH-1:0] blank;

  samples_t feed_next;
  logic feed_clk;

  // Sample phase
  // The input register holds sample n in cycle 2n; we read in 2n + 1, the
  // read data arrives in 2n + 2 and the output stage selects in 2n + 3.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_cycle <= 1'b0;
      data_cycle <= 1'b0;
      select_cycle <= 1'b0;
      feed_valid <= 1'b0;
    end else begin
      read_cycle <= in_valid;
      data_cycle <= read_cycle;
      select_cycle <= data_cycle;
      feed_valid <= select_cycle;
    end
  end

  // Sample count
  // It moves on at the end of each read cycle, so it is n in cycles 2n and
  // 2n + 1 and n + 1 in the output stage.
  assign next_count = sample_count + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_count <= '0;
      count_wrapped <= 1'b0;
    end else if (read_cycle) begin
      sample_count <= next_count;
      count_wrapped <= count_wrapped || &sample_count;
    end
  end

  // Sample history
  assign new_samples = in_data;

  clock_gate history_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    history <= {history[1:0], new_samples};
  end

  // Block write
  // Sample n completes the block of element (n + 1) mod 4 that ends with it.
  assign write_request = in_valid;
  assign write_element = next_count[1:0];
  assign write_block = next_count[BLOCK_WIDTH+1:2] - 1'b1;
  assign write_word = {new_samples[write_element], history[0][write_element],
                       history[1][write_element], history[2][write_element]};

  // Block read
  // In slot n = 4j + i element i reads block j - floor(D/4), unless that block
  // lies before the lock.
  assign read_element = sample_count[1:0];
  assign read_delay = delay_active[read_element];
  assign read_block = {1'b0, sample_count[COUNT_WIDTH-1:2]} - {1'b0, read_delay[DELAY_WIDTH-1:2]};
  assign read_request = read_cycle && (count_wrapped || !read_block[COUNT_WIDTH-2]);

  ram_256x64 ram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (write_request || read_request),
    .write      (write_request),
    .address    (write_request ? {write_element, write_block}
                               : {read_element, read_block[BLOCK_WIDTH-1:0]}),
    .write_data (write_word),
    .read_data  (read_word)
  );

  // Read staging, one word per block parity
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_load <= 1'b0;
    end else begin
      arrival_load <= read_request;
    end
  end

  always_ff @(posedge clk) begin
    arrival_element <= read_element;
    arrival_parity <= read_block[0];
  end

  for (genvar i = 0; i < TILE_ELEMENTS; i++) begin : element_staging
    for (genvar p = 0; p < 2; p++) begin : parity_staging
      logic staging_clk;
      samples_t word;

      clock_gate staging_gate (
        .clk         (clk),
        .enable      (arrival_load && arrival_element == 2'(i) && arrival_parity == 1'(p)),
        .test_enable (scan_en),
        .gated_clk   (staging_clk)
      );

      always_ff @(posedge staging_clk) begin
        word <= read_word;
      end

      assign staging[i][p] = word;
    end
  end

  // Active delays
  // The swap pulse comes one cycle before sample N is at the input, and the
  // active delays load at the end of that sample's input cycle, so the read
  // of slot N is the first with the new delay. The output stage takes it two
  // cycles later, when it selects y[N].
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_q <= 1'b0;
      swap_held <= 1'b0;
      swap_settle <= 1'b0;
    end else begin
      swap_q <= swap;
      swap_held <= swap_q;
      swap_settle <= swap_held;
    end
  end

  clock_gate active_gate (
    .clk         (clk),
    .enable      (swap_q || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    for (int i = 0; i < TILE_ELEMENTS; i++) begin
      if (!rst_n) begin
        delay_active[i] <= D_MIN;
      end else begin
        delay_active[i] <= clamp(shadow_delay[i]);
      end
    end
  end

  clock_gate select_gate (
    .clk         (clk),
    .enable      (swap_settle || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    for (int i = 0; i < TILE_ELEMENTS; i++) begin
      if (!rst_n) begin
        delay_select[i] <= D_MIN;
      end else begin
        delay_select[i] <= delay_active[i];
      end
    end
  end

  // Blanking after a change of the delay
  always_ff @(posedge clk) begin
    for (int i = 0; i < TILE_ELEMENTS; i++) begin
      if (!rst_n) begin
        blank[i] <= '0;
      end else if (swap_settle && delay_active[i] != delay_select[i]) begin
        blank[i] <= BLANK_WIDTH'(BLANK_SAMPLES);
      end else if (select_cycle && blank[i] != '0) begin
        blank[i] <= blank[i] - 1'b1;
      end
    end
  end

  // Output stage
  // y[n] = x[n - D] lies in block floor((n - D - i) / 4) of element i, at
  // offset (n - D - i) mod 4, and counts only from n - D >= 4.
  always_comb begin
    for (int i = 0; i < TILE_ELEMENTS; i++) begin
      logic [2:0] position;
      logic ripe;

      position = sample_count[2:0] - 3'd1 - delay_select[i][2:0] - 3'(i);
      ripe = count_wrapped || {1'b0, sample_count} >= {1'b0, delay_select[i]} + 10'd5;
      feed_next[i] = (ripe && blank[i] == '0) ? staging[i][position[2]][position[1:0]] : '0;
    end
  end

  clock_gate feed_gate (
    .clk         (clk),
    .enable      (select_cycle),
    .test_enable (scan_en),
    .gated_clk   (feed_clk)
  );

  always_ff @(posedge feed_clk) begin
    feed_data <= feed_next;
  end

  // Checks
  // They start after the first reset that holds for ARMING_CYCLES samples.
  // From a random start the top's reset tree brings up to six samples of old
  // state to rst_n, and a low among them would start the checks on unknown
  // state. Only the assertions read these registers, so synthesis drops them.
  localparam int ARMING_CYCLES = 7;

  logic [ARMING_CYCLES-1:0] reset_history = '1;
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[ARMING_CYCLES-2:0], rst_n};
    if (reset_history == '0) begin
      checks_on <= 1'b1;
    end
  end

  // One macro access per cycle
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) !(write_request && read_request));

  // A read comes after its block was written since the lock and before the
  // block 64 later overwrites it
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    read_request |-> read_delay >= D_MIN && read_delay <= D_MAX
                     && (count_wrapped || sample_count[COUNT_WIDTH-1:2] >= read_delay[DELAY_WIDTH-1:2]));

endmodule
