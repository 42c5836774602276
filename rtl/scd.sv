// Polmont-SCD top

module scd #(
  parameter int NUM_SLICES = 3
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] ing_data,
  input  logic         ing_valid,
  input  logic         ing_sync,
  output logic         ing_credit,

  output logic [127:0] egr_data,
  output logic         egr_valid,
  input  logic         egr_ready,

  input  logic         pclk,
  input  logic         presetn,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  input  logic [3:0]   pstrb,
  input  logic [2:0]   pprot,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int LANES = 2 * NUM_SLICES;
  localparam int TAG_W = 11;

  // resets
  logic rst;
  logic prst;

  scd_reset_sync core_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst(rst)
  );

  scd_reset_sync apb_reset_sync (
    .clk(pclk),
    .rst_n_in(presetn),
    .test_mode(test_mode),
    .rst(prst)
  );

  // Chains are stitched after placement; the scan enable is picked up there.
  assign scan_out = 8'd0;

  // configuration crossing
  logic        cfg_req;
  logic        cfg_write;
  logic [3:0]  cfg_address;
  logic [2:0]  cfg_wdata;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        status_in_reset;
  logic        status_flush_busy;
  logic        status_in_sync;
  logic [1:0]  status_mode;
  logic [1:0]  cfg_mode;
  logic        cfg_flush_pulse;
  logic        counter_clear;
  logic        counter_snapshot;
  logic [6:0][31:0] snapshot_value;

  scd_apb #(
    .NUM_SLICES(NUM_SLICES)
  ) apb (
    .pclk(pclk),
    .prst(prst),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .pstrb(pstrb),
    .pprot(pprot),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_address(cfg_address),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .status_in_reset(status_in_reset),
    .status_flush_busy(status_flush_busy),
    .status_in_sync(status_in_sync),
    .status_mode(status_mode)
  );

  // core side of the crossing
  logic       flush_busy;
  logic       in_sync;
  logic       ing_blk_start;
  logic       ing_blk_pair_ok;
  logic [1:0] ing_blk_mode;

  scd_cfg_sync cfg_sync (
    .clk(clk),
    .rst(rst),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_address(cfg_address),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .cfg_mode(cfg_mode),
    .cfg_flush_pulse(cfg_flush_pulse),
    .counter_clear(counter_clear),
    .counter_snapshot(counter_snapshot),
    .snapshot_value(snapshot_value),
    .flush_busy(flush_busy),
    .in_sync(in_sync),
    .ing_blk_start(ing_blk_start),
    .ing_blk_mode(ing_blk_mode),
    .status_in_reset(status_in_reset),
    .status_flush_busy(status_flush_busy),
    .status_in_sync(status_in_sync),
    .status_mode(status_mode)
  );

  // counters
  logic             cnt_block_in;
  logic             cnt_block_out;
  logic             cnt_word_out;
  logic [5:0]       cnt_flip;
  logic [LANES-1:0] cnt_fail;
  logic             cnt_framing;
  logic             cnt_overflow;

  scd_counters #(
    .NUM_SLICES(NUM_SLICES)
  ) counters (
    .clk(clk),
    .rst(rst),
    .cnt_block_in(cnt_block_in),
    .cnt_block_out(cnt_block_out),
    .cnt_word_out(cnt_word_out),
    .cnt_flip(cnt_flip),
    .cnt_fail(cnt_fail),
    .cnt_framing(cnt_framing),
    .cnt_overflow(cnt_overflow),
    .counter_clear(counter_clear),
    .counter_snapshot(counter_snapshot),
    .snapshot_value(snapshot_value)
  );

  // ingress and scheduler handshake
  logic           ing_blk_done;
  logic           ing_abort;
  logic           ing_next_req;
  logic           ing_next_pair_ok;
  logic           ing_next_grant;
  logic [2:0]     ing_slot;
  logic           ing_slot_valid;
  logic           ing_hold;
  logic           ing_flush_wait;
  logic           ing_wr_valid;
  logic [2:0]     ing_wr_slot;
  logic [7:0]     ing_wr_addr;
  logic [255:0]   ing_wr_data;
  logic [5:0]     ing_wr_ready;
  logic           ing_rmw_valid;
  logic [2:0]     ing_rmw_slot;
  logic [4:0]     ing_rmw_octet;
  logic [3:0][63:0] ing_rmw_delta;
  logic [3:0][63:0] ing_rmw_mask;
  logic           ing_rmw_ready;

  // engine
  logic           eng_start;
  logic [2:0]     eng_src_slot;
  logic [2:0]     eng_dst_slot;
  logic           eng_done;
  logic [2:0]     eng_pass_slot;
  logic [4:0]     eng_groups_done;
  logic           eng_rd_valid;
  logic [2:0]     eng_rd_slot;
  logic [7:0]     eng_rd_addr;
  logic [5:0]     eng_rd_ready;
  logic [5:0]     eng_rd_data_valid;
  logic           eng_wr_valid;
  logic [2:0]     eng_wr_slot;
  logic [4:0]     eng_wr_octet;
  logic [3:0][63:0] eng_wr_data;
  logic           eng_wr_ready;

  // egress
  logic           rel_valid;
  logic [2:0]     rel_slot;
  logic [1:0]     rel_mode;
  logic           egr_done;
  logic           egr_active;
  logic [2:0]     egr_slot;
  logic [8:0]     egr_tile_ptr;
  logic           egr_rd_valid;
  logic [2:0]     egr_rd_slot;
  logic [7:0]     egr_rd_addr;
  logic [5:0]     egr_rd_ready;
  logic [5:0]     egr_rd_data_valid;

  // data macros
  logic [5:0][255:0] dp_rd_data;
  logic [5:0]        flip_valid;
  logic [5:0][7:0]   flip_tile;
  logic [5:0][7:0]   flip_bit;
  logic [5:0]        flip_ready;
  logic [5:0]        flip_busy;

  scd_ingress ingress (
    .clk(clk),
    .rst(rst),
    .ing_data(ing_data),
    .ing_valid(ing_valid),
    .ing_sync(ing_sync),
    .ing_credit(ing_credit),
    .cfg_mode(cfg_mode),
    .ing_blk_start(ing_blk_start),
    .ing_blk_pair_ok(ing_blk_pair_ok),
    .ing_blk_mode(ing_blk_mode),
    .ing_blk_done(ing_blk_done),
    .ing_abort(ing_abort),
    .ing_slot(ing_slot),
    .ing_slot_valid(ing_slot_valid),
    .ing_next_req(ing_next_req),
    .ing_next_pair_ok(ing_next_pair_ok),
    .ing_next_grant(ing_next_grant),
    .ing_hold(ing_hold),
    .ing_flush_wait(ing_flush_wait),
    .ing_wr_valid(ing_wr_valid),
    .ing_wr_slot(ing_wr_slot),
    .ing_wr_addr(ing_wr_addr),
    .ing_wr_data(ing_wr_data),
    .ing_wr_ready(ing_wr_ready),
    .eng_pass_slot(eng_pass_slot),
    .eng_groups_done(eng_groups_done),
    .egr_active(egr_active),
    .egr_slot(egr_slot),
    .egr_tile_ptr(egr_tile_ptr),
    .ing_rmw_valid(ing_rmw_valid),
    .ing_rmw_slot(ing_rmw_slot),
    .ing_rmw_octet(ing_rmw_octet),
    .ing_rmw_delta(ing_rmw_delta),
    .ing_rmw_mask(ing_rmw_mask),
    .ing_rmw_ready(ing_rmw_ready),
    .cnt_block_in(cnt_block_in),
    .cnt_overflow(cnt_overflow),
    .cnt_framing(cnt_framing),
    .in_sync(in_sync)
  );

  scd_colsyn colsyn (
    .clk(clk),
    .rst(rst),
    .eng_start(eng_start),
    .eng_src_slot(eng_src_slot),
    .eng_dst_slot(eng_dst_slot),
    .eng_done(eng_done),
    .eng_pass_slot(eng_pass_slot),
    .eng_groups_done(eng_groups_done),
    .eng_rd_valid(eng_rd_valid),
    .eng_rd_slot(eng_rd_slot),
    .eng_rd_addr(eng_rd_addr),
    .eng_rd_ready(eng_rd_ready),
    .eng_rd_data_valid(eng_rd_data_valid),
    .eng_rd_data(dp_rd_data),
    .eng_wr_valid(eng_wr_valid),
    .eng_wr_slot(eng_wr_slot),
    .eng_wr_octet(eng_wr_octet),
    .eng_wr_data(eng_wr_data),
    .eng_wr_ready(eng_wr_ready)
  );

  scd_egress egress (
    .clk(clk),
    .rst(rst),
    .rel_valid(rel_valid),
    .rel_slot(rel_slot),
    .rel_mode(rel_mode),
    .egr_done(egr_done),
    .egr_active(egr_active),
    .egr_slot(egr_slot),
    .egr_tile_ptr(egr_tile_ptr),
    .egr_rd_valid(egr_rd_valid),
    .egr_rd_slot(egr_rd_slot),
    .egr_rd_addr(egr_rd_addr),
    .egr_rd_ready(egr_rd_ready),
    .egr_rd_data_valid(egr_rd_data_valid),
    .egr_rd_data(dp_rd_data),
    .egr_data(egr_data),
    .egr_valid(egr_valid),
    .egr_ready(egr_ready),
    .cnt_word_out(cnt_word_out)
  );

  // data ports, one per slot
  for (genvar slot = 0; slot < 6; slot++) begin : data
    scd_dataport #(
      .SLOT(3'(slot))
    ) port (
      .clk(clk),
      .rst(rst),
      .eng_rd_valid(eng_rd_valid),
      .eng_rd_slot(eng_rd_slot),
      .eng_rd_addr(eng_rd_addr),
      .eng_rd_ready(eng_rd_ready[slot]),
      .eng_rd_data_valid(eng_rd_data_valid[slot]),
      .ing_wr_valid(ing_wr_valid),
      .ing_wr_slot(ing_wr_slot),
      .ing_wr_addr(ing_wr_addr),
      .ing_wr_data(ing_wr_data),
      .ing_wr_ready(ing_wr_ready[slot]),
      .egr_rd_valid(egr_rd_valid),
      .egr_rd_slot(egr_rd_slot),
      .egr_rd_addr(egr_rd_addr),
      .egr_rd_ready(egr_rd_ready[slot]),
      .egr_rd_data_valid(egr_rd_data_valid[slot]),
      .rd_data(dp_rd_data[slot]),
      .flip_valid(flip_valid[slot]),
      .flip_tile(flip_tile[slot]),
      .flip_bit(flip_bit[slot]),
      .flip_ready(flip_ready[slot]),
      .flip_busy(flip_busy[slot]),
      .cnt_flip(cnt_flip[slot])
    );
  end

  // slices
  logic [NUM_SLICES-1:0][1:0]            slice_in_valid;
  logic [NUM_SLICES-1:0][1:0][27:0]      slice_in_syndrome;
  logic [NUM_SLICES-1:0]                 slice_in_strong;
  logic [NUM_SLICES-1:0][1:0][TAG_W-1:0] slice_in_tag;
  logic [NUM_SLICES-1:0][1:0]            slice_out_valid;
  logic [NUM_SLICES-1:0][1:0][TAG_W-1:0] slice_out_tag;
  logic [NUM_SLICES-1:0][1:0]            slice_out_success;
  logic [NUM_SLICES-1:0][1:0][1:0]       slice_out_count;
  logic [NUM_SLICES-1:0][1:0][2:0][8:0]  slice_out_position;

  for (genvar index = 0; index < NUM_SLICES; index++) begin : slices
    scd_slice #(
      .TAG_W(TAG_W)
    ) slice (
      .clk(clk),
      .rst(rst),
      .test_mode(test_mode),
      .in_valid(slice_in_valid[index]),
      .in_syndrome(slice_in_syndrome[index]),
      .in_strong({1'b0, slice_in_strong[index]}),
      .in_tag(slice_in_tag[index]),
      .out_valid(slice_out_valid[index]),
      .out_tag(slice_out_tag[index]),
      .out_success(slice_out_success[index]),
      .out_count(slice_out_count[index]),
      .out_position(slice_out_position[index])
    );
  end

  // syndrome banks
  logic [11:0]       bank_read;
  logic [11:0]       bank_rmw;
  logic [11:0][5:0]  bank_read_addr;
  logic [11:0][57:0] bank_delta;
  logic [11:0]       bank_write;
  logic [11:0][5:0]  bank_write_addr;
  logic [11:0][63:0] bank_write_data;
  logic [11:0][5:0]  bank_write_mask;
  logic [11:0][63:0] bank_read_data;

  for (genvar bank = 0; bank < 12; bank++) begin : banks
    scd_synbank synbank (
      .clk(clk),
      .rst(rst),
      .cmd_read(bank_read[bank]),
      .cmd_rmw(bank_rmw[bank]),
      .cmd_read_addr(bank_read_addr[bank]),
      .rmw_delta(bank_delta[bank]),
      .cmd_write(bank_write[bank]),
      .cmd_write_addr(bank_write_addr[bank]),
      .write_data(bank_write_data[bank]),
      .cmd_write_mask(bank_write_mask[bank]),
      .read_data(bank_read_data[bank])
    );
  end

  // scheduler, crossbar and flip queue
  scd_sched #(
    .NUM_SLICES(NUM_SLICES)
  ) sched (
    .clk(clk),
    .rst(rst),
    .cfg_flush_pulse(cfg_flush_pulse),
    .flush_busy(flush_busy),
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
    .ing_hold(ing_hold),
    .ing_flush_wait(ing_flush_wait),
    .ing_rmw_valid(ing_rmw_valid),
    .ing_rmw_slot(ing_rmw_slot),
    .ing_rmw_octet(ing_rmw_octet),
    .ing_rmw_delta(ing_rmw_delta),
    .ing_rmw_mask(ing_rmw_mask),
    .ing_rmw_ready(ing_rmw_ready),
    .eng_start(eng_start),
    .eng_src_slot(eng_src_slot),
    .eng_dst_slot(eng_dst_slot),
    .eng_done(eng_done),
    .eng_wr_valid(eng_wr_valid),
    .eng_wr_slot(eng_wr_slot),
    .eng_wr_octet(eng_wr_octet),
    .eng_wr_data(eng_wr_data),
    .eng_wr_ready(eng_wr_ready),
    .rel_valid(rel_valid),
    .rel_slot(rel_slot),
    .rel_mode(rel_mode),
    .egr_done(egr_done),
    .slice_in_valid(slice_in_valid),
    .slice_in_syndrome(slice_in_syndrome),
    .slice_in_strong(slice_in_strong),
    .slice_in_tag(slice_in_tag),
    .slice_out_valid(slice_out_valid),
    .slice_out_tag(slice_out_tag),
    .slice_out_success(slice_out_success),
    .slice_out_count(slice_out_count),
    .slice_out_position(slice_out_position),
    .flip_valid(flip_valid),
    .flip_tile(flip_tile),
    .flip_bit(flip_bit),
    .flip_ready(flip_ready),
    .flip_busy(flip_busy),
    .bank_read(bank_read),
    .bank_rmw(bank_rmw),
    .bank_read_addr(bank_read_addr),
    .bank_delta(bank_delta),
    .bank_write(bank_write),
    .bank_write_addr(bank_write_addr),
    .bank_write_data(bank_write_data),
    .bank_write_mask(bank_write_mask),
    .bank_read_data(bank_read_data),
    .cnt_fail(cnt_fail),
    .cnt_block_out(cnt_block_out)
  );

endmodule
