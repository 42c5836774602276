// Decode core scheduler

module scd_sched #(
  parameter int NUM_SLICES = 3,
  localparam int LANES = 2 * NUM_SLICES,
  localparam int TAG_W = 11
) (
  input  logic                                    clk,
  input  logic                                    rst,

  // flush
  input  logic                                    cfg_flush_pulse,
  output logic                                    flush_busy,

  // ingress
  input  logic                                    ing_blk_start,
  input  logic                                    ing_blk_pair_ok,
  input  logic [1:0]                              ing_blk_mode,
  input  logic                                    ing_blk_done,
  input  logic                                    ing_abort,
  input  logic                                    ing_next_req,
  input  logic                                    ing_next_pair_ok,
  output logic                                    ing_next_grant,
  output logic [2:0]                              ing_slot,
  output logic                                    ing_slot_valid,
  output logic                                    ing_hold,
  output logic                                    ing_flush_wait,

  // ingress row syndromes
  input  logic                                    ing_rmw_valid,
  input  logic [2:0]                              ing_rmw_slot,
  input  logic [4:0]                              ing_rmw_octet,
  input  logic [3:0][63:0]                        ing_rmw_delta,
  input  logic [3:0][63:0]                        ing_rmw_mask,
  output logic                                    ing_rmw_ready,

  // column engine
  output logic                                    eng_start,
  output logic [2:0]                              eng_src_slot,
  output logic [2:0]                              eng_dst_slot,
  input  logic                                    eng_done,
  input  logic                                    eng_wr_valid,
  input  logic [2:0]                              eng_wr_slot,
  input  logic [4:0]                              eng_wr_octet,
  input  logic [3:0][63:0]                        eng_wr_data,
  output logic                                    eng_wr_ready,

  // egress
  output logic                                    rel_valid,
  output logic [2:0]                              rel_slot,
  output logic [1:0]                              rel_mode,
  input  logic                                    egr_done,

  // slices
  output logic [NUM_SLICES-1:0][1:0]              slice_in_valid,
  output logic [NUM_SLICES-1:0][1:0][27:0]        slice_in_syndrome,
  output logic [NUM_SLICES-1:0]                   slice_in_strong,
  output logic [NUM_SLICES-1:0][1:0][TAG_W-1:0]   slice_in_tag,
  input  logic [NUM_SLICES-1:0][1:0]              slice_out_valid,
  input  logic [NUM_SLICES-1:0][1:0][TAG_W-1:0]   slice_out_tag,
  input  logic [NUM_SLICES-1:0][1:0]              slice_out_success,
  input  logic [NUM_SLICES-1:0][1:0][1:0]         slice_out_count,
  input  logic [NUM_SLICES-1:0][1:0][2:0][8:0]    slice_out_position,

  // data flips
  output logic [5:0]                              flip_valid,
  output logic [5:0][7:0]                         flip_tile,
  output logic [5:0][7:0]                         flip_bit,
  input  logic [5:0]                              flip_ready,
  input  logic [5:0]                              flip_busy,

  // syndrome banks
  output logic [11:0]                             bank_read,
  output logic [11:0]                             bank_rmw,
  output logic [11:0][5:0]                        bank_read_addr,
  output logic [11:0]                             bank_write,
  output logic [11:0][5:0]                        bank_write_addr,
  output logic [11:0][5:0]                        bank_write_mask,
  output logic [11:0][63:0]                       bank_write_data,
  output logic [11:0][57:0]                       bank_delta,
  input  logic [11:0][63:0]                       bank_read_data,

  // counters
  output logic [LANES-1:0]                        cnt_fail,
  output logic                                    cnt_block_out
);

  // One octet more than the read loop needs, because the dispatcher returns
  // its octet credit a cycle after the octet leaves.
  localparam int BUFFER_DEPTH = NUM_SLICES + 3;
  localparam int WB_DEPTH = 2 * NUM_SLICES + 6;
  localparam int RESULT_DEPTH = (NUM_SLICES == 2) ? 8 : 6;
  localparam int FLIP_DEPTH = 8;
  localparam int UPDATE_DEPTH = 2;
  localparam int RESULT_COUNT_W = $clog2(RESULT_DEPTH + 1);

  // window to crossbar
  logic        dec_rd_valid;
  logic [2:0]  dec_rd_slot;
  logic [4:0]  dec_rd_octet;
  logic [9:0]  dec_rd_tag;
  logic [2:0]  group_hold;

  // crossbar to dispatch
  logic        rd_valid;
  logic [9:0]  rd_tag;
  logic [3:0][63:0] rd_data;
  logic        buffer_pop;

  // collector to crossbar
  logic        wb_valid;
  logic [2:0]  wb_slot;
  logic [4:0]  wb_octet;
  logic [7:0]  wb_success;
  logic        wb_ready;
  logic        wb_credit;
  logic        wb_done;
  logic [2:0]  wb_done_slot;

  // collector to flip queue
  logic [LANES-1:0]             res_valid;
  logic [LANES-1:0][10:0]       res_tag;
  logic [LANES-1:0][1:0]        res_count;
  logic [LANES-1:0][2:0][8:0]   res_position;
  logic [LANES-1:0][RESULT_COUNT_W-1:0] result_free;

  // flip queue to crossbar
  logic        upd_valid;
  logic [2:0]  upd_slot;
  logic [7:0]  upd_row;
  logic [27:0] upd_delta;
  logic [11:0] upd_done;
  logic [11:0] upd_done_high;

  // pair flags and status
  logic        flag_write;
  logic [2:0]  flag_slot;
  logic [2:0]  flag_value;
  logic [5:0]  results_pending;
  logic [5:0]  updates_pending;
  logic [5:0]  flips_pending;
  logic [5:0]  octets_pending;
  logic        flip_push;
  logic [2:0]  flip_push_slot;
  logic        eng_busy;
  logic        ing_rmw_done;
  logic [2:0]  ing_rmw_done_slot;

  scd_window #(
    .NUM_SLICES(NUM_SLICES),
    .BUFFER_DEPTH(BUFFER_DEPTH)
  ) window (
    .clk(clk),
    .rst(rst),
    .cfg_flush_pulse(cfg_flush_pulse),
    .flush_busy(flush_busy),
    .ing_hold(ing_hold),
    .ing_flush_wait(ing_flush_wait),
    .ing_blk_start(ing_blk_start),
    .ing_blk_pair_ok(ing_blk_pair_ok),
    .ing_blk_mode(ing_blk_mode),
    .ing_blk_done(ing_blk_done),
    .ing_abort(ing_abort),
    .ing_next_req(ing_next_req),
    .ing_next_pair_ok(ing_next_pair_ok),
    .ing_next_grant(ing_next_grant),
    .ing_slot(ing_slot),
    .ing_slot_valid(ing_slot_valid),
    .eng_start(eng_start),
    .eng_src_slot(eng_src_slot),
    .eng_dst_slot(eng_dst_slot),
    .eng_done(eng_done),
    .eng_busy(eng_busy),
    .rel_valid(rel_valid),
    .rel_slot(rel_slot),
    .rel_mode(rel_mode),
    .egr_done(egr_done),
    .dec_rd_valid(dec_rd_valid),
    .dec_rd_slot(dec_rd_slot),
    .dec_rd_octet(dec_rd_octet),
    .dec_rd_tag(dec_rd_tag),
    .group_hold(group_hold),
    .buffer_pop(buffer_pop),
    .ing_rmw_done(ing_rmw_done),
    .ing_rmw_done_slot(ing_rmw_done_slot),
    .wb_done(wb_done),
    .wb_done_slot(wb_done_slot),
    .flag_write(flag_write),
    .flag_slot(flag_slot),
    .flag_value(flag_value),
    .results_pending(results_pending),
    .updates_pending(updates_pending),
    .flips_pending(flips_pending),
    .octets_pending(octets_pending),
    .cnt_block_out(cnt_block_out)
  );

  scd_dispatch #(
    .NUM_SLICES(NUM_SLICES),
    .BUFFER_DEPTH(BUFFER_DEPTH),
    .WB_DEPTH(WB_DEPTH),
    .RESULT_COUNT_W(RESULT_COUNT_W)
  ) dispatch (
    .clk(clk),
    .rst(rst),
    .rd_valid(rd_valid),
    .rd_tag(rd_tag),
    .rd_data(rd_data),
    .buffer_pop(buffer_pop),
    .result_free(result_free),
    .wb_credit(wb_credit),
    .slice_in_valid(slice_in_valid),
    .slice_in_syndrome(slice_in_syndrome),
    .slice_in_strong(slice_in_strong),
    .slice_in_tag(slice_in_tag)
  );

  scd_collect #(
    .NUM_SLICES(NUM_SLICES),
    .WB_DEPTH(WB_DEPTH)
  ) collect (
    .clk(clk),
    .rst(rst),
    .slice_out_valid(slice_out_valid),
    .slice_out_tag(slice_out_tag),
    .slice_out_success(slice_out_success),
    .slice_out_count(slice_out_count),
    .slice_out_position(slice_out_position),
    .res_valid(res_valid),
    .res_tag(res_tag),
    .res_count(res_count),
    .res_position(res_position),
    .wb_valid(wb_valid),
    .wb_slot(wb_slot),
    .wb_octet(wb_octet),
    .wb_success(wb_success),
    .wb_ready(wb_ready),
    .wb_credit(wb_credit),
    .cnt_fail(cnt_fail)
  );

  scd_flipq #(
    .NUM_SLICES(NUM_SLICES),
    .RESULT_DEPTH(RESULT_DEPTH),
    .FLIP_DEPTH(FLIP_DEPTH),
    .UPDATE_DEPTH(UPDATE_DEPTH)
  ) flipq (
    .clk(clk),
    .rst(rst),
    .res_valid(res_valid),
    .res_tag(res_tag),
    .res_count(res_count),
    .res_position(res_position),
    .result_free(result_free),
    .flag_write(flag_write),
    .flag_slot(flag_slot),
    .flag_value(flag_value),
    .upd_valid(upd_valid),
    .upd_slot(upd_slot),
    .upd_row(upd_row),
    .upd_delta(upd_delta),
    .upd_done(upd_done),
    .upd_done_high(upd_done_high),
    .flip_valid(flip_valid),
    .flip_tile(flip_tile),
    .flip_bit(flip_bit),
    .flip_ready(flip_ready),
    .flip_busy(flip_busy),
    .results_pending(results_pending),
    .updates_pending(updates_pending),
    .flips_pending(flips_pending),
    .flip_push(flip_push),
    .flip_push_slot(flip_push_slot)
  );

  scd_xbar #(
    .READ_TAG_W(10),
    .UPDATE_DEPTH(UPDATE_DEPTH)
  ) xbar (
    .clk(clk),
    .rst(rst),
    .dec_rd_valid(dec_rd_valid),
    .dec_rd_slot(dec_rd_slot),
    .dec_rd_octet(dec_rd_octet),
    .dec_rd_tag(dec_rd_tag),
    .group_hold(group_hold),
    .rd_valid(rd_valid),
    .rd_tag(rd_tag),
    .rd_data(rd_data),
    .wb_valid(wb_valid),
    .wb_slot(wb_slot),
    .wb_octet(wb_octet),
    .wb_success(wb_success),
    .wb_ready(wb_ready),
    .wb_done(wb_done),
    .wb_done_slot(wb_done_slot),
    .upd_valid(upd_valid),
    .upd_slot(upd_slot),
    .upd_row(upd_row),
    .upd_delta(upd_delta),
    .upd_done(upd_done),
    .upd_done_high(upd_done_high),
    .ing_rmw_valid(ing_rmw_valid),
    .ing_rmw_slot(ing_rmw_slot),
    .ing_rmw_octet(ing_rmw_octet),
    .ing_rmw_delta(ing_rmw_delta),
    .ing_rmw_mask(ing_rmw_mask),
    .ing_rmw_ready(ing_rmw_ready),
    .ing_rmw_done(ing_rmw_done),
    .ing_rmw_done_slot(ing_rmw_done_slot),
    .eng_wr_valid(eng_wr_valid),
    .eng_wr_slot(eng_wr_slot),
    .eng_wr_octet(eng_wr_octet),
    .eng_wr_data(eng_wr_data),
    .eng_wr_ready(eng_wr_ready),
    .bank_read(bank_read),
    .bank_rmw(bank_rmw),
    .bank_read_addr(bank_read_addr),
    .bank_write(bank_write),
    .bank_write_addr(bank_write_addr),
    .bank_write_mask(bank_write_mask),
    .bank_write_data(bank_write_data),
    .bank_delta(bank_delta),
    .bank_read_data(bank_read_data)
  );

  // core invariants
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(flip_push && eng_busy && (flip_push_slot == eng_src_slot)))
        else $error("sched: flip into the block under the engine pass");
      assert (!(eng_wr_valid && eng_wr_ready && (octets_pending[eng_wr_slot] || updates_pending[eng_wr_slot])))
        else $error("sched: engine write into a pair with outstanding work");
      assert (!(upd_valid && eng_busy && (upd_slot == eng_dst_slot)))
        else $error("sched: update into the pair under the engine pass");
    end
  end

endmodule
