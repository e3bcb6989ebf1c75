module tracker_context (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        release_band,
  input  logic [7:0]  last_frame,
  input  logic        allocate,
  input  logic        hit_band,
  input  logic [10:0] hit_pattern,
  input  logic [7:0]  hit_start,
  input  logic [7:0]  hit_slot,
  input  logic        bin_valid,
  input  logic        bin_band,
  input  logic [7:0]  bin_index,
  input  logic [15:0] bin_re,
  input  logic [15:0] bin_im,
  input  logic [31:0] bin_power,
  input  logic [7:0]  bin_slot,
  input  logic [7:0]  bin_frame,
  input  logic [31:0] bin_stamp,
  input  logic        soft_valid,
  input  logic        soft_frame_end,
  input  logic        soft_band,
  input  logic [7:0]  soft_index,
  input  logic [3:0]  soft_value,
  output logic        job_request,
  output logic        job_store,
  output logic [6:0]  job_step,
  output logic        job_first,
  output logic        job_closing,
  input  logic        job_grant,
  input  logic        job_done,
  input  logic        job_result,
  input  logic [7:0]  update_bin,
  input  logic [15:0] update_hop,
  output logic [47:0] operand_present,
  output logic [31:0] operand_earlier,
  output logic [4:0]  hop_count,
  output logic [10:0] seed,
  output logic [15:0] hop,
  input  logic        decode_accept,
  input  logic        decode_done,
  output logic        busy,
  output logic        ready,
  output logic        band,
  output logic [10:0] pattern,
  output logic [7:0]  start,
  output logic [7:0]  slot,
  output logic [3:0]  length,
  output logic        erased,
  output logic [31:0] stamp,
  output logic        crc_error
);

  localparam logic [2:0] FREE = 3'd0;
  localparam logic [2:0] REPLICA = 3'd1;
  localparam logic [2:0] HEADER = 3'd2;
  localparam logic [2:0] GAP = 3'd3;
  localparam logic [2:0] PAYLOAD = 3'd4;
  localparam logic [2:0] READY = 3'd5;
  localparam logic [2:0] DECODING = 3'd6;

  logic [2:0]  state;
  logic [7:0]  hop_bin;
  logic [4:0]  count;
  logic        second_frame;
  logic        closing;
  logic [14:0] header;
  logic [7:0]  crc;
  logic [7:0]  crc_next;
  logic [47:0] present;
  logic [31:0] earlier;
  logic        first_frame;
  logic        job_busy;
  logic        job_last;
  logic        finished;

  logic        bin_mine;
  logic [7:0]  slot_offset;
  logic [7:0]  expected_offset;
  logic        overrun;
  logic        replica_start;
  logic        in_header;
  logic        capture;
  logic        payload_start;
  logic        reference;
  logic        soft_mine;
  logic [7:0]  position;
  logic        soft_here;
  logic        header_frame;
  logic        frame_stored;
  logic        header_done;
  logic        header_good;

  assign busy = (state != FREE);
  assign ready = (state == READY);
  assign length = header[14:11];
  assign seed = header[10:0];
  assign hop_count = count;
  assign operand_present = present;
  assign operand_earlier = earlier;

  // own band, no job open
  assign bin_mine = bin_valid && (bin_band == band) && !job_request && !job_busy;
  assign soft_mine = soft_valid && (soft_band == band) && !job_request && !job_busy;

  assign slot_offset = bin_slot - slot;

  // a slot that passes without the expected event (a change of SLOT_FRAMES) frees the tracker
  always_comb begin
    case (state)
      REPLICA: expected_offset = 8'd3;
      HEADER:  expected_offset = {3'd0, count} + 8'd3;
      default: expected_offset = 8'd28;
    endcase
  end

  assign overrun = bin_mine && (state == REPLICA || state == HEADER || state == GAP)
                   && !slot_offset[7] && (slot_offset > expected_offset);

  assign replica_start = bin_mine && (state == REPLICA) && (slot_offset == 8'd3);
  assign in_header = (state == HEADER) || replica_start;
  assign capture = bin_mine && in_header && (bin_index == hop_bin);
  assign payload_start = bin_mine && (state == GAP) && (slot_offset == 8'd28);
  assign reference = bin_mine && ((state == PAYLOAD) || payload_start) && (bin_index == hop_bin);

  assign position = soft_index - hop_bin;
  assign soft_here = soft_mine && (state == PAYLOAD) && (position >= 8'd1) && (position <= 8'd12);
  assign header_frame = soft_mine && (state == HEADER) && soft_frame_end;
  assign frame_stored = soft_mine && (state == PAYLOAD) && soft_frame_end;

  // header check
  tracker_crc8 u_crc (
    .crc  (crc),
    .data (job_result),
    .next (crc_next)
  );

  assign finished = job_done && job_busy;
  assign header_done = (state == HEADER) && finished && closing && (count == 5'd23);
  assign header_good = (crc_next == 8'd0) && (length != 4'd0) && (length <= 4'd12);

  // every header frame end adds the captured bin to the hop sum in the soft memory, and the
  // last frame of a hop also decides a header bit
  assign job_store = (state == PAYLOAD);
  assign job_first = first_frame;
  assign job_closing = closing;
  assign job_step = {count[3:0], second_frame, 2'b00};
  assign job_last = second_frame && (count[3:0] == length);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_request <= 1'b0;
      job_busy <= 1'b0;
    end else if (release_band || allocate) begin
      job_request <= 1'b0;
      job_busy <= 1'b0;
    end else if (job_grant && job_request) begin
      job_request <= 1'b0;
      job_busy <= 1'b1;
    end else if (job_done) begin
      job_busy <= 1'b0;
    end else if (header_frame || frame_stored) begin
      job_request <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= FREE;
      crc_error <= 1'b0;
    end else begin
      crc_error <= header_done && !header_good && !release_band;
      // only a busy tracker is released, since a free one still holds its last packet's band
      // (or its power-up value) and would drop a hit allocated to it in the same cycle
      if (release_band && busy) begin
        state <= FREE;
      end else begin
        case (state)
          FREE: begin
            if (allocate) begin
              state <= REPLICA;
            end
          end
          REPLICA: begin
            if (overrun) begin
              state <= FREE;
            end else if (replica_start) begin
              state <= HEADER;
            end
          end
          HEADER: begin
            if (overrun) begin
              state <= FREE;
            end else if (header_done) begin
              state <= header_good ? GAP : FREE;
            end
          end
          GAP: begin
            if (overrun) begin
              state <= FREE;
            end else if (payload_start) begin
              state <= PAYLOAD;
            end
          end
          PAYLOAD: begin
            if (finished && job_last) begin
              state <= READY;
            end
          end
          READY: begin
            if (decode_accept) begin
              state <= DECODING;
            end
          end
          default: begin
            if (decode_done) begin
              state <= FREE;
            end
          end
        endcase
      end
    end
  end

  // packet fields
  always_ff @(posedge clk) begin
    if (allocate) begin
      band <= hit_band;
      pattern <= hit_pattern;
      start <= hit_start;
      slot <= hit_slot;
    end
    if (replica_start) begin
      stamp <= bin_stamp;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      erased <= 1'b0;
    end else if (state == PAYLOAD && finished && job_result) begin
      erased <= 1'b1;
    end
  end

  // hop and fragment progress
  always_ff @(posedge clk) begin
    if (allocate) begin
      hop_bin <= hit_start;
      count <= 5'd0;
      second_frame <= 1'b0;
      closing <= 1'b0;
      first_frame <= 1'b1;
      crc <= 8'd0;
    end else if (state == HEADER && finished) begin
      first_frame <= closing;
      if (closing) begin
        hop_bin <= update_bin;
        hop <= update_hop;
        count <= (count == 5'd23) ? 5'd0 : count + 5'd1;
        closing <= 1'b0;
        if (count != 5'd0) begin
          crc <= crc_next;
        end
        if (count != 5'd0 && count <= 5'd15) begin
          header <= {job_result, header[14:1]};
        end
      end
    end else if (state == PAYLOAD && finished) begin
      second_frame <= !second_frame;
      if (second_frame) begin
        hop_bin <= update_bin;
        hop <= update_hop;
        count <= count + 5'd1;
      end
    end else if (bin_mine && in_header && slot_offset == expected_offset && bin_frame == last_frame) begin
      closing <= 1'b1;
    end
  end

  // captured bin, soft values, reference power
  always_ff @(posedge clk) begin
    if (payload_start || (state == PAYLOAD && job_grant)) begin
      present <= 48'd0;
    end else if (soft_here) begin
      for (int q = 1; q <= 12; q++) begin
        if (position == 8'(q)) begin
          present[4 * q - 4 +: 4] <= soft_value;
        end
      end
    end

    if (capture) begin
      earlier <= {bin_im, bin_re};
    end else if (reference) begin
      earlier <= bin_power;
    end
  end

endmodule
