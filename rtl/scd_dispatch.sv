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

  // octet ring, pointers one-hot
  logic [BUFFER_DEPTH-1:0]              entry_valid;
  logic [BUFFER_DEPTH-1:0][7:0][27:0]   entry_syndrome;
  logic [BUFFER_DEPTH-1:0][7:0]         entry_nonzero;
  logic [BUFFER_DEPTH-1:0][2:0]         entry_slot;
  logic [BUFFER_DEPTH-1:0][4:0]         entry_octet;
  logic [BUFFER_DEPTH-1:0][1:0]         entry_mode;
  logic [BUFFER_DEPTH-1:0]              read_select;
  logic [BUFFER_DEPTH-1:0]              next_select;
  logic [BUFFER_DEPTH-1:0]              write_select;
  logic [7:0]                           offset;

  // the two oldest octets, their valid flags and modes also in registers
  logic [1:0]                           head_valid;
  logic [1:0][7:0][27:0]                head_syndrome;
  logic [1:0][7:0]                      head_nonzero;
  logic [1:0][2:0]                      head_slot;
  logic [1:0][4:0]                      head_octet;
  logic [1:0][1:0]                      head_mode;
  logic [BUFFER_DEPTH-1:0]              after_select;
  logic [BUFFER_DEPTH-1:0]              kept_valid;
  logic [BUFFER_DEPTH-1:0]              retired_valid;
  logic [BUFFER_DEPTH-1:0][1:0]         written_mode;
  logic [1:0]                           kept_head_valid;
  logic [1:0]                           retired_head_valid;
  logic [1:0][1:0]                      kept_head_mode;
  logic [1:0][1:0]                      retired_head_mode;

  // incoming octet
  logic [7:0][27:0]                     in_syndrome;
  logic [7:0]                           in_nonzero;

  // the sixteen rows of the two oldest octets
  logic [15:0]                          row_valid;
  logic [15:0][27:0]                    row_syndrome;
  logic [15:0]                          row_nonzero;
  logic [15:0]                          row_strong;
  logic [15:0][10:0]                    row_tag;
  logic [15:0]                          row_pairable;

  // lane choice, positions one-hot over the sixteen rows
  logic                                 budget_ok;
  logic                                 wb_ok;
  logic [LANES-1:0]                     room;
  logic [7:0][NUM_SLICES-1:0][15:0]     trial_row;
  logic [7:0][NUM_SLICES-1:0]           trial_take;
  logic [7:0][NUM_SLICES-1:0]           trial_pair;
  logic [7:0][15:0]                     trial_end;
  logic [NUM_SLICES-1:0]                start_take;
  logic [NUM_SLICES-1:0]                start_pair;
  logic [NUM_SLICES-1:0][15:0]          start_rows;
  logic [15:0]                          slice_rows;
  logic [15:0]                          lane_rows;
  logic [15:0]                          position_end;
  logic [LANES-1:0]                     pick_valid;
  logic [LANES-1:0][15:0]               pick_row;
  logic [LANES-1:0][27:0]               pick_syndrome;
  logic [LANES-1:0][10:0]               pick_tag;
  logic [LANES-1:0]                     pick_nonzero;
  logic [NUM_SLICES-1:0]                pick_strong;
  logic                                 pop;

  // write-back queue entries not yet claimed
  logic [$clog2(WB_DEPTH+1)-1:0]        wb_credits;
  logic [$clog2(WB_DEPTH+1)-1:0]        wb_credits_kept;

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

  // Unpack the octet: bank b holds rows b and b + 4. S5 is no part of a weak
  // row's code, so only a strong row counts it as an error.
  for (genvar i = 0; i < 8; i++) begin : gen_unpack
    assign in_syndrome[i] = rd_data[i % 4][32*(i/4)+:28];
    assign in_nonzero[i] = (|in_syndrome[i][scd_pkg::SYN_S5-1:0]) || in_syndrome[i][scd_pkg::SYN_PARITY]
                        || (strong_row(rd_tag[1:0], 3'(i)) && (|in_syndrome[i][scd_pkg::SYN_PARITY-1:scd_pkg::SYN_S5]));
  end

  // read the two oldest octets from the ring
  assign next_select = {read_select[BUFFER_DEPTH-2:0], read_select[BUFFER_DEPTH-1]};

  always_comb begin
    head_syndrome = '0;
    head_nonzero = '0;
    head_slot = '0;
    head_octet = '0;
    for (int e = 0; e < BUFFER_DEPTH; e++) begin
      if (read_select[e]) begin
        head_syndrome[0] = head_syndrome[0] | entry_syndrome[e];
        head_nonzero[0] = head_nonzero[0] | entry_nonzero[e];
        head_slot[0] = head_slot[0] | entry_slot[e];
        head_octet[0] = head_octet[0] | entry_octet[e];
      end
      if (next_select[e]) begin
        head_syndrome[1] = head_syndrome[1] | entry_syndrome[e];
        head_nonzero[1] = head_nonzero[1] | entry_nonzero[e];
        head_slot[1] = head_slot[1] | entry_slot[e];
        head_octet[1] = head_octet[1] | entry_octet[e];
      end
    end
  end

  // Find the valid flags and modes of the two oldest octets for the next
  // cycle, with and without a retired octet, so that the row choice starts
  // at flops of small fanout.
  assign after_select = {next_select[BUFFER_DEPTH-2:0], next_select[BUFFER_DEPTH-1]};

  always_comb begin
    kept_valid = entry_valid;
    retired_valid = entry_valid & ~read_select;
    if (rd_valid) begin
      kept_valid = kept_valid | write_select;
      retired_valid = retired_valid | write_select;
    end
    for (int e = 0; e < BUFFER_DEPTH; e++) begin
      written_mode[e] = (rd_valid && write_select[e]) ? rd_tag[1:0] : entry_mode[e];
    end
    kept_head_valid[0] = |(read_select & kept_valid);
    kept_head_valid[1] = |(next_select & kept_valid);
    retired_head_valid[0] = |(next_select & retired_valid);
    retired_head_valid[1] = |(after_select & retired_valid);
    kept_head_mode = '0;
    retired_head_mode = '0;
    for (int e = 0; e < BUFFER_DEPTH; e++) begin
      if (read_select[e]) begin
        kept_head_mode[0] = kept_head_mode[0] | written_mode[e];
      end
      if (next_select[e]) begin
        kept_head_mode[1] = kept_head_mode[1] | written_mode[e];
        retired_head_mode[0] = retired_head_mode[0] | written_mode[e];
      end
      if (after_select[e]) begin
        retired_head_mode[1] = retired_head_mode[1] | written_mode[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= '0;
    end else begin
      head_valid <= pop ? retired_head_valid : kept_head_valid;
    end
  end

  always_ff @(posedge clk) begin
    head_mode <= pop ? retired_head_mode : kept_head_mode;
  end

  // lay out the two oldest octets as sixteen rows
  for (genvar r = 0; r < 16; r++) begin : gen_row
    assign row_valid[r] = head_valid[r/8];
    assign row_syndrome[r] = head_syndrome[r/8][r%8];
    assign row_nonzero[r] = head_nonzero[r/8][r%8];
    assign row_strong[r] = strong_row(head_mode[r/8], 3'(r % 8));
    assign row_tag[r] = {head_slot[r/8], head_octet[r/8], 3'(r % 8)};
    if (r < 15) begin : gen_pair
      assign row_pairable[r] = !row_strong[r] && row_valid[r+1] && !row_strong[r+1];
    end else begin : gen_last
      assign row_pairable[r] = 1'b0;
    end
  end

  // The room checks come from a register, computed a cycle ahead from the
  // counts, so the row choice starts at a flop.
  assign budget_ok = wb_ok && (&room);

  // Give each slice the next row in order, and a second row in lane 1 when
  // both rows are weak. The offset never passes row 7, and at most two rows
  // per slice are taken, so every position stays inside the sixteen rows.
  // Run the choice for all eight offsets side by side and pick one by the
  // one-hot offset, so that the slices do not form a chain through it.
  for (genvar start = 0; start < 8; start++) begin : gen_start
    logic [NUM_SLICES:0][15:0] trial;

    assign trial[0] = 16'(1) << start;
    assign trial_end[start] = trial[NUM_SLICES];

    for (genvar k = 0; k < NUM_SLICES; k++) begin : gen_step
      assign trial_row[start][k] = trial[k];
      assign trial_take[start][k] = |(trial[k] & row_valid);
      assign trial_pair[start][k] = trial_take[start][k] && (|(trial[k] & row_pairable));

      always_comb begin
        if (trial_pair[start][k]) begin
          trial[k+1] = {trial[k][13:0], 2'b00};
        end else if (trial_take[start][k]) begin
          trial[k+1] = {trial[k][14:0], 1'b0};
        end else begin
          trial[k+1] = trial[k];
        end
      end
    end
  end

  always_comb begin
    pick_valid = '0;
    pick_row = '0;
    position_end = '0;
    start_take = '0;
    start_pair = '0;
    start_rows = '0;
    slice_rows = '0;
    for (int start = 0; start < 8; start++) begin
      if (offset[start]) begin
        start_take = trial_take[start];
        start_pair = trial_pair[start];
        start_rows = trial_row[start];
        for (int k = 0; k < NUM_SLICES; k++) begin
          slice_rows = start_rows[k];
          pick_valid[2*k] = pick_valid[2*k] | start_take[k];
          pick_valid[2*k+1] = pick_valid[2*k+1] | start_pair[k];
          pick_row[2*k] = pick_row[2*k] | slice_rows;
          pick_row[2*k+1] = pick_row[2*k+1] | {slice_rows[14:0], 1'b0};
        end
        position_end = position_end | trial_end[start];
      end
    end
    if (!budget_ok) begin
      pick_valid = '0;
      position_end = {8'd0, offset};
    end
  end

  // select the chosen rows
  always_comb begin
    lane_rows = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      pick_syndrome[lane] = '0;
      pick_tag[lane] = '0;
      pick_nonzero[lane] = 1'b0;
      lane_rows = pick_row[lane];
      for (int r = 0; r < 16; r++) begin
        if (lane_rows[r]) begin
          pick_syndrome[lane] = pick_syndrome[lane] | row_syndrome[r];
          pick_tag[lane] = pick_tag[lane] | row_tag[r];
          pick_nonzero[lane] = pick_nonzero[lane] | row_nonzero[r];
        end
      end
    end
    for (int k = 0; k < NUM_SLICES; k++) begin
      pick_strong[k] = |(pick_row[2*k] & row_strong);
    end
  end

  assign pop = |position_end[15:8];

  // Return the octet credit a cycle late, to keep the row choice off the
  // window's credit count.
  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_pop <= 1'b0;
    end else begin
      buffer_pop <= pop;
    end
  end

  // An octet claims its write-back entry when its last row leaves.
  assign wb_credits_kept = wb_credits + wb_credit;

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_credits <= ($clog2(WB_DEPTH+1))'(WB_DEPTH);
      wb_ok <= 1'b1;
    end else begin
      wb_credits <= wb_credits_kept - pop;
      wb_ok <= pop ? (wb_credits_kept > 1) : (wb_credits_kept != '0);
    end
  end

  // Append at the write pointer and retire at the read pointer, so that the
  // row choice drives only the pointers and the valid flags.
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      read_select <= BUFFER_DEPTH'(1);
      write_select <= BUFFER_DEPTH'(1);
      offset <= 8'd1;
    end else begin
      offset <= position_end[15:8] | position_end[7:0];
      if (pop) begin
        read_select <= next_select;
      end
      if (rd_valid) begin
        write_select <= {write_select[BUFFER_DEPTH-2:0], write_select[BUFFER_DEPTH-1]};
      end
      for (int e = 0; e < BUFFER_DEPTH; e++) begin
        if (rd_valid && write_select[e]) begin
          entry_valid[e] <= 1'b1;
        end else if (pop && read_select[e]) begin
          entry_valid[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < BUFFER_DEPTH; e++) begin
      if (rd_valid && write_select[e]) begin
        entry_syndrome[e] <= in_syndrome;
        entry_nonzero[e] <= in_nonzero;
        entry_slot[e] <= rd_tag[9:7];
        entry_octet[e] <= rd_tag[6:2];
        entry_mode[e] <= rd_tag[1:0];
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
          slice_in_syndrome[k][a] <= pick_syndrome[2*k+a];
          slice_in_tag[k][a] <= pick_tag[2*k+a];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (pick_valid[2*k]) begin
        slice_in_strong[k] <= pick_strong[k];
      end
    end
  end

  // Track rows with errors on their way to the result queues. The room flag
  // for the next cycle counts this cycle's new row and keeps the row leaving
  // the line, because the queue count takes it only in the next cycle, and it
  // sees a queue pop one cycle late.
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_flight
    logic [FLIGHT-1:0] line;
    logic              room_now;
    logic              room_after_new;

    assign flight_new[lane] = pick_valid[lane] && pick_nonzero[lane];
    assign room_now = (int'(flight_count[lane]) < int'(result_free[lane]));
    assign room_after_new = (int'(flight_count[lane]) + 1 < int'(result_free[lane]));

    always_ff @(posedge clk) begin
      if (rst) begin
        line <= '0;
        flight_count[lane] <= '0;
        room[lane] <= 1'b0;
      end else begin
        line <= {line[FLIGHT-2:0], flight_new[lane]};
        room[lane] <= flight_new[lane] ? room_after_new : room_now;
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
      assert (!(rd_valid && (|(write_select & entry_valid))))
        else $error("dispatch: octet buffer overflows");
    end
  end

endmodule
