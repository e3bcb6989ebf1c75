module search_hit_stage
  import guillemot_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [1:0]               band_live,
  input  logic [12:0]              threshold,
  input  logic                     capture,
  input  logic [N_LANES-1:0][12:0] lane_sum,
  input  logic                     group_band,
  input  logic [15:0]              group_slot,
  input  logic [10:0]              group_pattern,
  input  logic [7:0]               group_start,
  input  logic                     group_first,
  input  logic                     group_last,
  output logic                     hit_valid,
  output logic                     hit_band,
  output logic [10:0]              hit_pattern,
  output logic [7:0]               hit_start,
  output logic [15:0]              hit_slot,
  output logic [12:0]              hit_sum,
  output logic                     busy
);

  // A window holds the start bins from two below the group to one above it.
  // The group's top lane waits for the next group, whose lane 0 is its right
  // neighbour, except in the last group of a pattern where that neighbour is
  // bin 256.
  localparam int WINDOW = N_LANES + 3;
  localparam int CANDIDATES = N_LANES + 1;
  localparam int LAST_LANES = 256 - (N_GROUPS - 1) * N_LANES;
  localparam int INDEX_BITS = $clog2(CANDIDATES);

  logic [1:0][12:0]            previous;
  logic [WINDOW-1:0][12:0]     window;
  logic [WINDOW-1:1]           rising;
  logic [CANDIDATES-1:0]       candidate;
  logic [CANDIDATES-1:0]       peak;

  logic [CANDIDATES-1:0]       pending;
  logic [CANDIDATES-1:0][12:0] pending_sum;
  logic                        pending_band;
  logic [15:0]                 pending_slot;
  logic [10:0]                 pending_pattern;
  // Groups start on multiples of N_LANES, so only the group number is held;
  // the low bits of a group's start are always zero.
  localparam int GROUP_BITS = 8 - $clog2(N_LANES);
  logic [GROUP_BITS-1:0]       pending_group;

  logic [CANDIDATES-1:0]       lowest;
  logic [INDEX_BITS-1:0]       lowest_index;
  logic [12:0]                 lowest_sum;
  logic                        discard;

  // window energies, idle lanes and bins outside 0..255 as zero
  assign window[0] = group_first ? 13'd0 : previous[0];
  assign window[1] = group_first ? 13'd0 : previous[1];
  assign window[WINDOW - 1] = 13'd0;

  for (genvar lane = 0; lane < N_LANES; lane++) begin : window_lanes
    assign window[lane + 2] = (group_last && lane >= LAST_LANES) ? 13'd0 : lane_sum[lane];
  end

  // local maximum rule
  always_comb begin
    for (int i = 1; i < WINDOW; i++) begin
      rising[i] = window[i] > window[i - 1];
    end
    candidate[0] = !group_first;
    for (int lane = 0; lane < N_LANES - 1; lane++) begin
      candidate[lane + 1] = !(group_last && lane >= LAST_LANES);
    end
    candidate[CANDIDATES - 1] = group_last && (N_LANES <= LAST_LANES);
    for (int c = 0; c < CANDIDATES; c++) begin
      peak[c] = candidate[c] && (window[c + 1] >= threshold) && rising[c + 1] && !rising[c + 2];
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      previous[0] <= lane_sum[N_LANES - 2];
      previous[1] <= lane_sum[N_LANES - 1];
      pending_sum <= window[CANDIDATES:1];
      pending_band <= group_band;
      pending_slot <= group_slot;
      pending_pattern <= group_pattern;
      pending_group <= group_start[7 -: GROUP_BITS];
    end
  end

  // hits leave one a cycle, lowest start bin first
  assign lowest = pending & (~pending + CANDIDATES'(1));
  assign discard = !band_live[pending_band];

  always_comb begin
    lowest_index = '0;
    lowest_sum = '0;
    for (int c = 0; c < CANDIDATES; c++) begin
      if (lowest[c]) begin
        lowest_index = INDEX_BITS'(c);
      end
      lowest_sum = lowest_sum | ({13{lowest[c]}} & pending_sum[c]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      hit_valid <= 1'b0;
    end else begin
      hit_valid <= (|pending) && !discard;
      if (capture) begin
        pending <= peak;
      end else if (discard) begin
        pending <= '0;
      end else begin
        pending <= pending & ~lowest;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (|pending) begin
      hit_band <= pending_band;
      hit_pattern <= pending_pattern;
      // candidate c is start bin group_start - 1 + c
      hit_start <= {pending_group, {(8 - GROUP_BITS){1'b0}}} - 8'd1 + 8'(lowest_index);
      hit_slot <= pending_slot;
      hit_sum <= lowest_sum;
    end
  end

  assign busy = |pending;

endmodule
