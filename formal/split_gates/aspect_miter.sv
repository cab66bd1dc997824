// Aspect corrector with group gates against release 1.5

`define ASPECT_REGISTERS(unit) {unit.in_x, unit.in_y, unit.in_energy, unit.in_valid, unit.in_mark, \
  unit.evt_ready, unit.evt_in_pulse, unit.s1_valid, unit.s1_mark, unit.s1_energy_ok, \
  unit.s1_xx_low, unit.s1_xx_high, unit.s1_xy_low, unit.s1_xy_high, \
  unit.s1_yx_low, unit.s1_yx_high, unit.s1_yy_low, unit.s1_yy_high, \
  unit.pix_valid, unit.pix_mark, unit.pix_addr}

module aspect_miter (
  input logic               clk,
  input logic               rst_n,
  input logic               scan_en,
  input logic               unit_enable,
  input logic               evt_valid,
  input logic [31:0]        evt_data,
  input logic               evt_mark,
  input logic signed [15:0] a_xx,
  input logic signed [15:0] a_xy,
  input logic signed [15:0] a_yx,
  input logic signed [15:0] a_yy,
  input logic signed [23:0] off_x,
  input logic signed [23:0] off_y,
  input logic [9:0]         e_min,
  input logic [9:0]         e_max,
  input logic               boundary_allowed,
  input logic               init_busy,
  input logic               pix_ready
);

  // Both units on the same inputs
  logic        release_evt_ready;
  logic        release_marker_take;
  logic        release_evt_in_pulse;
  logic        release_pix_valid;
  logic        release_pix_mark;
  logic [11:0] release_pix_addr;
  logic        release_active;
  logic        gated_evt_ready;
  logic        gated_marker_take;
  logic        gated_evt_in_pulse;
  logic        gated_pix_valid;
  logic        gated_pix_mark;
  logic [11:0] gated_pix_addr;
  logic        gated_active;

  tde_aspect_release release_unit (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .unit_enable      (unit_enable),
    .evt_valid        (evt_valid),
    .evt_ready        (release_evt_ready),
    .evt_data         (evt_data),
    .evt_mark         (evt_mark),
    .a_xx             (a_xx),
    .a_xy             (a_xy),
    .a_yx             (a_yx),
    .a_yy             (a_yy),
    .off_x            (off_x),
    .off_y            (off_y),
    .e_min            (e_min),
    .e_max            (e_max),
    .boundary_allowed (boundary_allowed),
    .init_busy        (init_busy),
    .marker_take      (release_marker_take),
    .evt_in_pulse     (release_evt_in_pulse),
    .pix_valid        (release_pix_valid),
    .pix_ready        (pix_ready),
    .pix_mark         (release_pix_mark),
    .pix_addr         (release_pix_addr),
    .active           (release_active)
  );

  tde_aspect gated_unit (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .unit_enable      (unit_enable),
    .evt_valid        (evt_valid),
    .evt_ready        (gated_evt_ready),
    .evt_data         (evt_data),
    .evt_mark         (evt_mark),
    .a_xx             (a_xx),
    .a_xy             (a_xy),
    .a_yx             (a_yx),
    .a_yy             (a_yy),
    .off_x            (off_x),
    .off_y            (off_y),
    .e_min            (e_min),
    .e_max            (e_max),
    .boundary_allowed (boundary_allowed),
    .init_busy        (init_busy),
    .marker_take      (gated_marker_take),
    .evt_in_pulse     (gated_evt_in_pulse),
    .pix_valid        (gated_pix_valid),
    .pix_ready        (pix_ready),
    .pix_mark         (gated_pix_mark),
    .pix_addr         (gated_pix_addr),
    .active           (gated_active)
  );

  // Start in reset, with the registers that have no reset equal and arbitrary
  logic initialized = 1'b0;

  always_ff @(posedge clk) begin
    initialized <= 1'b1;
  end

  always_comb begin
    if (!initialized) begin
      assume (!rst_n);
      assume (`ASPECT_REGISTERS(release_unit) == `ASPECT_REGISTERS(gated_unit));
    end
  end

  // Compare every register of release 1.5 and every output in every cycle
  always_comb begin
    registers_equal: assert (`ASPECT_REGISTERS(release_unit) == `ASPECT_REGISTERS(gated_unit));
    outputs_equal: assert ({release_evt_ready, release_marker_take, release_evt_in_pulse, release_pix_valid,
                            release_pix_mark, release_pix_addr, release_active}
                           == {gated_evt_ready, gated_marker_take, gated_evt_in_pulse, gated_pix_valid,
                               gated_pix_mark, gated_pix_addr, gated_active});
  end

`ifdef INVARIANTS
  // Tie each enable register to the stage that it follows
  // These relations make the claim provable by induction. The planted faults run without them.
  always_comb begin
    product_enable: assert (gated_unit.product_enable_q == (gated_unit.in_valid && !gated_unit.in_mark));
    address_enable: assert (gated_unit.address_enable_q == (gated_unit.s1_valid && !gated_unit.s1_mark));
  end
`endif

endmodule
