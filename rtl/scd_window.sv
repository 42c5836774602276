// Window scheduler state

module scd_window #(
  parameter int NUM_SLICES = 3,
  parameter int BUFFER_DEPTH = 7
) (
  input  logic        clk,
  input  logic        rst,

  // flush
  input  logic        cfg_flush_pulse,
  output logic        flush_busy,
  output logic        ing_hold,
  output logic        ing_flush_wait,

  // ingress
  input  logic        ing_blk_start,
  input  logic        ing_blk_pair_ok,
  input  logic [1:0]  ing_blk_mode,
  input  logic        ing_blk_done,
  input  logic        ing_abort,
  input  logic        ing_next_req,
  input  logic        ing_next_pair_ok,
  output logic        ing_next_grant,
  output logic [2:0]  ing_slot,
  output logic        ing_slot_valid,

  // column engine
  output logic        eng_start,
  output logic [2:0]  eng_src_slot,
  output logic [2:0]  eng_dst_slot,
  input  logic        eng_done,
  output logic        eng_busy,

  // egress
  output logic        rel_valid,
  output logic [2:0]  rel_slot,
  output logic [1:0]  rel_mode,
  input  logic        egr_done,

  // decode reads
  output logic        dec_rd_valid,
  output logic [2:0]  dec_rd_slot,
  output logic [4:0]  dec_rd_octet,
  output logic [9:0]  dec_rd_tag,
  input  logic [2:0]  group_hold,
  input  logic        buffer_pop,
  input  logic        ing_rmw_done,
  input  logic [2:0]  ing_rmw_done_slot,
  input  logic        wb_done,
  input  logic [2:0]  wb_done_slot,

  // drop flags for the flip queue
  output logic        flag_write,
  output logic [2:0]  flag_slot,
  output logic [2:0]  flag_value,

  // outstanding work per slot
  input  logic [5:0]  results_pending,
  input  logic [5:0]  updates_pending,
  input  logic [5:0]  flips_pending,
  output logic [5:0]  octets_pending,

  output logic        cnt_block_out
);

  typedef enum logic [1:0] {
    PHASE_START,
    PHASE_ISSUE,
    PHASE_DONE
  } phase_t;

  typedef enum logic [1:0] {
    FLUSH_IDLE,
    FLUSH_WAIT,
    FLUSH_RUN
  } flush_t;

  // slot arithmetic modulo 6
  function automatic logic [2:0] slot_add(input logic [2:0] slot, input int offset);
    int sum;
    sum = (int'(slot) + offset) % 6;
    return 3'(sum);
  endfunction

  function automatic logic [1:0] group_of(input logic [2:0] slot);
    return (slot >= 3'd3) ? 2'(slot - 3'd3) : slot[1:0];
  endfunction

  // sweep order of window positions
  function automatic int order_position(input logic [2:0] index);
    case (index)
      3'd0: return 1;
      3'd1: return 3;
      3'd2: return 0;
      3'd3: return 2;
      default: return 4;
    endcase
  endfunction

  // window state
  logic [2:0]  base;
  logic [5:0]  valid;
  logic [5:0]  pair_ok;
  logic [5:0][1:0] mode;
  logic [1:0]  queued;
  logic        w0_done;
  logic        egress_busy;

  // ingress state
  logic        ing_own;
  logic        partial;
  logic        finishing;
  logic [2:0]  finish_slot;
  logic [2:0]  done_slot;
  logic        engine_wait;
  logic        request_held;
  logic        request_ok_held;
  logic        request_live;
  logic        request_ok;
  logic [5:0][5:0] rmw_count;

  // engine state
  logic [5:0]  source_done;
  logic [2:0]  engine_source;

  // flush state
  flush_t      flush_state;
  logic        after_flush;

  // issue state
  phase_t      phase;
  logic        sweep;
  logic        two_sweeps;
  logic [2:0]  order_index;
  logic        pair_active;
  logic [4:0]  octet;
  logic [2:0]  current_slot;
  logic [1:0]  current_mode;

  // credits and counts
  logic [$clog2(BUFFER_DEPTH+1)-1:0] buffer_credit;
  logic [5:0][5:0]                   octet_count;

  // window positions
  logic [4:0]  position_valid;
  logic [4:0]  position_decodable;
  logic [4:0][2:0] position_slot;

  // issue decisions
  int          current_position;
  logic [2:0]  target_slot;
  logic        skip_pair;
  logic        interlock_ok;
  logic        start_pair;
  logic        issue_octet;
  logic        next_order;
  logic [2:0]  flags;

  // release, advance and grant
  logic        final_w0_passed;
  logic        release_now;
  logic        advance_now;
  logic        flush_end;
  logic [2:0]  next_slot;
  logic [2:0]  next_position;
  logic        next_free;
  logic        next_drained;
  logic        tentative_ok;
  logic        grant_now;
  logic        weak_only;

  // read out the window
  for (genvar w = 0; w < 5; w++) begin : gen_position
    assign position_slot[w] = slot_add(base, w);
    if (w == 0) begin : gen_oldest
      assign position_valid[w] = valid[position_slot[w]] && !w0_done;
    end else begin : gen_other
      assign position_valid[w] = valid[position_slot[w]];
    end
    assign position_decodable[w] = position_valid[w] && pair_ok[position_slot[w]];
  end

  for (genvar s = 0; s < 6; s++) begin : gen_octet_pending
    assign octets_pending[s] = (octet_count[s] != '0);
  end

  // choose the pair to decode
  assign current_position = order_position(order_index);
  assign target_slot = position_slot[current_position];

  // The first of two sweeps leaves W4 out, because its flips would wait for
  // the column engine.
  assign skip_pair = !position_decodable[current_position]
                  || ((current_position == 4) && two_sweeps && !sweep);

  // Neighbouring pairs must have nothing in flight, and the pair itself no
  // update waiting, so that its syndromes are final when read. W4 also waits
  // for the 32 row syndrome writes of the ingress, which may trail the block.
  assign interlock_ok = !octets_pending[target_slot]
                     && !octets_pending[slot_add(target_slot, 5)]
                     && !octets_pending[slot_add(target_slot, 1)]
                     && !results_pending[target_slot]
                     && !results_pending[slot_add(target_slot, 5)]
                     && !results_pending[slot_add(target_slot, 1)]
                     && !updates_pending[target_slot]
                     && ((current_position != 4) || (source_done[target_slot] && (rmw_count[target_slot] == 6'd32)));

  assign start_pair = (phase == PHASE_ISSUE) && !pair_active && !skip_pair && interlock_ok;

  assign issue_octet = (phase == PHASE_ISSUE) && pair_active
                    && (buffer_credit != '0)
                    && !group_hold[group_of(current_slot)];

  assign next_order = (phase == PHASE_ISSUE)
                   && ((!pair_active && skip_pair) || (issue_octet && (octet == 5'd31)));

  // drop flags: column flip, column update, row update
  always_comb begin
    flags = '0;
    if (current_position >= 1) begin
      flags[0] = position_valid[current_position-1];
      flags[1] = position_decodable[current_position-1];
    end
    if (current_position <= 3) begin
      flags[2] = position_decodable[current_position+1];
    end else begin
      flags[2] = pair_ok[slot_add(base, 5)];
    end
  end

  // release W0 once W1 and W0 are final and its flips are written
  assign final_w0_passed = (phase == PHASE_DONE)
                        || ((phase == PHASE_ISSUE) && (sweep || !two_sweeps) && (order_index >= 3'd3));

  assign release_now = (phase != PHASE_START) && final_w0_passed
                    && valid[base] && !w0_done && !egress_busy
                    && !octets_pending[base] && !octets_pending[slot_add(base, 1)]
                    && !results_pending[base] && !results_pending[slot_add(base, 1)]
                    && !flips_pending[base];

  // advance when the sweeps are done and a completed block waits
  assign advance_now = (phase == PHASE_DONE)
                    && (!valid[base] || w0_done)
                    && ((queued != 2'd0) || (flush_state == FLUSH_RUN))
                    && !flush_end;

  assign flush_end = (flush_state == FLUSH_RUN) && (phase == PHASE_DONE)
                  && (valid == '0) && (queued == 2'd0) && !partial && !finishing;

  // grant the next slot to the ingress
  assign next_slot = slot_add(ing_slot, 1);
  assign next_position = 3'((int'(next_slot) - int'(base) + 6) % 6);
  assign next_free = (next_position == 3'd5) || ((next_position == 3'd0) && (!valid[next_slot] || w0_done));
  assign next_drained = !octets_pending[next_slot]
                     && !results_pending[next_slot]
                     && !results_pending[slot_add(next_slot, 5)]
                     && !results_pending[slot_add(next_slot, 1)]
                     && !updates_pending[next_slot]
                     && !flips_pending[next_slot];

  // A request may come with the last beat of the block, so it is taken
  // straight from the port to keep the line free of bubbles.
  assign request_live = request_held || (ing_next_req && !ing_next_grant);
  assign request_ok = request_held ? request_ok_held : ing_next_pair_ok;
  assign tentative_ok = request_ok && (flush_state == FLUSH_IDLE) && !after_flush;
  assign grant_now = request_live && !finishing && (flush_state == FLUSH_IDLE)
                  && next_free && next_drained && !(tentative_ok && eng_busy);

  // The block that completes may be one the ingress has already moved past.
  assign done_slot = finishing ? finish_slot : ing_slot;

  // two sweeps only when every pair to decode is weak
  always_comb begin
    weak_only = (NUM_SLICES > 2);
    for (int w = 0; w < 5; w++) begin
      if (position_decodable[w] && (mode[position_slot[w]] != scd_pkg::MODE_WEAK)) begin
        weak_only = 1'b0;
      end
    end
  end

  // issue sequencing
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_START;
      sweep <= 1'b0;
      two_sweeps <= 1'b0;
      order_index <= '0;
      pair_active <= 1'b0;
      octet <= '0;
    end else if (advance_now || flush_end) begin
      phase <= PHASE_START;
      pair_active <= 1'b0;
    end else begin
      case (phase)
        PHASE_START: begin
          phase <= PHASE_ISSUE;
          sweep <= 1'b0;
          two_sweeps <= weak_only;
          order_index <= '0;
        end
        PHASE_ISSUE: begin
          if (start_pair) begin
            pair_active <= 1'b1;
            octet <= '0;
          end
          if (issue_octet) begin
            octet <= octet + 1'b1;
            if (octet == 5'd31) begin
              pair_active <= 1'b0;
            end
          end
          if (next_order) begin
            if (order_index == 3'd4) begin
              order_index <= '0;
              if (sweep || !two_sweeps) begin
                phase <= PHASE_DONE;
              end else begin
                sweep <= 1'b1;
              end
            end else begin
              order_index <= order_index + 1'b1;
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start_pair) begin
      current_slot <= target_slot;
      current_mode <= mode[target_slot];
    end
  end

  // tell the flip queue what the pair may touch
  always_ff @(posedge clk) begin
    if (rst) begin
      flag_write <= 1'b0;
    end else begin
      flag_write <= start_pair;
    end
  end

  always_ff @(posedge clk) begin
    if (start_pair) begin
      flag_slot <= target_slot;
      flag_value <= flags;
    end
  end

  // read one octet of the pair
  always_ff @(posedge clk) begin
    if (rst) begin
      dec_rd_valid <= 1'b0;
    end else begin
      dec_rd_valid <= issue_octet;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_octet) begin
      dec_rd_slot <= current_slot;
      dec_rd_octet <= octet;
      dec_rd_tag <= {current_slot, octet, current_mode};
    end
  end

  // credits for the octet buffer
  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_credit <= ($clog2(BUFFER_DEPTH+1))'(BUFFER_DEPTH);
    end else begin
      buffer_credit <= buffer_credit - issue_octet + buffer_pop;
    end
  end

  // octets in flight per slot, from the read to the write-back
  always_ff @(posedge clk) begin
    if (rst) begin
      octet_count <= '0;
    end else begin
      for (int s = 0; s < 6; s++) begin
        octet_count[s] <= octet_count[s]
                        + 6'(issue_octet && (current_slot == 3'(s)))
                        - 6'(wb_done && (wb_done_slot == 3'(s)));
      end
    end
  end

  // row syndrome writes of the ingress per slot
  always_ff @(posedge clk) begin
    if (rst) begin
      rmw_count <= '0;
    end else begin
      for (int s = 0; s < 6; s++) begin
        if (grant_now && (next_slot == 3'(s))) begin
          rmw_count[s] <= '0;
        end else if (ing_rmw_done && (ing_rmw_done_slot == 3'(s)) && (rmw_count[s] != 6'd32)) begin
          rmw_count[s] <= rmw_count[s] + 1'b1;
        end
      end
    end
  end

  // release to the egress
  always_ff @(posedge clk) begin
    if (rst) begin
      rel_valid <= 1'b0;
      cnt_block_out <= 1'b0;
      egress_busy <= 1'b0;
    end else begin
      rel_valid <= release_now;
      cnt_block_out <= release_now;
      if (release_now) begin
        egress_busy <= 1'b1;
      end else if (egr_done) begin
        egress_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (release_now) begin
      rel_slot <= base;
      rel_mode <= mode[base];
    end
  end

  // slot and block state
  always_ff @(posedge clk) begin
    if (rst) begin
      base <= '0;
      valid <= '0;
      pair_ok <= '0;
      queued <= '0;
      w0_done <= 1'b0;
      ing_slot <= 3'd5;
      ing_own <= 1'b1;
      partial <= 1'b0;
      finishing <= 1'b0;
      finish_slot <= '0;
      request_held <= 1'b0;
      request_ok_held <= 1'b0;
      source_done <= '0;
      eng_busy <= 1'b0;
      engine_source <= '0;
      flush_state <= FLUSH_IDLE;
      after_flush <= 1'b0;
    end else begin
      // W0 leaves the window
      if (advance_now) begin
        base <= slot_add(base, 1);
        if (queued != 2'd2) begin
          valid[base] <= 1'b0;
          if (!(ing_own && (ing_slot == base))) begin
            pair_ok[base] <= 1'b0;
          end
        end
        w0_done <= 1'b0;
      end

      // Restart the window behind the ingress slot, since no block is left.
      if (flush_end) begin
        base <= ing_own ? slot_add(ing_slot, 1) : slot_add(ing_slot, 2);
        w0_done <= 1'b0;
      end

      if (release_now) begin
        w0_done <= 1'b1;
      end

      // completed blocks waiting for the advance
      queued <= queued + 2'(ing_blk_done) - 2'(advance_now && (queued != 2'd0));

      // ingress requests
      // The request may stay high in the cycle that shows the grant.
      if (ing_next_req && !ing_next_grant) begin
        request_held <= 1'b1;
        request_ok_held <= ing_next_pair_ok;
      end

      if (grant_now) begin
        request_held <= 1'b0;
        ing_slot <= next_slot;
        valid[next_slot] <= 1'b0;
        pair_ok[next_slot] <= tentative_ok;
        source_done[next_slot] <= 1'b0;
        if (!tentative_ok) begin
          source_done[ing_slot] <= 1'b1;
        end
        if ((next_position == 3'd0) && !advance_now) begin
          w0_done <= 1'b1;
        end
      end

      // Grant the next slot while the last tile writes of a block are still
      // in flight, because the line has no bubble to wait for them.
      if (grant_now && ing_own && !ing_blk_done) begin
        finishing <= 1'b1;
        finish_slot <= ing_slot;
        partial <= 1'b0;
      end

      if (ing_abort) begin
        pair_ok[ing_slot] <= 1'b0;
        partial <= 1'b0;
      end

      if (ing_blk_start) begin
        mode[ing_slot] <= ing_blk_mode;
        pair_ok[ing_slot] <= pair_ok[ing_slot] && ing_blk_pair_ok && !after_flush && !ing_abort;
        partial <= 1'b1;
        after_flush <= 1'b0;
      end

      if (ing_blk_done) begin
        valid[done_slot] <= 1'b1;
        finishing <= 1'b0;
        if (!finishing) begin
          partial <= 1'b0;
        end
      end

      if (grant_now) begin
        ing_own <= 1'b1;
      end else if (ing_blk_done && !finishing) begin
        ing_own <= 1'b0;
      end

      // engine pass
      if (grant_now && tentative_ok) begin
        eng_busy <= 1'b1;
        engine_source <= ing_slot;
      end else if (eng_done) begin
        eng_busy <= 1'b0;
        source_done[engine_source] <= 1'b1;
      end

      // flush
      case (flush_state)
        FLUSH_IDLE: begin
          if (cfg_flush_pulse) begin
            flush_state <= FLUSH_WAIT;
          end
        end
        FLUSH_WAIT: begin
          if (!partial && !finishing && !ing_blk_start) begin
            flush_state <= FLUSH_RUN;
            after_flush <= 1'b1;
            if (!ing_own) begin
              source_done[ing_slot] <= 1'b1;
            end
          end
        end
        default: begin
          if (flush_end) begin
            flush_state <= FLUSH_IDLE;
          end
        end
      endcase
    end
  end

  // engine and ingress outputs
  always_ff @(posedge clk) begin
    if (rst) begin
      eng_start <= 1'b0;
      engine_wait <= 1'b0;
      ing_next_grant <= 1'b0;
    end else begin
      // Start the pass only once the source block is completely written,
      // because the engine's reads take the port ahead of the ingress.
      eng_start <= (grant_now && tentative_ok && (!ing_own || ing_blk_done))
                || (engine_wait && ing_blk_done);
      if (grant_now && tentative_ok && ing_own && !ing_blk_done) begin
        engine_wait <= 1'b1;
      end else if (ing_blk_done) begin
        engine_wait <= 1'b0;
      end
      ing_next_grant <= grant_now;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_now) begin
      eng_src_slot <= ing_slot;
      eng_dst_slot <= next_slot;
    end
  end

  assign ing_slot_valid = ing_own;
  assign flush_busy = (flush_state != FLUSH_IDLE);
  assign ing_hold = (flush_state == FLUSH_RUN);
  assign ing_flush_wait = (flush_state == FLUSH_WAIT);

  // interlock checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(dec_rd_valid && updates_pending[dec_rd_slot]))
        else $error("window: decode read of a pair with updates pending");
      assert (!(ing_blk_done && !ing_own))
        else $error("window: block completed without a granted slot");
      assert (!(ing_blk_done && (queued == 2'd2) && !advance_now))
        else $error("window: third completed block waits for the advance");
    end
  end

endmodule
