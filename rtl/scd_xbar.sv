// Syndrome bank crossbar

module scd_xbar #(
  parameter int READ_TAG_W = 10,
  parameter int UPDATE_DEPTH = 1,
  parameter int AGE_LIMIT = 8
) (
  input  logic                         clk,
  input  logic                         rst,

  // decode reads
  input  logic                         dec_rd_valid,
  input  logic [2:0]                   dec_rd_slot,
  input  logic [4:0]                   dec_rd_octet,
  input  logic [READ_TAG_W-1:0]        dec_rd_tag,
  output logic [2:0]                   group_hold,
  output logic                         rd_valid,
  output logic [READ_TAG_W-1:0]        rd_tag,
  output logic [3:0][63:0]             rd_data,

  // decode write-back
  input  logic                         wb_valid,
  input  logic [2:0]                   wb_slot,
  input  logic [4:0]                   wb_octet,
  input  logic [7:0]                   wb_success,
  output logic                         wb_ready,
  output logic                         wb_done,
  output logic [2:0]                   wb_done_slot,

  // syndrome updates, one queue entry per bank returned by upd_done
  input  logic                         upd_valid,
  input  logic [2:0]                   upd_slot,
  input  logic [7:0]                   upd_row,
  input  logic [27:0]                  upd_delta,
  output logic [11:0]                  upd_done,
  output logic [11:0]                  upd_done_high,

  // ingress row syndromes
  input  logic                         ing_rmw_valid,
  input  logic [2:0]                   ing_rmw_slot,
  input  logic [4:0]                   ing_rmw_octet,
  input  logic [3:0][63:0]             ing_rmw_delta,
  input  logic [3:0][63:0]             ing_rmw_mask,
  output logic                         ing_rmw_ready,
  output logic                         ing_rmw_done,
  output logic [2:0]                   ing_rmw_done_slot,

  // engine column syndromes
  input  logic                         eng_wr_valid,
  input  logic [2:0]                   eng_wr_slot,
  input  logic [4:0]                   eng_wr_octet,
  input  logic [3:0][63:0]             eng_wr_data,
  output logic                         eng_wr_ready,

  // bank commands
  output logic [11:0]                  bank_read,
  output logic [11:0]                  bank_rmw,
  output logic [11:0][5:0]             bank_read_addr,
  output logic [11:0]                  bank_write,
  output logic [11:0][5:0]             bank_write_addr,
  output logic [11:0][5:0]             bank_write_mask,
  output logic [11:0][63:0]            bank_write_data,
  output logic [11:0][57:0]            bank_delta,
  input  logic [11:0][63:0]            bank_read_data
);

  localparam int AGE_W = $clog2(AGE_LIMIT + 1);

  // group and word half of a slot
  function automatic logic [1:0] group_of(input logic [2:0] slot);
    return (slot >= 3'd3) ? 2'(slot - 3'd3) : slot[1:0];
  endfunction

  function automatic logic high_of(input logic [2:0] slot);
    return slot >= 3'd3;
  endfunction

  // held ingress transaction
  logic                ing_held;
  logic                ing_service;
  logic [2:0]          ing_slot_h;
  logic [4:0]          ing_octet_h;
  logic [3:0][57:0]    ing_delta_h;
  logic [3:0][57:0]    ing_delta_masked;
  logic [AGE_W-1:0]    ing_age;
  logic                ing_writeback;

  // held engine transaction, syndrome bits only
  logic                eng_held;
  logic [2:0]          eng_slot_h;
  logic [4:0]          eng_octet_h;
  logic [3:0][55:0]    eng_data_h;
  logic [3:0][55:0]    eng_data_syndromes;

  // write-back queue
  logic [15:0]         wb_head;
  logic                wb_empty;
  logic                wb_full;
  logic [2:0]          wb_head_slot;
  logic [4:0]          wb_head_octet;
  logic [7:0]          wb_head_success;

  // update queues per bank
  logic [11:0]         upd_push;
  logic [11:0][34:0]   upd_head;
  logic [11:0]         upd_empty;
  logic [11:0]         upd_full;
  logic [11:0]         upd_go;
  logic [11:0]         upd_service;
  logic [11:0]         upd_pop;
  logic [11:0][AGE_W-1:0] upd_age;
  logic [3:0]          upd_bank;
  logic [11:0]         upd_head_high;

  // arbitration per group
  logic [2:0]          dec_go;
  logic [2:0]          eng_request;
  logic [2:0]          wb_request;
  logic [2:0]          plain_go;
  logic [2:0]          eng_go;
  logic [2:0]          wb_go;
  logic [2:0]          aged;
  logic [2:0]          rmw_open;
  logic [2:0]          ing_request;
  logic [2:0]          ing_go;
  logic [2:0]          rmw_previous;
  logic [2:0]          rmw_now;

  // the cycle after a plain write command
  logic [2:0]          eng_execute;
  logic [2:0][7:0]     wb_execute_bits;

  // read-modify-writes on their way to the write-back
  logic [11:0]         rmw_stage1;
  logic [11:0]         rmw_stage2;
  logic [11:0]         ing_stage1;
  logic [11:0]         ing_stage2;

  // read return pipeline
  logic [1:0]          read_valid_pipe;
  logic [1:0][1:0]     read_group_pipe;
  logic [1:0][READ_TAG_W-1:0] read_tag_pipe;

  // completion reports
  logic                wb_go_delay;
  logic [2:0]          wb_slot_delay;

  // accept the ingress transaction
  assign ing_rmw_ready = !ing_held;

  for (genvar b = 0; b < 4; b++) begin : gen_ingress_delta
    assign ing_delta_masked[b] = {ing_rmw_delta[b][60:32] & ing_rmw_mask[b][60:32], ing_rmw_delta[b][28:0] & ing_rmw_mask[b][28:0]};
  end

  // The held transaction also supplies the delta at its write-back, so it
  // is released only then.
  assign ing_writeback = |(rmw_stage2 & ing_stage2);

  always_ff @(posedge clk) begin
    if (rst) begin
      ing_held <= 1'b0;
      ing_service <= 1'b0;
    end else if (ing_rmw_valid && !ing_held) begin
      ing_held <= 1'b1;
    end else if (ing_writeback) begin
      ing_held <= 1'b0;
      ing_service <= 1'b0;
    end else if (|ing_go) begin
      ing_service <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (ing_rmw_valid && !ing_held) begin
      ing_slot_h <= ing_rmw_slot;
      ing_octet_h <= ing_rmw_octet;
      ing_delta_h <= ing_delta_masked;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ing_age <= '0;
    end else if (!ing_held || ing_service || (|ing_go)) begin
      ing_age <= '0;
    end else if (ing_age != AGE_W'(AGE_LIMIT)) begin
      ing_age <= ing_age + 1'b1;
    end
  end

  // accept the engine transaction, free it after the write
  assign eng_wr_ready = !eng_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      eng_held <= 1'b0;
    end else if (eng_wr_valid && !eng_held) begin
      eng_held <= 1'b1;
    end else if (|eng_execute) begin
      eng_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (eng_wr_valid && !eng_held) begin
      eng_slot_h <= eng_wr_slot;
      eng_octet_h <= eng_wr_octet;
      eng_data_h <= eng_data_syndromes;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : gen_engine_data
    assign eng_data_syndromes[b] = {eng_wr_data[b][59:32], eng_wr_data[b][27:0]};
  end

  // queue the decode write-backs
  assign wb_ready = !wb_full;

  scd_fifo #(
    .WIDTH(16),
    .DEPTH(2)
  ) wb_queue (
    .clk(clk),
    .rst(rst),
    .push(wb_valid && !wb_full),
    .push_data({wb_slot, wb_octet, wb_success}),
    .pop(|wb_go),
    .head(wb_head),
    .empty(wb_empty),
    .full(wb_full),
    .count()
  );

  assign wb_head_slot = wb_head[15:13];
  assign wb_head_octet = wb_head[12:8];
  assign wb_head_success = wb_head[7:0];

  // queue the updates per bank
  assign upd_bank = {group_of(upd_slot), upd_row[1:0]};

  for (genvar k = 0; k < 12; k++) begin : gen_update_queue
    assign upd_push[k] = upd_valid && (upd_bank == 4'(k));
    assign upd_pop[k] = rmw_stage2[k] && !ing_stage2[k];
    assign upd_head_high[k] = upd_head[k][34];

    scd_fifo #(
      .WIDTH(35),
      .DEPTH(UPDATE_DEPTH)
    ) queue (
      .clk(clk),
      .rst(rst),
      .push(upd_push[k]),
      .push_data({high_of(upd_slot), upd_row[7:3], upd_row[2], upd_delta}),
      .pop(upd_pop[k]),
      .head(upd_head[k]),
      .empty(upd_empty[k]),
      .full(upd_full[k]),
      .count()
    );

    // the head stays in the queue until its write-back
    always_ff @(posedge clk) begin
      if (rst) begin
        upd_service[k] <= 1'b0;
      end else if (upd_pop[k]) begin
        upd_service[k] <= 1'b0;
      end else if (upd_go[k]) begin
        upd_service[k] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        upd_age[k] <= '0;
      end else if (upd_empty[k] || upd_service[k] || upd_go[k]) begin
        upd_age[k] <= '0;
      end else if (upd_age[k] != AGE_W'(AGE_LIMIT)) begin
        upd_age[k] <= upd_age[k] + 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!(upd_push[k] && upd_full[k]))
          else $error("xbar: update queue %0d overflows", k);
      end
    end
  end

  // arbitrate each group
  for (genvar g = 0; g < 3; g++) begin : gen_group
    assign dec_go[g] = dec_rd_valid && (group_of(dec_rd_slot) == 2'(g));
    assign eng_request[g] = eng_held && !(|eng_execute) && (group_of(eng_slot_h) == 2'(g));
    assign wb_request[g] = !wb_empty && (group_of(wb_head_slot) == 2'(g));

    // A plain write needs the write port of all four banks, so it cannot
    // follow a read-modify-write of the previous cycle.
    assign plain_go[g] = (eng_request[g] || wb_request[g]) && !rmw_previous[g];
    assign eng_go[g] = plain_go[g] && eng_request[g];
    assign wb_go[g] = plain_go[g] && !eng_request[g];

    assign aged[g] = ((ing_age == AGE_W'(AGE_LIMIT)) && (group_of(ing_slot_h) == 2'(g)))
                   || (upd_age[4*g] == AGE_W'(AGE_LIMIT))
                   || (upd_age[4*g+1] == AGE_W'(AGE_LIMIT))
                   || (upd_age[4*g+2] == AGE_W'(AGE_LIMIT))
                   || (upd_age[4*g+3] == AGE_W'(AGE_LIMIT));

    // hold read-modify-writes back for one cycle while a plain write waits
    assign rmw_open[g] = !dec_go[g] && (!((eng_request[g] || wb_request[g]) && !plain_go[g]) || aged[g]);

    // The ingress waits for a held engine write, which may cover its rows.
    assign ing_request[g] = ing_held && !ing_service && !eng_held && (group_of(ing_slot_h) == 2'(g));
    assign ing_go[g] = rmw_open[g] && ing_request[g];

    for (genvar b = 0; b < 4; b++) begin : gen_bank
      localparam int K = 4 * g + b;

      assign upd_go[K] = rmw_open[g] && !ing_request[g] && !upd_empty[K] && !upd_service[K];

      assign bank_read[K] = dec_go[g] || ing_go[g] || upd_go[K];
      assign bank_rmw[K] = ing_go[g] || upd_go[K];
      assign bank_write[K] = plain_go[g];

      always_comb begin
        if (dec_go[g]) begin
          bank_read_addr[K] = {high_of(dec_rd_slot), dec_rd_octet};
        end else if (ing_go[g]) begin
          bank_read_addr[K] = {high_of(ing_slot_h), ing_octet_h};
        end else begin
          bank_read_addr[K] = upd_head[K][34:29];
        end
      end

      // A successful decode clears syndrome and flags; a failure sets the
      // fail flag only. The strength bit is never written back.
      always_comb begin
        if (eng_request[g]) begin
          bank_write_addr[K] = {high_of(eng_slot_h), eng_octet_h};
          bank_write_mask[K] = 6'b111111;
        end else begin
          bank_write_addr[K] = {high_of(wb_head_slot), wb_head_octet};
          bank_write_mask[K] = {1'b1, 1'b0, wb_head_success[4+b], 1'b1, 1'b0, wb_head_success[b]};
        end
      end

      // data for the write in the cycle after its command
      always_comb begin
        if (eng_execute[g]) begin
          bank_write_data[K] = {4'b0000, eng_data_h[b][55:28], 4'b0000, eng_data_h[b][27:0]};
        end else begin
          bank_write_data[K] = {2'b00, !wb_execute_bits[g][4+b], 29'd0, 2'b00, !wb_execute_bits[g][b], 29'd0};
        end
      end

      // delta for the write-back two cycles after the command
      always_comb begin
        if (ing_stage2[K]) begin
          bank_delta[K] = ing_delta_h[b];
        end else if (upd_head[K][28]) begin
          bank_delta[K] = {1'b0, upd_head[K][27:0], 29'd0};
        end else begin
          bank_delta[K] = {29'd0, 1'b0, upd_head[K][27:0]};
        end
      end
    end

    assign rmw_now[g] = |bank_rmw[4*g+:4];
  end

  // register the arbitration state
  always_ff @(posedge clk) begin
    if (rst) begin
      rmw_previous <= '0;
      group_hold <= '0;
      eng_execute <= '0;
      rmw_stage1 <= '0;
      rmw_stage2 <= '0;
    end else begin
      rmw_previous <= rmw_now;
      group_hold <= aged;
      eng_execute <= eng_go;
      rmw_stage1 <= bank_rmw;
      rmw_stage2 <= rmw_stage1;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 3; g++) begin
      if (wb_go[g]) begin
        wb_execute_bits[g] <= wb_head_success;
      end
    end
    ing_stage1 <= {{4{ing_go[2]}}, {4{ing_go[1]}}, {4{ing_go[0]}}};
    ing_stage2 <= ing_stage1;
  end

  // return decode reads two cycles later
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_pipe <= '0;
    end else begin
      read_valid_pipe <= {read_valid_pipe[0], dec_rd_valid};
    end
  end

  always_ff @(posedge clk) begin
    read_group_pipe <= {read_group_pipe[0], group_of(dec_rd_slot)};
    read_tag_pipe <= {read_tag_pipe[0], dec_rd_tag};
  end

  assign rd_valid = read_valid_pipe[1];
  assign rd_tag = read_tag_pipe[1];

  always_comb begin
    case (read_group_pipe[1])
      2'd0: rd_data = bank_read_data[3:0];
      2'd1: rd_data = bank_read_data[7:4];
      default: rd_data = bank_read_data[11:8];
    endcase
  end

  // report finished writes
  always_ff @(posedge clk) begin
    if (rst) begin
      wb_go_delay <= 1'b0;
      wb_done <= 1'b0;
      upd_done <= '0;
      ing_rmw_done <= 1'b0;
    end else begin
      wb_go_delay <= |wb_go;
      wb_done <= wb_go_delay;
      upd_done <= upd_pop;
      ing_rmw_done <= ing_writeback;
    end
  end

  always_ff @(posedge clk) begin
    wb_slot_delay <= wb_head_slot;
    wb_done_slot <= wb_slot_delay;
    ing_rmw_done_slot <= ing_slot_h;
    upd_done_high <= upd_head_high;
  end

  // one plain write at a time comes from the shared queues
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ((eng_go & (eng_go - 3'd1)) == 3'd0)
        else $error("xbar: two engine writes in one cycle");
      assert ((wb_go & (wb_go - 3'd1)) == 3'd0)
        else $error("xbar: two write-backs in one cycle");
    end
  end

endmodule
