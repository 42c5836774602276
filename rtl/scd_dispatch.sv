// Row dispatch to the slices

module scd_dispatch #(
  parameter int NUM_SLICES = 3,
  parameter int BUFFER_DEPTH = 7,
  parameter int WB_DEPTH = 16,
  parameter int RESULT_COUNT_W = 3
) (
  input  logic                                        clk,
  input  logic                                        rst,

  // octets read from the banks
  input  logic                                        rd_valid,
  input  logic [9:0]                                  rd_tag,
  input  logic [3:0][63:0]                            rd_data,
  output logic                                        buffer_pop,

  // room in the result queues and in the write-back queue
  input  logic [2*NUM_SLICES-1:0][RESULT_COUNT_W-1:0] result_free,
  input  logic                                        wb_credit,

  // slice inputs
  output logic [NUM_SLICES-1:0][1:0]                  slice_in_valid,
  output logic [NUM_SLICES-1:0][1:0][27:0]            slice_in_syndrome,
  output logic [NUM_SLICES-1:0]                       slice_in_strong,
  output logic [NUM_SLICES-1:0][1:0][10:0]            slice_in_tag
);

  localparam int LANES = 2 * NUM_SLICES;

  // Rows that may still reach the result queues: the slice pipeline, the
  // register on each side of it and one cycle for the queue count.
  localparam int FLIGHT = scd_pkg::SLICE_LATENCY + 3;
  localparam int FLIGHT_W = $clog2(FLIGHT + 2);

  // octet buffer, entry 0 is the oldest
  logic [BUFFER_DEPTH-1:0]              entry_valid;
  logic [BUFFER_DEPTH-1:0][7:0][27:0]   entry_syndrome;
  logic [BUFFER_DEPTH-1:0][7:0]         entry_nonzero;
  logic [BUFFER_DEPTH-1:0][2:0]         entry_slot;
  logic [BUFFER_DEPTH-1:0][4:0]         entry_octet;
  logic [BUFFER_DEPTH-1:0][1:0]         entry_mode;
  logic [2:0]                           offset;

  // incoming octet
  logic [7:0][27:0]                     in_syndrome;
  logic [7:0]                           in_nonzero;

  // eight rows seen from the offset
  logic [7:0]                           view_valid;
  logic [7:0][27:0]                     view_syndrome;
  logic [7:0]                           view_nonzero;
  logic [7:0]                           view_strong;
  logic [7:0][10:0]                     view_tag;

  // lane choice
  logic                                 budget_ok;
  logic [LANES-1:0]                     pick_valid;
  logic [LANES-1:0][2:0]                pick_index;
  logic [LANES-1:0]                     room;
  logic [3:0]                           consumed;
  logic [3:0]                           offset_sum;
  logic [$clog2(BUFFER_DEPTH+1)-1:0]    occupancy;
  logic [$clog2(BUFFER_DEPTH+1)-1:0]    write_index;

  // write-back queue entries not yet claimed
  logic [$clog2(WB_DEPTH+1)-1:0]        wb_credits;

  // rows in flight per lane
  logic [LANES-1:0][FLIGHT_W-1:0]       flight_count;
  logic [LANES-1:0]                     flight_new;

  // row strength from the rate mode of its block
  function automatic logic strong_row(input logic [1:0] mode, input logic [2:0] index);
    case (mode)
      scd_pkg::MODE_STRONG: return 1'b1;
      scd_pkg::MODE_WEAK: return 1'b0;
      default: return !index[0];
    endcase
  endfunction

  // unpack the octet: bank b holds rows b and b + 4
  for (genvar i = 0; i < 8; i++) begin : gen_unpack
    assign in_syndrome[i] = rd_data[i % 4][32*(i/4)+:28];
    assign in_nonzero[i] = |in_syndrome[i];
  end

  // look through the offset
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (int'(offset) + i < 8) begin
        view_valid[i] = entry_valid[0];
        view_syndrome[i] = entry_syndrome[0][int'(offset)+i];
        view_nonzero[i] = entry_nonzero[0][int'(offset)+i];
        view_strong[i] = strong_row(entry_mode[0], 3'(int'(offset) + i));
        view_tag[i] = {entry_slot[0], entry_octet[0], 3'(int'(offset) + i)};
      end else begin
        view_valid[i] = entry_valid[1];
        view_syndrome[i] = entry_syndrome[1][int'(offset)+i-8];
        view_nonzero[i] = entry_nonzero[1][int'(offset)+i-8];
        view_strong[i] = strong_row(entry_mode[1], 3'(int'(offset) + i - 8));
        view_tag[i] = {entry_slot[1], entry_octet[1], 3'(int'(offset) + i - 8)};
      end
    end
  end

  // hold every row while some result queue could overflow
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_room
    assign room[lane] = (int'(flight_count[lane]) < int'(result_free[lane]));
  end

  assign budget_ok = (wb_credits != '0) && (&room);

  // Give each slice the next row in order, and a second row in lane 1 when
  // both rows are weak.
  always_comb begin
    int position;
    position = 0;
    pick_valid = '0;
    pick_index = '0;
    for (int k = 0; k < NUM_SLICES; k++) begin
      if (budget_ok && position < 8) begin
        if (view_valid[position]) begin
          pick_valid[2*k] = 1'b1;
          pick_index[2*k] = 3'(position);
          if (position < 7 && !view_strong[position] && view_valid[position+1] && !view_strong[position+1]) begin
            pick_valid[2*k+1] = 1'b1;
            pick_index[2*k+1] = 3'(position + 1);
            position = position + 2;
          end else begin
            position = position + 1;
          end
        end
      end
    end
    consumed = 4'(position);
  end

  assign offset_sum = {1'b0, offset} + consumed;
  assign buffer_pop = offset_sum[3];

  // An octet claims its write-back entry when its last row leaves.
  always_ff @(posedge clk) begin
    if (rst) begin
      wb_credits <= ($clog2(WB_DEPTH+1))'(WB_DEPTH);
    end else begin
      wb_credits <= wb_credits - buffer_pop + wb_credit;
    end
  end

  // count the buffer
  always_comb begin
    occupancy = '0;
    for (int e = 0; e < BUFFER_DEPTH; e++) begin
      if (entry_valid[e]) begin
        occupancy = occupancy + 1'b1;
      end
    end
    write_index = buffer_pop ? occupancy - 1'b1 : occupancy;
  end

  // shift out the finished octet and append the new one
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      offset <= '0;
    end else begin
      offset <= offset_sum[2:0];
      for (int e = 0; e < BUFFER_DEPTH; e++) begin
        if (rd_valid && (write_index == e)) begin
          entry_valid[e] <= 1'b1;
        end else if (buffer_pop) begin
          entry_valid[e] <= (e < BUFFER_DEPTH - 1) ? entry_valid[e+1] : 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < BUFFER_DEPTH; e++) begin
      if (rd_valid && (write_index == e)) begin
        entry_syndrome[e] <= in_syndrome;
        entry_nonzero[e] <= in_nonzero;
        entry_slot[e] <= rd_tag[9:7];
        entry_octet[e] <= rd_tag[6:2];
        entry_mode[e] <= rd_tag[1:0];
      end else if (buffer_pop && (e < BUFFER_DEPTH - 1)) begin
        entry_syndrome[e] <= entry_syndrome[e+1];
        entry_nonzero[e] <= entry_nonzero[e+1];
        entry_slot[e] <= entry_slot[e+1];
        entry_octet[e] <= entry_octet[e+1];
        entry_mode[e] <= entry_mode[e+1];
      end
    end
  end

  // register the slice inputs
  for (genvar k = 0; k < NUM_SLICES; k++) begin : gen_slice
    for (genvar a = 0; a < 2; a++) begin : gen_lane
      always_ff @(posedge clk) begin
        if (rst) begin
          slice_in_valid[k][a] <= 1'b0;
        end else begin
          slice_in_valid[k][a] <= pick_valid[2*k+a];
        end
      end

      always_ff @(posedge clk) begin
        if (pick_valid[2*k+a]) begin
          slice_in_syndrome[k][a] <= view_syndrome[pick_index[2*k+a]];
          slice_in_tag[k][a] <= view_tag[pick_index[2*k+a]];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (pick_valid[2*k]) begin
        slice_in_strong[k] <= view_strong[pick_index[2*k]];
      end
    end
  end

  // track rows with errors on their way to the result queues
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_flight
    logic [FLIGHT-1:0] line;

    assign flight_new[lane] = pick_valid[lane] && view_nonzero[pick_index[lane]];

    always_ff @(posedge clk) begin
      if (rst) begin
        line <= '0;
        flight_count[lane] <= '0;
      end else begin
        line <= {line[FLIGHT-2:0], flight_new[lane]};
        if (flight_new[lane] && !line[FLIGHT-1]) begin
          flight_count[lane] <= flight_count[lane] + 1'b1;
        end else if (!flight_new[lane] && line[FLIGHT-1]) begin
          flight_count[lane] <= flight_count[lane] - 1'b1;
        end
      end
    end
  end

  // An octet arrives only when the scheduler holds a credit for it.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(rd_valid && (write_index == BUFFER_DEPTH)))
        else $error("dispatch: octet buffer overflows");
    end
  end

endmodule
