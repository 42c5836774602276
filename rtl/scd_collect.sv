// Decode result collector

module scd_collect #(
  parameter int NUM_SLICES = 3,
  parameter int WB_DEPTH = 24
) (
  input  logic                                    clk,
  input  logic                                    rst,

  // slice outputs
  input  logic [NUM_SLICES-1:0][1:0]              slice_out_valid,
  input  logic [NUM_SLICES-1:0][1:0][10:0]        slice_out_tag,
  input  logic [NUM_SLICES-1:0][1:0]              slice_out_success,
  input  logic [NUM_SLICES-1:0][1:0][1:0]         slice_out_count,
  input  logic [NUM_SLICES-1:0][1:0][2:0][8:0]    slice_out_position,

  // corrected rows for the flip queue
  output logic [2*NUM_SLICES-1:0]                 res_valid,
  output logic [2*NUM_SLICES-1:0][10:0]           res_tag,
  output logic [2*NUM_SLICES-1:0][1:0]            res_count,
  output logic [2*NUM_SLICES-1:0][2:0][8:0]       res_position,

  // merged write-back per octet
  output logic                                    wb_valid,
  output logic [2:0]                              wb_slot,
  output logic [4:0]                              wb_octet,
  output logic [7:0]                              wb_success,
  input  logic                                    wb_ready,
  output logic                                    wb_credit,

  output logic [2*NUM_SLICES-1:0]                 cnt_fail
);

  localparam int LANES = 2 * NUM_SLICES;

  // registered slice outputs, in dispatch order
  logic [LANES-1:0]             valid_q;
  logic [LANES-1:0][10:0]       tag_q;
  logic [LANES-1:0]             success_q;
  logic [LANES-1:0][1:0]        count_q;
  logic [LANES-1:0][2:0][8:0]   position_q;

  // octet assembly
  logic [7:0]                   gathered;
  logic [7:0]                   current_bits;
  logic [7:0]                   next_bits;
  logic                         emit;
  logic [7:0]                   emit_slot_octet;
  logic [15:0]                  queue_head;
  logic                         queue_empty;

  // register at the slice side
  for (genvar k = 0; k < NUM_SLICES; k++) begin : gen_slice
    for (genvar a = 0; a < 2; a++) begin : gen_lane
      always_ff @(posedge clk) begin
        if (rst) begin
          valid_q[2*k+a] <= 1'b0;
        end else begin
          valid_q[2*k+a] <= slice_out_valid[k][a];
        end
      end

      always_ff @(posedge clk) begin
        if (slice_out_valid[k][a]) begin
          tag_q[2*k+a] <= slice_out_tag[k][a];
          success_q[2*k+a] <= slice_out_success[k][a];
          count_q[2*k+a] <= slice_out_count[k][a];
          position_q[2*k+a] <= slice_out_position[k][a];
        end
      end
    end
  end

  // pass on rows that found errors
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      res_valid[lane] = valid_q[lane] && success_q[lane] && (count_q[lane] != 2'd0);
      res_tag[lane] = tag_q[lane];
      res_count[lane] = count_q[lane];
      res_position[lane] = position_q[lane];
    end
  end

  // count failed decodes
  always_ff @(posedge clk) begin
    if (rst) begin
      cnt_fail <= '0;
    end else begin
      cnt_fail <= valid_q & ~success_q;
    end
  end

  // Every row of an octet is decoded and rows come back in order, so the
  // octet is complete when its row 7 returns.
  always_comb begin
    logic done;
    logic [10:0] tag;
    done = 1'b0;
    current_bits = gathered;
    next_bits = '0;
    emit_slot_octet = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      tag = tag_q[lane];
      if (valid_q[lane]) begin
        if (!done) begin
          current_bits[tag[2:0]] = success_q[lane];
          if (tag[2:0] == 3'd7) begin
            done = 1'b1;
            emit_slot_octet = tag[10:3];
          end
        end else begin
          next_bits[tag[2:0]] = success_q[lane];
        end
      end
    end
    emit = done;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      gathered <= '0;
    end else if (emit) begin
      gathered <= next_bits;
    end else begin
      gathered <= current_bits;
    end
  end

  // queue the octet writes for the crossbar
  scd_fifo #(
    .WIDTH(16),
    .DEPTH(WB_DEPTH)
  ) wb_queue (
    .clk(clk),
    .rst(rst),
    .push(emit),
    .push_data({emit_slot_octet, current_bits}),
    .pop(wb_valid && wb_ready),
    .head(queue_head),
    .empty(queue_empty),
    .full(),
    .count()
  );

  assign wb_valid = !queue_empty;
  assign wb_slot = queue_head[15:13];
  assign wb_octet = queue_head[12:8];
  assign wb_success = queue_head[7:0];
  assign wb_credit = wb_valid && wb_ready;

endmodule
