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

  // Rows of the threshold product and of the final sum
  localparam int PRODUCT_ROWS = 16;
  localparam int TEST_ROWS = 22;
  localparam int LEVELS = 8;

  // Count the rows left after a number of 3:2 levels
  function automatic int rows_after(input int first, input int levels);
    int count;
    count = first;
    for (int i = 0; i < levels; i++) begin
      if (count > 2) begin
        count = 2 * (count / 3) + count % 3;
      end
    end
    return count;
  endfunction

  logic       load;
  logic [4:0] stage_valid;

  // Track cells through the stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load <= 1'b0;
      stage_valid <= '0;
    end else begin
      load <= next_valid;
      stage_valid <= {stage_valid[3:0], load};
    end
  end

  logic operand_clk;
  logic [4:0] stage_clk;

  tde_clock_gate u_gate_operand (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  for (genvar j = 0; j < 5; j++) begin : stage_gate
    tde_clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_valid[j]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[j])
    );
  end

  // Operand registers
  logic [12:0] s_operand;
  logic [14:0] b_operand;
  logic [15:0] k2_operand;

  always_ff @(posedge operand_clk) begin
    s_operand <= s;
    b_operand <= b;
    k2_operand <= k2;
  end

  // Form 9S, 3B and 257 k2
  logic [15:0] nine_s;
  logic [16:0] three_b;
  logic [14:0] b_first;
  logic [23:0] k2_sum;
  logic [15:0] k2_first;

  always_ff @(posedge stage_clk[0]) begin
    nine_s <= 16'(s_operand) + {s_operand, 3'd0};
    three_b <= 17'(b_operand) + {1'b0, b_operand, 1'b0};
    b_first <= b_operand;
    k2_sum <= 24'(k2_operand) + {k2_operand, 8'd0};
    k2_first <= k2_operand;
  end

  // Form 9S - 3B and the threshold factor 225 k2
  logic signed [16:0] difference;
  logic [14:0]        b_second;
  logic [23:0]        threshold;
  logic [12:0]        threshold_low;
  logic [6:0]         threshold_high [2];

  // Subtract 32 k2 in two parts and choose the upper part by the borrow
  assign threshold_low = 13'(k2_sum[16:5]) - 13'(k2_first[11:0]);
  assign threshold_high[0] = k2_sum[23:17] - 7'(k2_first[15:12]);
  assign threshold_high[1] = k2_sum[23:17] - 7'(k2_first[15:12]) - 7'd1;

  always_ff @(posedge stage_clk[1]) begin
    difference <= signed'(17'(nine_s) - three_b);
    b_second <= b_first;
    threshold <= {threshold_high[threshold_low[12]], threshold_low[11:0], k2_sum[4:0]};
  end

  // Form F = 8 (9S - 3B) - B with the borrow of the low three bits split off
  logic [3:0]  flux_low;
  logic [8:0]  flux_middle;
  logic [8:0]  flux_high [2];
  logic [19:0] flux_value;

  assign flux_low = 4'd0 - {1'b0, b_second[2:0]};
  assign flux_middle = 9'(difference[7:0]) - 9'(b_second[10:3]) - 9'(flux_low[3]);
  assign flux_high[0] = 9'(difference[16:8]) - 9'(b_second[14:11]);
  assign flux_high[1] = 9'(difference[16:8]) - 9'(b_second[14:11]) - 9'd1;
  assign flux_value = {flux_high[flux_middle[8]], flux_middle[7:0], flux_low[2:0]};

  // Reduce the rows of 225 k2 x B to a sum and a carry
  logic [44:0] product_row [PRODUCT_ROWS];

  always_comb begin
    for (int j = 0; j < 15; j++) begin
      product_row[j] = b_second[j] ? (45'(threshold) << j) : '0;
    end
    product_row[15] = '0;
  end

  for (genvar level = 0; level <= LEVELS; level++) begin : product_tree
    localparam int COUNT = rows_after(PRODUCT_ROWS, level);
    logic [44:0] row [COUNT];

    if (level == 0) begin : inputs
      assign row = product_row;
    end else begin : reduce
      localparam int ABOVE = rows_after(PRODUCT_ROWS, level - 1);
      if (ABOVE > 2) begin : compress
        for (genvar g = 0; g < ABOVE / 3; g++) begin : triple
          logic [44:0] first;
          logic [44:0] second;
          logic [44:0] third;

          assign first = product_tree[level - 1].row[3 * g];
          assign second = product_tree[level - 1].row[3 * g + 1];
          assign third = product_tree[level - 1].row[3 * g + 2];
          assign row[2 * g] = first ^ second ^ third;
          assign row[2 * g + 1] = ((first & second) | (first & third) | (second & third)) << 1;
        end
        for (genvar r = 0; r < ABOVE % 3; r++) begin : pass
          assign row[2 * (ABOVE / 3) + r] = product_tree[level - 1].row[3 * (ABOVE / 3) + r];
        end
      end else begin : done
        assign row = product_tree[level - 1].row;
      end
    end
  end

  logic [19:0] flux_third;
  logic [44:0] product_sum;
  logic [44:0] product_carry;

  always_ff @(posedge stage_clk[2]) begin
    flux_third <= flux_value;
    product_sum <= product_tree[LEVELS].row[0];
    product_carry <= product_tree[LEVELS].row[1];
  end

  // Add 32 F^2 and subtract 225 k2 x B, both as rows. Row i of the square holds
  // F[i] x (F[i] 2^2i + sum of F[j] 2^(i+j+1) for j > i).
  logic        positive;
  logic [18:0] magnitude;
  logic [44:0] test_row [TEST_ROWS];

  assign positive = !flux_third[19] && (flux_third != '0);
  assign magnitude = flux_third[18:0];

  always_comb begin
    for (int i = 0; i < 19; i++) begin
      test_row[i] = magnitude[i] ? (((45'(magnitude >> (i + 1)) << 2) | 45'd1) << (2 * i + 5)) : '0;
    end
    test_row[19] = ~product_sum;
    test_row[20] = ~product_carry;
    test_row[21] = 45'd2;
  end

  for (genvar level = 0; level <= LEVELS; level++) begin : test_tree
    localparam int COUNT = rows_after(TEST_ROWS, level);
    logic [44:0] row [COUNT];

    if (level == 0) begin : inputs
      assign row = test_row;
    end else begin : reduce
      localparam int ABOVE = rows_after(TEST_ROWS, level - 1);
      if (ABOVE > 2) begin : compress
        for (genvar g = 0; g < ABOVE / 3; g++) begin : triple
          logic [44:0] first;
          logic [44:0] second;
          logic [44:0] third;

          assign first = test_tree[level - 1].row[3 * g];
          assign second = test_tree[level - 1].row[3 * g + 1];
          assign third = test_tree[level - 1].row[3 * g + 2];
          assign row[2 * g] = first ^ second ^ third;
          assign row[2 * g + 1] = ((first & second) | (first & third) | (second & third)) << 1;
        end
        for (genvar r = 0; r < ABOVE % 3; r++) begin : pass
          assign row[2 * (ABOVE / 3) + r] = test_tree[level - 1].row[3 * (ABOVE / 3) + r];
        end
      end else begin : done
        assign row = test_tree[level - 1].row;
      end
    end
  end

  logic [19:0] flux_fourth;
  logic        positive_fourth;
  logic [44:0] test_sum;
  logic [44:0] test_carry;

  always_ff @(posedge stage_clk[3]) begin
    flux_fourth <= flux_third;
    positive_fourth <= positive;
    test_sum <= test_tree[LEVELS].row[0];
    test_carry <= test_tree[LEVELS].row[1];
  end

  // The test divided by 8 is 32 F^2 >= 225 k2 x B, so bit 44 of the two-row sum
  // is the sign. Add it in four parts with both carry-ins to keep the carry
  // chains short.
  logic [47:0] sum_bits;
  logic [47:0] carry_bits;
  logic [12:0] part_zero [4];
  logic [12:0] part_one [4];
  logic [3:1]  part_carry;
  logic        below;

  assign sum_bits = 48'(test_sum);
  assign carry_bits = 48'(test_carry);

  for (genvar p = 0; p < 4; p++) begin : part
    assign part_zero[p] = 13'(sum_bits[12 * p +: 12]) + 13'(carry_bits[12 * p +: 12]);
    assign part_one[p] = 13'(sum_bits[12 * p +: 12]) + 13'(carry_bits[12 * p +: 12]) + 13'd1;
  end

  assign part_carry[1] = part_zero[0][12];
  assign part_carry[2] = part_carry[1] ? part_one[1][12] : part_zero[1][12];
  assign part_carry[3] = part_carry[2] ? part_one[2][12] : part_zero[2][12];
  assign below = part_carry[3] ? part_one[3][8] : part_zero[3][8];

  always_ff @(posedge stage_clk[4]) begin
    flag <= positive_fourth && !below;
    flux <= flux_fourth;
  end

endmodule
