module search_sequencer
  import guillemot_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       band_live,
  input  logic             stall,
  input  logic [11:0]      patterns,
  input  logic [63:0]      slot_written,
  input  logic             slot_done,
  input  logic             slot_band,
  input  logic             set_ready,
  input  logic             set_band,
  input  logic [15:0]      set_slot,
  output logic             set_take,
  output logic             active,
  output logic             row_valid,
  output logic             row_band,
  output logic [7:0]       row_base,
  output logic [4:0]       row_slot,
  output logic             row_written,
  output logic             row_first,
  output logic             row_last,
  output logic             row_set_first,
  output logic             row_set_last,
  output logic             group_band,
  output logic [15:0]      group_slot,
  output logic [10:0]      group_pattern,
  output logic [7:0]       group_start,
  output logic             group_first,
  output logic             group_last
);

  localparam int ROWS = 24;
  localparam logic [7:0] LAST_GROUP_START = 8'((N_GROUPS - 1) * N_LANES);
  localparam logic [4:0] FIRST_ROW_SLOT = 5'(32 - (ROWS - 1));
  // The history keeps 32 slots, so slot t + 9 overwrites the oldest slot of
  // the set of slot t. A set stops at the end of the pattern in which its
  // band's slot t + 8 ends, a frame before the first write of slot t + 9.
  localparam logic [3:0] LAST_SLOT_END = 4'(32 - ROWS);

  // current row
  logic        band;
  logic [15:0] slot;
  logic [10:0] pattern;
  logic [10:0] pattern_final;
  logic [7:0]  start;
  logic [4:0]  row;
  logic [4:0]  slot_index;
  logic [15:0] key;
  logic [3:0]  slot_ends;
  logic        expired;
  logic        band_slot_end;

  logic        abandon;
  logic        advance;
  logic        row_end;
  logic        group_end;
  logic        pattern_end;
  logic        set_end;
  logic [10:0] pattern_final_next;
  logic [7:0]  offset;

  assign abandon = active && !band_live[band];
  assign advance = active && !stall && !abandon;
  assign row_end = row == 5'(ROWS - 1);
  assign group_end = start == LAST_GROUP_START;
  assign pattern_end = pattern == pattern_final;
  assign expired = slot_ends == LAST_SLOT_END;
  assign set_end = row_end && group_end && (pattern_end || expired);
  assign set_take = set_ready && (!active || (advance && set_end));

  always_comb begin
    if (patterns == 12'd0) begin
      pattern_final_next = 11'd0;
    end else if (patterns > 12'd2048) begin
      pattern_final_next = 11'd2047;
    end else begin
      pattern_final_next = 11'(patterns - 12'd1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      band <= 1'b0;
      pattern <= '0;
      pattern_final <= '0;
      start <= '0;
      row <= '0;
    end else if (set_take) begin
      active <= 1'b1;
      band <= set_band;
      pattern <= '0;
      pattern_final <= pattern_final_next;
      start <= '0;
      row <= '0;
    end else if (abandon) begin
      active <= 1'b0;
    end else if (advance) begin
      if (!row_end) begin
        row <= row + 5'd1;
      end else begin
        row <= '0;
        if (!group_end) begin
          start <= start + 8'(N_LANES);
        end else if (!pattern_end && !expired) begin
          start <= '0;
          pattern <= pattern + 11'd1;
        end else begin
          active <= 1'b0;
        end
      end
    end
  end

  // slot ends of the set's band since the set's own
  assign band_slot_end = slot_done && (slot_band == (set_take ? set_band : band));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_ends <= '0;
    end else if (set_take) begin
      slot_ends <= band_slot_end ? 4'd1 : 4'd0;
    end else if (band_slot_end && !expired) begin
      slot_ends <= slot_ends + 4'd1;
    end
  end

  // hop key 24p + r
  always_ff @(posedge clk) begin
    if (set_take) begin
      slot <= set_slot;
      slot_index <= set_slot[4:0] + FIRST_ROW_SLOT;
      key <= '0;
    end else if (advance) begin
      if (!row_end) begin
        slot_index <= slot_index + 5'd1;
        key <= key + 16'd1;
      end else begin
        slot_index <= slot[4:0] + FIRST_ROW_SLOT;
        if (!group_end) begin
          key <= key - 16'(ROWS - 1);
        end else begin
          key <= key + 16'd1;
        end
      end
    end
  end

  // The row waits two cycles beside the hop offset hash, then takes its base
  // bin and slot mask bit in the row stage.
  logic [2:1]      wait_valid;
  logic [2:1]      wait_band;
  logic [2:1][7:0] wait_start;
  logic [2:1][4:0] wait_slot;
  logic [2:1]      wait_first;
  logic [2:1]      wait_last;
  logic [2:1]      wait_set_first;
  logic [2:1]      wait_set_last;

  search_hop_offset u_hop_offset (
    .clk    (clk),
    .enable (!stall),
    .key    (key),
    .offset (offset)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_valid <= '0;
      row_valid <= 1'b0;
    end else if (!stall) begin
      wait_valid[1] <= advance;
      wait_valid[2] <= wait_valid[1] && band_live[wait_band[1]];
      row_valid <= wait_valid[2] && band_live[wait_band[2]];
    end else begin
      wait_valid[1] <= wait_valid[1] && band_live[wait_band[1]];
      wait_valid[2] <= wait_valid[2] && band_live[wait_band[2]];
      row_valid <= row_valid && band_live[row_band];
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      wait_band[1] <= band;
      wait_start[1] <= start;
      wait_slot[1] <= slot_index;
      wait_first[1] <= row == 5'd0;
      wait_last[1] <= row_end;
      wait_set_first[1] <= (row == 5'd0) && (start == 8'd0) && (pattern == 11'd0);
      wait_set_last[1] <= set_end;
      wait_band[2] <= wait_band[1];
      wait_start[2] <= wait_start[1];
      wait_slot[2] <= wait_slot[1];
      wait_first[2] <= wait_first[1];
      wait_last[2] <= wait_last[1];
      wait_set_first[2] <= wait_set_first[1];
      wait_set_last[2] <= wait_set_last[1];
      row_band <= wait_band[2];
      row_base <= wait_start[2] + (wait_first[2] ? 8'd0 : offset);
      row_slot <= wait_slot[2];
      row_written <= slot_written[{wait_band[2], wait_slot[2]}];
      row_first <= wait_first[2];
      row_last <= wait_last[2];
      row_set_first <= wait_set_first[2];
      row_set_last <= wait_set_last[2];
    end
  end

  // group context, taken with the last row of a group
  always_ff @(posedge clk) begin
    if (advance && row_end) begin
      group_band <= band;
      group_slot <= slot;
      group_pattern <= pattern;
      group_start <= start;
      group_first <= start == 8'd0;
      group_last <= group_end;
    end
  end

endmodule
