// Aspect corrector

module tde_aspect (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               unit_enable,
  input  logic               evt_valid,
  output logic               evt_ready,
  input  logic [31:0]        evt_data,
  input  logic               evt_mark,
  input  logic signed [15:0] a_xx,
  input  logic signed [15:0] a_xy,
  input  logic signed [15:0] a_yx,
  input  logic signed [15:0] a_yy,
  input  logic signed [23:0] off_x,
  input  logic signed [23:0] off_y,
  input  logic [9:0]         e_min,
  input  logic [9:0]         e_max,
  input  logic               boundary_allowed,
  input  logic               init_busy,
  output logic               marker_take,
  output logic               evt_in_pulse,
  output logic               pix_valid,
  input  logic               pix_ready,
  output logic               pix_mark,
  output logic [11:0]        pix_addr,
  output logic               active
);

  logic               unit_clk;
  logic               accept;
  logic               load_event;
  logic               port_clk;
  logic               in_valid;
  logic               in_mark;
  logic [10:0]        in_x;
  logic [10:0]        in_y;
  logic [9:0]         in_energy;

  logic               s1_valid;
  logic               s1_mark;
  logic               s1_energy_ok;
  logic signed [21:0] s1_xx_low;
  logic signed [20:0] s1_xx_high;
  logic signed [21:0] s1_xy_low;
  logic signed [20:0] s1_xy_high;
  logic signed [21:0] s1_yx_low;
  logic signed [20:0] s1_yx_high;
  logic signed [21:0] s1_yy_low;
  logic signed [20:0] s1_yy_high;

  logic               product_enable_q;
  logic               product_clk;
  logic               address_enable_q;
  logic               address_clk;

  logic               s2_free;
  logic               s1_free;
  logic               s1_move;
  logic               marker_ahead;
  logic               s0_move;
  logic               in_valid_next;
  logic               in_mark_next;
  logic               s1_valid_next;
  logic               s2_busy_next;

  logic signed [6:0]  x_low;
  logic signed [5:0]  x_high;
  logic signed [6:0]  y_low;
  logic signed [5:0]  y_high;
  logic [12:0]        u_cell;
  logic [12:0]        v_cell;
  logic               keep;

  // Run the pipeline on the unit clock
  tde_clock_gate u_unit_gate (
    .clk       (clk),
    .enable    (unit_enable),
    .scan_en   (scan_en),
    .gated_clk (unit_clk)
  );

  assign accept = evt_valid & evt_ready;
  assign load_event = accept & ~evt_mark;

  // Load the port register in the cycle of the transfer, with a gate taken from the root
  tde_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (load_event),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    in_x <= evt_data[31:21];
    in_y <= evt_data[20:10];
    in_energy <= evt_data[9:0];
  end

  // Advance the pipeline
  assign s2_free = ~pix_valid | pix_ready;
  assign s1_free = ~s1_valid | s2_free;
  assign s1_move = s1_valid & s2_free;
  assign marker_ahead = (s1_valid & s1_mark) | (pix_valid & pix_mark);
  assign s0_move = in_valid & s1_free & (~in_mark | (boundary_allowed & ~marker_ahead));
  assign marker_take = s0_move & in_mark;

  // Predict whether the port register can take a transfer next cycle
  assign in_valid_next = accept | (in_valid & ~s0_move);
  assign in_mark_next = accept ? evt_mark : in_mark;
  assign s1_valid_next = s0_move | (s1_valid & ~s2_free);
  assign s2_busy_next = s1_move | (pix_valid & ~pix_ready);

  // Keep the handshake on the clock root, which the port needs in every cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_mark <= 1'b0;
      evt_ready <= 1'b0;
      evt_in_pulse <= 1'b0;
    end else begin
      in_valid <= in_valid_next;
      in_mark <= in_mark_next;
      evt_ready <= ~init_busy & (~in_valid_next | (~in_mark_next & (~s1_valid_next | ~s2_busy_next)));
      evt_in_pulse <= load_event;
    end
  end

  // Split each coordinate so that a cycle holds a 16x7 product, not a 16x12 one
  assign x_low = {1'b0, in_x[5:0]};
  assign x_high = {1'b0, in_x[10:6]};
  assign y_low = {1'b0, in_y[5:0]};
  assign y_high = {1'b0, in_y[10:6]};

  // Form the products and test the energy band
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else if (s1_free) begin
      s1_valid <= s0_move;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (s0_move) begin
      s1_mark <= in_mark;
    end
  end

  // Gate the products with an event in the input register
  // The enable runs on the clock root, as in_valid does. The unit clock starts only in the cycle after
  // the transfer, so an enable register behind the unit gate would miss the first event after idle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_enable_q <= 1'b0;
    end else begin
      product_enable_q <= in_valid_next & ~in_mark_next;
    end
  end

  tde_clock_gate u_product_gate (
    .clk       (unit_clk),
    .enable    (product_enable_q),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    if (s0_move && !in_mark) begin
      s1_xx_low <= a_xx * x_low;
      s1_xx_high <= a_xx * x_high;
      s1_xy_low <= a_xy * y_low;
      s1_xy_high <= a_xy * y_high;
      s1_yx_low <= a_yx * x_low;
      s1_yx_high <= a_yx * x_high;
      s1_yy_low <= a_yy * y_low;
      s1_yy_high <= a_yy * y_high;
      s1_energy_ok <= (in_energy >= e_min) && (in_energy <= e_max);
    end
  end

  // Sum the products, offset, round to 1/16 cell with ties up, and drop the fraction of a cell
  assign u_cell = 13'((29'(s1_xx_high) * 29'sd64
                     + 29'(s1_xx_low)
                     + 29'(s1_xy_high) * 29'sd64
                     + 29'(s1_xy_low)
                     + 29'(off_x)
                     + 29'sd2048) >>> 16);
  assign v_cell = 13'((29'(s1_yx_high) * 29'sd64
                     + 29'(s1_yx_low)
                     + 29'(s1_yy_high) * 29'sd64
                     + 29'(s1_yy_low)
                     + 29'(off_y)
                     + 29'sd2048) >>> 16);

  // Keep events inside the band and the map
  assign keep = s1_energy_ok & (u_cell[12:6] == 7'd0) & (v_cell[12:6] == 7'd0);

  // Pass kept events and every marker to the accumulator
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_valid <= 1'b0;
    end else if (s2_free) begin
      pix_valid <= s1_valid & (s1_mark | keep);
    end
  end

  always_ff @(posedge unit_clk) begin
    if (s1_move) begin
      pix_mark <= s1_mark;
    end
  end

  // Gate the address with an event in the product stage
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      address_enable_q <= 1'b0;
    end else begin
      address_enable_q <= (s0_move & ~in_mark) | (s1_valid & ~s2_free & ~s1_mark);
    end
  end

  tde_clock_gate u_address_gate (
    .clk       (unit_clk),
    .enable    (address_enable_q),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (s1_move && !s1_mark && keep) begin
      pix_addr <= {v_cell[5:0], u_cell[5:0]};
    end
  end

  assign active = in_valid | s1_valid | pix_valid;

  // Check that each group gate is open for every load and that its registers hold while it is closed
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) product_enable_q || !(s0_move && !in_mark));
  assert property (@(posedge clk) disable iff (!rst_n)
    !$past(!scan_en && !(unit_enable && product_enable_q))
    || {s1_xx_low, s1_xx_high, s1_xy_low, s1_xy_high, s1_yx_low, s1_yx_high, s1_yy_low, s1_yy_high, s1_energy_ok}
       === $past({s1_xx_low, s1_xx_high, s1_xy_low, s1_xy_high, s1_yx_low, s1_yx_high, s1_yy_low, s1_yy_high, s1_energy_ok}));
  assert property (@(posedge clk) disable iff (!rst_n) address_enable_q || !(s1_move && !s1_mark && keep));
  assert property (@(posedge clk) disable iff (!rst_n)
    !$past(!scan_en && !(unit_enable && address_enable_q))
    || pix_addr === $past(pix_addr));
  /* verilator lint_on SYNCASYNCNET */

endmodule
