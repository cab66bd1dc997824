// Register ring node

module tde_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  output logic        xreq_toggle,
  output logic        xreq_write,
  output logic [15:0] xreq_addr,
  output logic [63:0] xreq_wdata,
  input  logic        xack_toggle,
  input  logic [63:0] xack_rdata,
  input  logic        xack_refused
);

  localparam int STAGES = 8;

  // synchronize core reset and acknowledge
  // The acknowledge takes three stages and the core reset two, so an
  // acknowledge cleared by a core reset is never seen before the reset.
  logic core_up;
  logic ack_stage2;
  logic ack_sync;

  tde_sync u_core_up_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_rst_n),
    .q     (core_up)
  );

  tde_sync u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (xack_toggle),
    .q     (ack_stage2)
  );

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ack_sync <= 1'b0;
    end else begin
      ack_sync <= ack_stage2;
    end
  end

  // register the port input
  logic       port_clk;
  logic       in_valid;
  logic [7:0] in_data;
  logic [3:0] in_count;
  logic       in_take;
  logic       in_write;

  // Gates over flops with a reset stay open while the reset is asserted, so a
  // simulation that starts in reset resets them on a clock edge.
  tde_clock_gate u_port_gate (
    .clk       (ring_clk),
    .enable    (ring_in_valid || !ring_rst_n),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge port_clk) begin
    in_data <= ring_in_data;
  end

  // count bytes and decode the header
  always_ff @(posedge port_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_count <= 4'd0;
      in_take  <= 1'b0;
      in_write <= 1'b0;
    end else begin
      if (!in_valid) begin
        in_count <= 4'd0;
      end else if (in_count != 4'd12) begin
        in_count <= in_count + 4'd1;
      end
      if (in_valid && in_count == 4'd0) begin
        in_take  <= !in_data[6] && in_data[4:0] == 5'd0;
        in_write <= in_data[7];
      end
    end
  end

  // gate the forward pipeline
  logic                    pipe_enable;
  logic                    pipe_clk;
  logic [STAGES:1]         valid;
  logic [STAGES-1:2][7:0]  data;
  logic [STAGES-1:2]       cut;
  logic [3:0]              out_count;
  logic                    out_take;
  logic                    out_write;
  logic                    cut_event;
  logic [STAGES-1:1]       run_prefix;
  logic [7:0]              forward;

  assign valid[1] = in_valid;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      pipe_enable <= 1'b0;
    end else begin
      pipe_enable <= ring_in_valid || (|valid[STAGES-1:1]);
    end
  end

  tde_clock_gate u_pipe_gate (
    .clk       (ring_clk),
    .enable    (pipe_enable || !ring_rst_n),
    .scan_en   (scan_en),
    .gated_clk (pipe_clk)
  );

  // A run that ends before its twelfth byte is a cut packet. Every byte of it
  // still inside the node is marked and leaves unchanged.
  assign cut_event = in_valid && !ring_in_valid && in_count < 4'd11;

  for (genvar k = 1; k < STAGES; k++) begin : g_run_prefix
    assign run_prefix[k] = &valid[k:1];
  end

  // shift the bytes and their marks
  always_ff @(posedge pipe_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      valid[STAGES:2] <= '0;
      cut             <= '0;
      out_count       <= 4'd0;
      out_take        <= 1'b0;
      out_write       <= 1'b0;
    end else begin
      valid[STAGES:2] <= valid[STAGES-1:1];
      cut[2]          <= cut_event;
      for (int k = 3; k < STAGES; k++) begin
        cut[k] <= cut[k-1] || (cut_event && run_prefix[k-1]);
      end
      if (!valid[STAGES-1]) begin
        out_count <= 4'd0;
      end else if (out_count != 4'd12) begin
        out_count <= out_count + 4'd1;
      end
      if (valid[STAGES-1] && out_count == 4'd0) begin
        out_take  <= !data[STAGES-1][6] && data[STAGES-1][4:0] == 5'd0;
        out_write <= data[STAGES-1][7];
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    data[2] <= in_data;
    for (int k = 3; k < STAGES; k++) begin
      data[k] <= data[k-1];
    end
  end

  // decide on a packet for this node
  logic decide_read;
  logic decide_write;
  logic decide;
  logic issue;
  logic addr_load_next;
  logic addr_load;
  logic addr_loaded;
  logic wdata_load_next;
  logic wdata_load;
  logic xfer_wait;
  logic xfer_done;
  logic xfer_refused;

  // Read requests leave with the address so that the data is back before
  // byte 3 is forwarded. Writes leave as byte 11 arrives, so a cut write is
  // never sent.
  assign decide_read  = in_valid && in_count == 4'd2 && in_take && !in_write;
  assign decide_write = in_valid && in_count == 4'd10 && in_take && in_write && ring_in_valid;
  assign decide       = decide_read || decide_write;
  assign issue        = core_up && !xfer_wait
                        && ((decide_read && addr_load) || (decide_write && wdata_load));

  assign addr_load_next  = in_valid && in_count == 4'd1 && in_take && ring_in_valid && !xfer_wait;
  assign wdata_load_next = in_valid && in_count == 4'd9 && in_take && in_write && ring_in_valid
                           && addr_loaded && !xfer_wait;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      addr_load   <= 1'b0;
      addr_loaded <= 1'b0;
      wdata_load  <= 1'b0;
    end else begin
      addr_load  <= addr_load_next;
      wdata_load <= wdata_load_next;
      if (addr_load) begin
        addr_loaded <= 1'b1;
      end else if (in_valid && in_count == 4'd0) begin
        addr_loaded <= 1'b0;
      end
    end
  end

  // issue, complete or drop the request
  // The request is held clear while the core is in reset, and a transfer
  // still waiting then is refused.
  logic ack_seen;

  assign ack_seen = core_up && xfer_wait && ack_sync == xreq_toggle;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      xreq_toggle  <= 1'b0;
      xfer_wait    <= 1'b0;
      xfer_done    <= 1'b0;
      xfer_refused <= 1'b0;
    end else if (!core_up) begin
      xreq_toggle <= 1'b0;
      xfer_wait   <= 1'b0;
      if (xfer_wait || decide) begin
        xfer_done    <= 1'b0;
        xfer_refused <= 1'b1;
      end
    end else if (decide) begin
      xreq_toggle  <= xreq_toggle ^ issue;
      xfer_wait    <= issue;
      xfer_done    <= 1'b0;
      xfer_refused <= !issue;
    end else if (ack_seen) begin
      xfer_wait <= 1'b0;
      xfer_done <= 1'b1;
    end
  end

  // load the request bundle
  logic addr_clk;
  logic wdata_clk;

  tde_clock_gate u_addr_gate (
    .clk       (ring_clk),
    .enable    (addr_load),
    .scan_en   (scan_en),
    .gated_clk (addr_clk)
  );

  tde_clock_gate u_wdata_gate (
    .clk       (ring_clk),
    .enable    (wdata_load),
    .scan_en   (scan_en),
    .gated_clk (wdata_clk)
  );

  always_ff @(posedge addr_clk) begin
    xreq_write <= in_write;
    xreq_addr  <= {data[2], in_data};
  end

  // The write data is bytes 3 to 10, which sit in the output register and
  // stages 7 down to 1 as byte 11 arrives.
  always_ff @(posedge wdata_clk) begin
    xreq_wdata <= {ring_out_data, data[7], data[6], data[5], data[4], data[3], data[2], in_data};
  end

  // modify the byte leaving stage 7
  logic       keep;
  logic       answered;
  logic       refused;
  logic       read_ok;
  logic [2:0] byte_index;

  assign keep       = cut[STAGES-1] || (cut_event && run_prefix[STAGES-1]);
  assign answered   = xfer_done || ack_seen;
  assign refused    = xfer_refused || (xfer_wait && !core_up) || (answered && xack_refused);
  assign read_ok    = answered && !xack_refused;
  assign byte_index = 3'(4'd10 - out_count);

  always_comb begin
    forward = data[STAGES-1];
    if (!keep) begin
      if (out_count == 4'd0) begin
        if (!data[STAGES-1][6]) begin
          if (data[STAGES-1][4:0] == 5'd0) begin
            forward[6] = 1'b1;
          end else begin
            forward[4:0] = data[STAGES-1][4:0] - 5'd1;
          end
        end
      end else if (out_take && out_count == 4'd11) begin
        forward = {6'd0, refused, read_ok};
      end else if (out_take && !out_write && out_count >= 4'd3 && out_count <= 4'd10 && read_ok) begin
        forward = xack_rdata[{byte_index, 3'd0} +: 8];
      end
    end
  end

  // drive the output register
  always_ff @(posedge pipe_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_data <= 8'd0;
    end else begin
      ring_out_data <= forward;
    end
  end

  assign ring_out_valid = valid[STAGES];

endmodule
