// Memory write bus stage

module tde_bus_stage (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [135:0] d,
  output logic [135:0] q
);

  for (genvar byte_index = 0; byte_index < 17; byte_index++) begin : g_byte
    logic       changed;
    logic       byte_clk;
    logic [7:0] held;

    // Open the byte only when its data changes
    assign changed = d[8*byte_index +: 8] != held;

    tde_clock_gate u_gate (
      .clk       (clk),
      .enable    (changed),
      .scan_en   (scan_en),
      .gated_clk (byte_clk)
    );

    always_ff @(posedge byte_clk) begin
      held <= d[8*byte_index +: 8];
    end

    assign q[8*byte_index +: 8] = held;
  end

endmodule
