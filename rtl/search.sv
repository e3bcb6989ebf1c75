module search
  import guillemot_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       band_rst_n,
  input  logic [1:0]       band_en,
  input  logic [11:0]      patterns,
  input  logic [12:0]      threshold,
  input  logic             hw_req,
  input  logic [1:0]       hw_bank,
  input  logic [8:0]       hw_addr,
  input  logic [63:0]      hw_data,
  output logic             hw_ack,
  input  logic             slot_done,
  input  logic             slot_band,
  input  logic [15:0]      slot_num,
  output logic [3:0]       hist_men,
  output logic [3:0]       hist_wen,
  output logic [3:0]       hist_ren,
  output logic [3:0][8:0]  hist_addr,
  output logic [3:0][63:0] hist_din,
  input  logic [3:0][63:0] hist_dout,
  output logic             hit_valid,
  output logic             hit_band,
  output logic [10:0]      hit_pattern,
  output logic [7:0]       hit_start,
  output logic [15:0]      hit_slot,
  output logic [12:0]      hit_sum,
  output logic             search_busy,
  output logic             count_cycle,
  output logic             count_set
);

  // slot masks and band live flags
  logic [1:0][31:0] slot_written;
  logic [1:0]       band_live;

  for (genvar b = 0; b < 2; b++) begin : band_slots
    logic [31:0] written;
    logic        live;

    always_ff @(posedge clk or negedge band_rst_n[b]) begin
      if (!band_rst_n[b]) begin
        live <= 1'b0;
      end else begin
        live <= 1'b1;
      end
    end

    always_ff @(posedge clk or negedge band_rst_n[b]) begin
      if (!band_rst_n[b]) begin
        written <= '0;
      end else if (slot_done && (slot_band == 1'(b))) begin
        written[slot_num[4:0]] <= 1'b1;
      end
    end

    assign slot_written[b] = written;
    assign band_live[b] = live;
  end

  // set queue
  logic        set_ready;
  logic        set_band;
  logic [15:0] set_slot;
  logic        set_take;

  search_set_queue u_set_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .band_rst_n (band_rst_n),
    .band_en    (band_en),
    .slot_done  (slot_done),
    .slot_band  (slot_band),
    .slot_num   (slot_num),
    .take       (set_take),
    .ready      (set_ready),
    .head_band  (set_band),
    .head_slot  (set_slot)
  );

  // sequencer, stalled by history writes
  logic        stall;
  logic        sequencer_active;
  logic        row_valid;
  logic        row_band;
  logic [7:0]  row_base;
  logic [4:0]  row_slot;
  logic        row_written;
  logic        row_first;
  logic        row_last;
  logic        row_set_first;
  logic        row_set_last;
  logic        group_band;
  logic [15:0] group_slot;
  logic [10:0] group_pattern;
  logic [7:0]  group_start;
  logic        group_first;
  logic        group_last;

  // A history write is taken into a register and goes to its bank in the
  // next cycle, which keeps the long hw_req net off the sequencer enables.
  // No second write is taken while one waits, so the register can drive
  // hist_din directly.
  logic        write_pending;
  logic [1:0]  write_bank;
  logic [8:0]  write_addr;
  logic [63:0] write_data;

  assign hw_ack = hw_req && !write_pending;
  assign stall = write_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= hw_ack;
    end
  end

  always_ff @(posedge clk) begin
    if (hw_ack) begin
      write_bank <= hw_bank;
      write_addr <= hw_addr;
      write_data <= hw_data;
    end
  end

  search_sequencer u_sequencer (
    .clk           (clk),
    .rst_n         (rst_n),
    .band_live     (band_live),
    .stall         (stall),
    .patterns      (patterns),
    .slot_written  (slot_written),
    .slot_done     (slot_done),
    .slot_band     (slot_band),
    .set_ready     (set_ready),
    .set_band      (set_band),
    .set_slot      (set_slot),
    .set_take      (set_take),
    .active        (sequencer_active),
    .row_valid     (row_valid),
    .row_band      (row_band),
    .row_base      (row_base),
    .row_slot      (row_slot),
    .row_written   (row_written),
    .row_first     (row_first),
    .row_last      (row_last),
    .row_set_first (row_set_first),
    .row_set_last  (row_set_last),
    .group_band    (group_band),
    .group_slot    (group_slot),
    .group_pattern (group_pattern),
    .group_start   (group_start),
    .group_first   (group_first),
    .group_last    (group_last)
  );

  // banks holding the row
  logic        row_issue;
  logic [1:0]  first_bank;
  logic [3:0]  wrapped;
  logic [3:0]  bank_needed;
  logic [3:0][8:0] read_addr;

  assign row_issue = !stall && row_valid && band_live[row_band];
  assign first_bank = row_base[4:3];

  // banks below the first one hold words of the next group of four
  assign wrapped = 4'((4'b0001 << first_bank) - 4'd1);

  for (genvar k = 0; k < 4; k++) begin : banks
    assign bank_needed[k] = 5'({2'(2'(k) - first_bank), 3'd0}) < 5'(row_base[2:0]) + 5'(N_LANES);
    assign read_addr[k] = {row_slot, row_band, row_base[7:5] + 3'(wrapped[k])};
  end

  // bank ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_men <= '0;
      hist_wen <= '0;
      hist_ren <= '0;
    end else if (stall) begin
      hist_men <= 4'b0001 << write_bank;
      hist_wen <= 4'b0001 << write_bank;
      hist_ren <= '0;
    end else if (row_issue) begin
      hist_men <= bank_needed;
      hist_wen <= '0;
      hist_ren <= bank_needed;
    end else begin
      hist_men <= '0;
      hist_wen <= '0;
      hist_ren <= '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (stall && (write_bank == 2'(k))) begin
        hist_addr[k] <= write_addr;
      end else if (row_issue && bank_needed[k]) begin
        hist_addr[k] <= read_addr[k];
      end
    end
  end

  assign hist_din = {4{write_data}};

  // row tokens (0 issue, 2 bank data, 3 lane add, 4 sums)
  logic [4:0] stage_valid;
  logic [4:0] stage_band;
  logic [4:0] stage_last;
  logic [4:0] stage_set_last;
  logic [3:0] stage_first;
  logic [2:0] stage_written;
  logic [2:0][1:0] stage_bank;
  logic [2:0][2:0] stage_byte;
  logic       issue_set_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid[0] <= row_issue;
      for (int s = 1; s < 5; s++) begin
        stage_valid[s] <= stage_valid[s - 1] && band_live[stage_band[s - 1]];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_band[0] <= row_band;
    stage_last[0] <= row_last;
    stage_set_last[0] <= row_set_last;
    stage_first[0] <= row_first;
    stage_written[0] <= row_written;
    stage_bank[0] <= first_bank;
    stage_byte[0] <= row_base[2:0];
    issue_set_first <= row_set_first;
    for (int s = 1; s < 5; s++) begin
      stage_band[s] <= stage_band[s - 1];
      stage_last[s] <= stage_last[s - 1];
      stage_set_last[s] <= stage_set_last[s - 1];
    end
    for (int s = 1; s < 4; s++) begin
      stage_first[s] <= stage_first[s - 1];
    end
    for (int s = 1; s < 3; s++) begin
      stage_written[s] <= stage_written[s - 1];
      stage_bank[s] <= stage_bank[s - 1];
      stage_byte[s] <= stage_byte[s - 1];
    end
  end

  // crossbar and lanes
  logic [N_LANES-1:0][7:0]  lane_energy;
  logic [N_LANES-1:0][12:0] lane_sum;

  search_crossbar u_crossbar (
    .clk         (clk),
    .bank_data   (hist_dout),
    .first_bank  (stage_bank[2]),
    .first_byte  (stage_byte[2]),
    .written     (stage_written[2]),
    .lane_energy (lane_energy)
  );

  for (genvar lane = 0; lane < N_LANES; lane++) begin : lanes
    search_lane u_lane (
      .clk    (clk),
      .valid  (stage_valid[3]),
      .first  (stage_first[3]),
      .energy (lane_energy[lane]),
      .sum    (lane_sum[lane])
    );
  end

  // hits
  logic group_done;
  logic hit_busy;

  assign group_done = stage_valid[4] && stage_last[4] && band_live[stage_band[4]];

  search_hit_stage u_hit_stage (
    .clk           (clk),
    .rst_n         (rst_n),
    .band_live     (band_live),
    .threshold     (threshold),
    .capture       (group_done),
    .lane_sum      (lane_sum),
    .group_band    (group_band),
    .group_slot    (group_slot),
    .group_pattern (group_pattern),
    .group_start   (group_start),
    .group_first   (group_first),
    .group_last    (group_last),
    .hit_valid     (hit_valid),
    .hit_band      (hit_band),
    .hit_pattern   (hit_pattern),
    .hit_start     (hit_start),
    .hit_slot      (hit_slot),
    .hit_sum       (hit_sum),
    .busy          (hit_busy)
  );

  // activity counters
  logic reading;
  logic reading_band;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      reading_band <= 1'b0;
    end else if (stage_valid[0] && stage_set_last[0]) begin
      reading <= 1'b0;
    end else if (stage_valid[0] && issue_set_first) begin
      reading <= 1'b1;
      reading_band <= stage_band[0];
    end else if (!band_live[reading_band]) begin
      reading <= 1'b0;
    end
  end

  assign count_cycle = (stage_valid[0] && issue_set_first)
                    || reading
                    || (|(stage_valid[4:1] & stage_set_last[4:1]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_set <= 1'b0;
    end else begin
      count_set <= group_done && group_last;
    end
  end

  assign search_busy = sequencer_active || row_valid || count_cycle || hit_busy;

endmodule
