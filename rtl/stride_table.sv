// Stride detector with one entry for each PC hash index, held in two register-file macros.
module stride_table (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        ev_valid,
  input  logic [45:0] ev_line,
  input  logic [21:0] ev_pc_hash,
  input  logic        cfg_stride_enable,
  input  logic [1:0]  cfg_stride_threshold,
  input  logic [3:0]  stride_degree,
  output logic        stride_valid,
  output logic [47:0] stride_data,
  output logic        init_busy,
  output logic        cnt_stride_candidates
);

  // RESET
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // PIPELINE REGISTERS
  logic        read_valid;                // cycle 2
  logic [7:0]  read_index;
  logic [3:0]  read_tag;
  logic [45:0] read_line;
  logic        write_valid;               // cycle 3
  logic [7:0]  write_index;
  logic [63:0] write_entry;
  logic        write_repeat;
  logic        written_valid;             // cycle 4, the entry written at the end of cycle 3
  logic [7:0]  written_index;
  logic [63:0] written_entry;
  logic [6:0]  sweep_index;

  // UNIT CLOCK GATE
  logic unit_enable;
  logic unit_clk;

  assign unit_enable = rst_q | init_busy | ev_valid | read_valid | write_valid | written_valid | stride_valid;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // MACROS
  logic [1:0]  bank_read;
  logic [1:0]  bank_write;
  logic [6:0]  write_row;
  logic [63:0] write_word;
  logic [63:0] bank_data [2];

  assign bank_read[0] = ev_valid & ~ev_pc_hash[7];
  assign bank_read[1] = ev_valid & ev_pc_hash[7];
  assign bank_write[0] = init_busy | (write_valid & ~write_index[7]);
  assign bank_write[1] = init_busy | (write_valid & write_index[7]);
  assign write_row = init_busy ? sweep_index : write_index[6:0];
  assign write_word = init_busy ? 64'd0 : write_entry;

  stride_ram u_stride_ram0 (
    .clk       (clk),
    .ren_in    (bank_read[0]),
    .raddr_in  (ev_pc_hash[6:0]),
    .rdata_out (bank_data[0]),
    .wen_in    (bank_write[0]),
    .waddr_in  (write_row),
    .wdata_in  (write_word),
    .wmask_in  ({64{1'b1}})
  );

  stride_ram u_stride_ram1 (
    .clk       (clk),
    .ren_in    (bank_read[1]),
    .raddr_in  (ev_pc_hash[6:0]),
    .rdata_out (bank_data[1]),
    .wen_in    (bank_write[1]),
    .waddr_in  (write_row),
    .wdata_in  (write_word),
    .wmask_in  ({64{1'b1}})
  );

  // INIT SWEEP
  always_ff @(posedge unit_clk) begin
    if (rst_q) begin
      init_busy <= 1'b1;
      sweep_index <= '0;
    end else if (init_busy) begin
      init_busy <= ~&sweep_index;
      sweep_index <= sweep_index + 7'd1;
    end
  end

  // CYCLE 1: READ
  always_ff @(posedge unit_clk) begin
    if (rst_q) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= ev_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    read_index <= ev_pc_hash[7:0];
    read_tag <= ev_pc_hash[11:8];
    read_line <= ev_line;
  end

  // CYCLE 2: FORWARD
  // The event one ahead writes after this read and the event two ahead writes at the same edge, so both come from the pipeline.
  logic [63:0] read_data;
  logic [63:0] stored_entry;

  assign read_data = read_index[7] ? bank_data[1] : bank_data[0];

  always_comb begin
    if (write_valid && write_index == read_index) begin
      stored_entry = write_entry;
    end else if (written_valid && written_index == read_index) begin
      stored_entry = written_entry;
    end else begin
      stored_entry = read_data;
    end
  end

  // CYCLE 2: UPDATE
  // The macro data arrives late, so the stride and range checks use a sum test with no carry chain.
  function automatic logic sum_equals(input logic [45:0] augend, input logic [45:0] addend, input logic [45:0] sum);
    logic [45:0] carry;
    carry[0] = 1'b0;
    for (int bit_index = 1; bit_index < 46; bit_index++) begin
      carry[bit_index] = (augend[bit_index-1] & addend[bit_index-1]) | ((augend[bit_index-1] | addend[bit_index-1]) & ~sum[bit_index-1]);
    end
    return (augend ^ addend ^ sum) == carry;
  endfunction

  // Where sum_equals holds, the carry out of bit 45 in the same carry-free form. The sum is exact (no wrap at
  // 2^46) when this carry equals the sign of the addend: 0 for an addend taken as positive, 1 for a negative one.
  function automatic logic sum_carry_out(input logic augend_top, input logic addend_top, input logic sum_top);
    return (augend_top & addend_top) | ((augend_top | addend_top) & ~sum_top);
  endfunction

  logic [3:0]  stored_tag;
  logic [45:0] stored_last;
  logic [11:0] stored_stride;
  logic [1:0]  stored_confidence;
  logic [11:0] delta_low;
  logic        tag_hit;
  logic        delta_zero;
  logic        delta_short;             // delta within -2048 to 2047
  logic        stride_repeat;
  logic [11:0] next_stride;
  logic [1:0]  next_confidence;

  assign stored_tag = stored_entry[63:60];
  assign stored_last = stored_entry[59:14];
  assign stored_stride = stored_entry[13:2];
  assign stored_confidence = stored_entry[1:0];

  assign delta_low = read_line[11:0] - stored_last[11:0];
  assign tag_hit = stored_tag == read_tag;
  assign delta_zero = read_line == stored_last;

  // Range check: bits 45:12 of delta are all zero or all one, taken from the upper halves and the low borrow.
  logic [45:0] line_upper;
  logic [45:0] last_upper;
  logic        low_borrow;
  logic        upper_equal;
  logic [1:0]  range_case;
  logic        line_upper_next;         // line upper half is one above the last upper half, without wrapping
  logic        last_upper_next;         // last upper half is one above the line upper half, without wrapping

  assign line_upper = {read_line[45:12], 12'd0};
  assign last_upper = {stored_last[45:12], 12'd0};
  assign low_borrow = read_line[11:0] < stored_last[11:0];
  assign upper_equal = read_line[45:12] == stored_last[45:12];
  assign line_upper_next = sum_equals(last_upper, 46'd4096, line_upper) & ~sum_carry_out(stored_last[45], 1'b0, read_line[45]);
  assign last_upper_next = sum_equals(line_upper, 46'd4096, last_upper) & ~sum_carry_out(read_line[45], 1'b0, stored_last[45]);

  assign range_case = {delta_low[11], low_borrow};

  always_comb begin
    case (range_case)
      2'b00: delta_short = upper_equal;
      2'b01: delta_short = line_upper_next;
      2'b10: delta_short = last_upper_next;
      2'b11: delta_short = upper_equal;
    endcase
  end

  assign stride_repeat = tag_hit & (|stored_stride) & sum_equals(stored_last, {{34{stored_stride[11]}}, stored_stride}, read_line)
                       & (sum_carry_out(stored_last[45], stored_stride[11], read_line[45]) == stored_stride[11]);

  always_comb begin
    next_stride = stored_stride;
    next_confidence = stored_confidence;
    if (!tag_hit) begin
      next_stride = '0;
      next_confidence = '0;
    end else if (stride_repeat) begin
      next_confidence = stored_confidence + {1'b0, ~&stored_confidence};
    end else if (!delta_zero && stored_confidence == 2'd0) begin
      next_stride = delta_short ? delta_low : 12'd0;
    end else if (!delta_zero) begin
      next_confidence = stored_confidence - 2'd1;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rst_q) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= read_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    write_index <= read_index;
    write_entry <= {read_tag, read_line, next_stride, next_confidence};
    write_repeat <= stride_repeat;
  end

  // CYCLE 3: WRITE AND FORWARD COPY
  always_ff @(posedge unit_clk) begin
    if (rst_q) begin
      written_valid <= 1'b0;
    end else begin
      written_valid <= write_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    written_index <= write_index;
    written_entry <= write_entry;
  end

  // CYCLE 3: CANDIDATE
  // The candidate stays in the page when the line offset plus degree times stride lies in 0 to 63.
  logic [45:0]        write_line;
  logic [11:0]        write_stride;
  logic [1:0]         write_confidence;
  logic               threshold_met;
  logic signed [16:0] step;
  logic signed [16:0] offset_sum;
  logic               in_page;

  assign write_line = write_entry[59:14];
  assign write_stride = write_entry[13:2];
  assign write_confidence = write_entry[1:0];

  // A repeat leaves a confidence of at least 1, which already makes a threshold of 0 act as 1.
  assign threshold_met = write_confidence >= cfg_stride_threshold;

  assign step = $signed({1'b0, stride_degree}) * $signed(write_stride);
  assign offset_sum = $signed({11'd0, write_line[5:0]}) + step;
  assign in_page = ~|offset_sum[16:6];

  always_ff @(posedge unit_clk) begin
    if (rst_q) begin
      stride_valid <= 1'b0;
    end else begin
      stride_valid <= write_valid & write_repeat & threshold_met & cfg_stride_enable & in_page & (|stride_degree);
    end
  end

  always_ff @(posedge unit_clk) begin
    stride_data <= {&write_confidence, 1'b1, write_line[45:6], offset_sum[5:0]};
  end

  assign cnt_stride_candidates = stride_valid;

endmodule
