// Significance lane

module tde_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        next_valid,
  input  logic [12:0] s,
  input  logic [14:0] b,
  input  logic [15:0] k2,
  output logic        flag,
  output logic [19:0] flux
);

  logic       load;
  logic [3:0] stage_valid;

  // Track cells through the stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load <= 1'b0;
      stage_valid <= '0;
    end else begin
      load <= next_valid;
      stage_valid <= {stage_valid[2:0], load};
    end
  end

  logic operand_clk;
  logic product_clk;
  logic partial_clk;
  logic sum_clk;
  logic result_clk;

  tde_clock_gate u_gate_operand (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  tde_clock_gate u_gate_product (
    .clk       (clk),
    .enable    (stage_valid[0]),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  tde_clock_gate u_gate_partial (
    .clk       (clk),
    .enable    (stage_valid[1]),
    .scan_en   (scan_en),
    .gated_clk (partial_clk)
  );

  tde_clock_gate u_gate_sum (
    .clk       (clk),
    .enable    (stage_valid[2]),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  tde_clock_gate u_gate_result (
    .clk       (clk),
    .enable    (stage_valid[3]),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  // Operand registers
  logic [12:0] s_operand;
  logic [14:0] b_operand;
  logic [15:0] k2_operand;

  always_ff @(posedge operand_clk) begin
    s_operand <= s;
    b_operand <= b;
    k2_operand <= k2;
  end

  // Form the flux and split B x k2 by k2 byte
  logic [19:0] flux_product;
  logic [22:0] scaled_low;
  logic [22:0] scaled_high;

  always_ff @(posedge product_clk) begin
    flux_product <= 20'(72 * 32'(s_operand)) - 20'(25 * 32'(b_operand));
    scaled_low <= 23'(b_operand) * 23'(k2_operand[7:0]);
    scaled_high <= 23'(b_operand) * 23'(k2_operand[15:8]);
  end

  // Square the flux as high and low halves and join B x k2
  logic        positive;
  logic [9:0]  low_half;
  logic [8:0]  high_half;

  assign positive = !flux_product[19] && (flux_product != '0);
  assign low_half = flux_product[9:0];
  assign high_half = flux_product[18:10];

  logic [19:0] flux_partial;
  logic        positive_partial;
  logic [19:0] low_square;
  logic [18:0] mixed_product;
  logic [17:0] high_square;
  logic [30:0] scaled;

  always_ff @(posedge partial_clk) begin
    flux_partial <= flux_product;
    positive_partial <= positive;
    low_square <= 20'(low_half) * 20'(low_half);
    mixed_product <= 19'(high_half) * 19'(low_half);
    high_square <= 18'(high_half) * 18'(high_half);
    scaled <= 31'(scaled_low) + {scaled_high, 8'd0};
  end

  // Join the square, whose high and low squares do not overlap
  logic [19:0] flux_sum;
  logic        positive_sum;
  logic [37:0] square;
  logic [30:0] scaled_sum;

  always_ff @(posedge sum_clk) begin
    flux_sum <= flux_partial;
    positive_sum <= positive_partial;
    square <= {high_square, low_square} + {7'd0, mixed_product, 11'd0};
    scaled_sum <= scaled;
  end

  // The specified test is divided by 8 on both sides, which leaves
  // F^2 x 32 >= k2 x 225 x B. The sign of one four-term sum decides it.
  logic below;

  assign below = 1'(({2'd0, square, 5'd0} + {9'd0, scaled_sum, 5'd0} - {6'd0, scaled_sum, 8'd0} - {14'd0, scaled_sum}) >> 44);

  always_ff @(posedge result_clk) begin
    flag <= positive_sum && !below;
    flux <= flux_sum;
  end

endmodule
