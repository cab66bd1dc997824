// Image bank slice

module tde_bank_slice (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        event_read,
  input  logic        event_write,
  input  logic        clear_write,
  input  logic        window_read,
  input  logic [8:0]  event_read_word,
  input  logic [8:0]  event_write_word,
  input  logic [2:0]  event_write_lane,
  input  logic [8:0]  window_word,
  input  logic [8:0]  clear_word,
  input  logic        step_next,
  input  logic        forward_next,
  output logic        mem_req,
  output logic        mem_we,
  output logic [8:0]  mem_word,
  output logic [63:0] mem_wdata,
  output logic [63:0] mem_wmask,
  input  logic [63:0] mem_rdata,
  output logic [63:0] captured
);

  logic        capture_enable;
  logic        step_enable;
  logic        capture_clk;
  logic        step_clk;
  logic [7:0]  forward;
  logic [63:0] counts;

  // Drive the bank pins
  assign mem_req = event_read | event_write | clear_write | window_read;
  assign mem_we = event_write | clear_write;
  assign mem_word = ({9{event_read}} & event_read_word)
                  | ({9{event_write}} & event_write_word)
                  | ({9{clear_write}} & clear_word)
                  | ({9{window_read}} & window_word);
  assign mem_wdata = counts & {64{~clear_write}};

  // Register the group enables next to their gates
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_enable <= 1'b0;
      step_enable <= 1'b0;
    end else begin
      capture_enable <= event_read | window_read;
      step_enable <= step_next;
    end
  end

  tde_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture_enable),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  tde_clock_gate u_step_gate (
    .clk       (clk),
    .enable    (step_enable),
    .scan_en   (scan_en),
    .gated_clk (step_clk)
  );

  // Capture the word at the bank pins, with a copy of the forward flag for every lane
  always_ff @(posedge capture_clk) begin
    captured <= mem_rdata;
    forward <= {8{forward_next}};
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic [7:0] operand;
    logic [7:0] count;

    assign mem_wmask[8*lane +: 8] = {8{clear_write | (event_write_lane == lane)}};

    // Take the previous result when the same cell is still being written
    assign operand = forward[lane] ? count : captured[8*lane +: 8];

    // Count with saturation at 255
    always_ff @(posedge step_clk) begin
      count <= (operand == 8'hff) ? operand : operand + 8'd1;
    end

    assign counts[8*lane +: 8] = count;
  end

endmodule
