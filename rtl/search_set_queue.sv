module search_set_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  band_rst_n,
  input  logic [1:0]  band_en,
  input  logic        slot_done,
  input  logic        slot_band,
  input  logic [15:0] slot_num,
  input  logic        take,
  output logic        ready,
  output logic        head_band,
  output logic [15:0] head_slot
);

  logic [1:0]       queued;
  logic [1:0][15:0] queued_slot;
  logic [1:0]       enqueue;
  logic [1:0]       taken;
  logic [1:0]       staying;
  logic [1:0]       removed;
  logic             older_band;

  assign ready = |queued;
  assign head_band = (&queued) ? older_band : queued[1];
  assign head_slot = queued_slot[head_band];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      enqueue[b] = slot_done && (slot_band == 1'(b)) && band_en[b];
      taken[b] = take && (head_band == 1'(b));
      staying[b] = queued[b] && !taken[b];
      removed[b] = slot_done && (slot_band == 1'(b)) && !band_en[b];
    end
  end

  // One waiting set per band, cleared by the band reset. Every slot end of
  // a band replaces its waiting set, by a new one when the band is enabled
  // and by none when it is not, so that no set waits past its next slot end.
  for (genvar b = 0; b < 2; b++) begin : band_entry
    logic full;

    always_ff @(posedge clk or negedge band_rst_n[b]) begin
      if (!band_rst_n[b]) begin
        full <= 1'b0;
      end else begin
        full <= (staying[b] && !removed[b]) || enqueue[b];
      end
    end

    assign queued[b] = full;
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (enqueue[b]) begin
        queued_slot[b] <= slot_num;
      end
    end
  end

  // a replaced set keeps its place in the queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      older_band <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (enqueue[b] && !staying[b]) begin
          older_band <= staying[1 - b] ? 1'(1 - b) : 1'(b);
        end
      end
    end
  end

endmodule
