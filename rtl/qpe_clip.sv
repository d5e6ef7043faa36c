module qpe_clip
  import qpe_core_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // compare operations in the lane slots
  input  logic [LANES-1:0]        compare_valid,
  input  logic [3:0]              compare_op,
  input  logic                    compare_check,
  input  logic [LANES-1:0][31:0]  compare_a,
  input  logic [LANES-1:0][31:0]  compare_b,
  input  logic [LANES-1:0][7:0]   compare_entry,
  input  tag_t [LANES-1:0]        compare_tag,
  output logic [LANES-1:0]        result_valid,
  output logic [LANES-1:0][31:0]  result,
  output tag_t [LANES-1:0]        result_tag,

  // active set lookup for the inverse Hessian mask
  input  logic [7:0]              mask_entry,
  output logic                    mask_active,

  // gradient maximum over the results of a clip pass
  input  logic                    gradient_clear,
  input  logic [LANES-1:0]        gradient_valid,
  input  logic [LANES-1:0][31:0]  gradient_value,
  input  logic                    gradient_commit,
  input  logic [31:0]             gradient_tolerance,
  output logic [31:0]             gradient_maximum,
  output logic                    converged,

  // pivot floor in front of the square root
  input  logic [31:0]             pivot_floor,
  input  logic [31:0]             pivot,
  output logic [31:0]             pivot_kept,
  output logic                    pivot_replaced,

  // problem checks
  input  logic                    checks_clear,
  input  logic                    hessian_check,
  input  logic [31:0]             hessian_value,
  output logic                    invalid,

  output logic                    accepted
);

  logic [15:0][11:0] active;

  // operand registers
  logic [LANES-1:0]       stage_valid;
  logic [3:0]             stage_op;
  logic                   stage_check;
  logic [LANES-1:0][31:0] stage_a;
  logic [LANES-1:0][31:0] stage_b;
  logic [LANES-1:0][7:0]  stage_entry;
  tag_t [LANES-1:0]       stage_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (|compare_valid) begin
      stage_op <= compare_op;
      stage_check <= compare_check;
      stage_a <= compare_a;
      stage_b <= compare_b;
      stage_entry <= compare_entry;
      stage_tag <= compare_tag;
    end
  end

  // compare and select
  logic [LANES-1:0][31:0] outcome;
  logic [LANES-1:0]       set_active;
  logic [LANES-1:0]       write_active;
  logic [LANES-1:0]       found_invalid;
  logic                   armijo_seen;
  logic                   armijo_accept;

  always_comb begin
    armijo_seen = 1'b0;
    armijo_accept = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      logic entry_active;
      entry_active = stage_entry[lane][3:0] < 4'd12 && active[stage_entry[lane][7:4]][stage_entry[lane][3:0]];
      outcome[lane] = stage_a[lane];
      set_active[lane] = 1'b0;
      write_active[lane] = 1'b0;
      found_invalid[lane] = 1'b0;
      case (stage_op)
        OP_MOVE: begin
          found_invalid[lane] = stage_check & is_nonfinite(stage_a[lane]);
        end
        OP_CLIP_LOW: begin
          write_active[lane] = 1'b1;
          if (is_less(stage_b[lane], stage_a[lane])) begin
            outcome[lane] = flushed(stage_a[lane]);
            set_active[lane] = 1'b1;
          end else begin
            outcome[lane] = stage_b[lane];
          end
        end
        OP_CLIP_HIGH: begin
          write_active[lane] = 1'b1;
          set_active[lane] = entry_active;
          if (!entry_active && is_less(stage_a[lane], stage_b[lane])) begin
            outcome[lane] = flushed(stage_a[lane]);
            set_active[lane] = 1'b1;
          end else begin
            outcome[lane] = stage_b[lane];
          end
        end
        OP_CHECK: begin
          found_invalid[lane] = is_nonfinite(stage_a[lane]);
        end
        OP_CHECK_BOUNDS: begin
          found_invalid[lane] = is_nonfinite(stage_a[lane]) | is_less(stage_a[lane], stage_b[lane]);
        end
        OP_ARMIJO: begin
          if (lane == 0) begin
            armijo_seen = 1'b1;
            armijo_accept = is_less_equal(stage_b[lane], stage_a[lane]);
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= '0;
    end else begin
      result_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (|stage_valid) begin
      result <= outcome;
      result_tag <= stage_tag;
    end
  end

  // active set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (stage_valid[lane] && write_active[lane] && stage_entry[lane][3:0] < 4'd12) begin
          active[stage_entry[lane][7:4]][stage_entry[lane][3:0]] <= set_active[lane];
        end
      end
    end
  end

  assign mask_active = mask_entry[3:0] < 4'd12 && active[mask_entry[7:4]][mask_entry[3:0]];

  // armijo decision
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted <= 1'b0;
    end else if (stage_valid[0] && armijo_seen) begin
      accepted <= armijo_accept;
    end
  end

  // gradient maximum, one register per lane so that no result waits
  logic [LANES-1:0][31:0] lane_maximum;
  logic [LANES-1:0]       lane_nan;
  logic [31:0]            trial_maximum;
  logic                   trial_nan;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_maximum <= '0;
      lane_nan <= '0;
    end else if (gradient_clear) begin
      lane_maximum <= '0;
      lane_nan <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic [31:0] magnitude;
        magnitude = {1'b0, gradient_value[lane][30:0]};
        if (gradient_valid[lane]) begin
          // magnitudes of lane results are never subnormal, so an integer compare orders them
          if (is_nan(magnitude)) begin
            lane_nan[lane] <= 1'b1;
          end else if (lane_maximum[lane][30:0] < magnitude[30:0]) begin
            lane_maximum[lane] <= magnitude;
          end
        end
      end
    end
  end

  always_comb begin
    trial_maximum = lane_maximum[0];
    trial_nan = |lane_nan;
    for (int lane = 1; lane < LANES; lane++) begin
      if (trial_maximum[30:0] < lane_maximum[lane][30:0]) begin
        trial_maximum = lane_maximum[lane];
      end
    end
    if (trial_nan) begin
      trial_maximum = 32'h7FC0_0000;
    end
  end

  // the lane maxima settle before the commit, which comes at least two cycles after the last result
  logic [31:0] trial_settled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trial_settled <= '0;
      gradient_maximum <= '0;
    end else begin
      trial_settled <= trial_maximum;
      if (gradient_commit) begin
        gradient_maximum <= trial_settled;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      converged <= 1'b0;
    end else begin
      converged <= is_less_equal(gradient_maximum, gradient_tolerance);
    end
  end

  // pivot floor
  assign pivot_replaced = !is_less_equal(pivot_floor, pivot);
  assign pivot_kept = pivot_replaced ? pivot_floor : pivot;

  // sticky result of the problem checks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      invalid <= 1'b0;
    end else if (checks_clear) begin
      invalid <= 1'b0;
    end else if ((|(stage_valid & found_invalid)) || (hessian_check && !is_positive_normal(hessian_value))) begin
      invalid <= 1'b1;
    end
  end

endmodule
