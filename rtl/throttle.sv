// Prefetch degree of each source, stepped by L2 feedback at the end of every interval.
module throttle (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        fb_valid,
  input  logic [49:0] fb_data,
  input  logic [5:0]  cfg_spatial_min,
  input  logic [5:0]  cfg_spatial_max,
  input  logic [5:0]  cfg_spatial_init,
  input  logic [3:0]  cfg_stride_min,
  input  logic [3:0]  cfg_stride_max,
  input  logic [3:0]  cfg_stride_init,
  input  logic [9:0]  cfg_interval,
  input  logic        cfg_load,
  output logic [5:0]  spatial_degree,
  output logic [3:0]  stride_degree,
  output logic        fb_clear_valid,
  output logic [45:0] fb_clear_line,
  output logic        cnt_feedback_used,
  output logic        cnt_feedback_unused
);

  localparam int SOURCES = 2;           // 0 spatial, 1 stride

  // RESET
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // STATE
  logic        feedback_valid;
  logic [45:0] feedback_line;
  logic        feedback_source;
  logic        feedback_used;
  logic        feedback_late;
  logic [10:0] used_count [SOURCES];
  logic [10:0] late_count [SOURCES];
  logic [10:0] total_count [SOURCES];
  logic [10:0] interval_length;
  logic [SOURCES-1:0] interval_end;

  assign interval_length = (cfg_interval == 10'd0) ? 11'd1024 : {1'b0, cfg_interval};

  for (genvar source = 0; source < SOURCES; source++) begin : g_end
    assign interval_end[source] = total_count[source] == interval_length;
  end

  // CLOCK GATES
  logic unit_enable;
  logic unit_clk;
  logic input_enable;
  logic input_clk;

  assign unit_enable = rst_q | fb_valid | feedback_valid | cfg_load | (|interval_end);
  assign input_enable = rst_q | fb_valid;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (input_enable),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  // FEEDBACK INPUT REGISTER
  always_ff @(posedge unit_clk) begin
    if (rst_q) begin
      feedback_valid <= 1'b0;
    end else begin
      feedback_valid <= fb_valid;
    end
  end

  always_ff @(posedge input_clk) begin
    feedback_line <= fb_data[45:0];
    feedback_source <= fb_data[46];
    feedback_used <= fb_data[48];
    feedback_late <= fb_data[49] & fb_data[48];
  end

  assign fb_clear_valid = feedback_valid & ~feedback_used;
  assign fb_clear_line = feedback_line;
  assign cnt_feedback_used = feedback_valid & feedback_used;
  assign cnt_feedback_unused = feedback_valid & ~feedback_used;

  // ACCURACY COUNTS
  // An interval ends the cycle after its last event is counted, so an event in that cycle opens the next interval.
  logic [SOURCES-1:0] step_up;
  logic [SOURCES-1:0] step_down;

  for (genvar source = 0; source < SOURCES; source++) begin : g_count
    logic        event_seen;
    logic        restart;
    logic [12:0] used_x4;
    logic [12:0] total_x3;
    logic [11:0] used_x2;
    logic [11:0] late_x2;

    assign event_seen = feedback_valid & (feedback_source == source[0]);
    assign restart = cfg_load | interval_end[source];

    always_ff @(posedge unit_clk) begin
      if (rst_q) begin
        used_count[source] <= '0;
        late_count[source] <= '0;
        total_count[source] <= '0;
      end else if (restart) begin
        used_count[source] <= {10'd0, event_seen & feedback_used};
        late_count[source] <= {10'd0, event_seen & feedback_late};
        total_count[source] <= {10'd0, event_seen};
      end else begin
        used_count[source] <= used_count[source] + {10'd0, event_seen & feedback_used};
        late_count[source] <= late_count[source] + {10'd0, event_seen & feedback_late};
        total_count[source] <= total_count[source] + {10'd0, event_seen};
      end
    end

    // Degree step
    assign used_x4 = {used_count[source], 2'b00};
    assign total_x3 = {1'b0, total_count[source], 1'b0} + {2'b00, total_count[source]};
    assign used_x2 = {used_count[source], 1'b0};
    assign late_x2 = {late_count[source], 1'b0};
    assign step_up[source] = (used_x4 >= total_x3) | ((used_x2 >= {1'b0, total_count[source]}) & (late_x2 >= {1'b0, used_count[source]}));
    assign step_down[source] = used_x2 < {1'b0, total_count[source]};
  end

  // DEGREES
  // A stepped degree is clamped to the maximum and then to the minimum, so the minimum wins when it is set above
  // the maximum.
  logic signed [7:0] spatial_step;
  logic signed [7:0] stride_step;
  logic signed [7:0] spatial_capped;
  logic signed [7:0] stride_capped;
  logic [5:0]        spatial_clamped;
  logic [3:0]        stride_clamped;

  assign spatial_step = $signed({2'b00, spatial_degree}) + $signed({7'd0, step_up[0]}) - $signed({7'd0, step_down[0]});
  assign stride_step = $signed({4'd0, stride_degree}) + $signed({7'd0, step_up[1]}) - $signed({7'd0, step_down[1]});

  assign spatial_capped = (spatial_step > $signed({2'b00, cfg_spatial_max})) ? $signed({2'b00, cfg_spatial_max}) : spatial_step;
  assign stride_capped = (stride_step > $signed({4'd0, cfg_stride_max})) ? $signed({4'd0, cfg_stride_max}) : stride_step;
  assign spatial_clamped = (spatial_capped < $signed({2'b00, cfg_spatial_min})) ? cfg_spatial_min : spatial_capped[5:0];
  assign stride_clamped = (stride_capped < $signed({4'd0, cfg_stride_min})) ? cfg_stride_min : stride_capped[3:0];

  always_ff @(posedge unit_clk) begin
    if (rst_q) begin
      spatial_degree <= 6'd16;
      stride_degree <= 4'd4;
    end else if (cfg_load) begin
      spatial_degree <= cfg_spatial_init;
      stride_degree <= cfg_stride_init;
    end else begin
      if (interval_end[0]) begin
        spatial_degree <= spatial_clamped;
      end
      if (interval_end[1]) begin
        stride_degree <= stride_clamped;
      end
    end
  end

endmodule
