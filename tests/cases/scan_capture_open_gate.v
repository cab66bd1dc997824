// Counter block in eight chains, with the enable of the counter's clock gate tied high
module pembina_tde (clk, rst_n, ring_clk, ring_rst_n, evt_valid, evt_ready, evt_data, evt_mark,
    alert_valid, alert_ready, alert_data, mmw_in, mmw_out, ring_in_valid, ring_in_data,
    ring_out_valid, ring_out_data, scan_en, scan_mode, scan_in, scan_out);
 input clk;
 input rst_n;
 input ring_clk;
 input ring_rst_n;
 input evt_valid;
 output evt_ready;
 input [31:0] evt_data;
 input evt_mark;
 output alert_valid;
 input alert_ready;
 output [63:0] alert_data;
 input [135:0] mmw_in;
 output [135:0] mmw_out;
 input ring_in_valid;
 input [7:0] ring_in_data;
 output ring_out_valid;
 output [7:0] ring_out_data;
 input scan_en;
 input scan_mode;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire high;
 wire core_rst_n;
 wire ring_core_rst_n;
 wire count_clk;
 wire \u_rst_sync.stages[0] ;
 wire \u_rst_sync.stages[1] ;
 wire \u_ring_rst_sync.stages[0] ;
 wire \u_ring_rst_sync.stages[1] ;
 wire [1:0] count;
 wire count_0_next;
 wire count_1_next;
 wire [1:0] held;
 wire [1:0] held_next;
 wire \u_ring_up_sync.meta ;
 wire ring_up;
 wire [1:0] ring_byte;
 wire [1:0] ring_byte_next;
 wire ring_byte_0_scan_n;

 sg13g2_tiehi tie (.L_HI(high));

 sg13g2_sdfrbpq_1 \u_rst_sync.stages[0]$_DFF_PN0_  (.CLK(clk), .D(high), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(\u_rst_sync.stages[0] ));
 sg13g2_sdfrbpq_1 \u_rst_sync.stages[1]$_DFF_PN0_  (.CLK(clk), .D(\u_rst_sync.stages[0] ), .RESET_B(rst_n), .SCD(\u_rst_sync.stages[0] ), .SCE(scan_en), .Q(\u_rst_sync.stages[1] ));
 sg13g2_mux2_1 core_reset_bypass (.A0(\u_rst_sync.stages[1] ), .A1(rst_n), .S(scan_mode), .X(core_rst_n));
 sg13g2_buf_1 out0 (.A(\u_rst_sync.stages[1] ), .X(scan_out[0]));

 sg13g2_slgcp_1 \u_gate.u_cell  (.GATE(high), .CLK(clk), .SCE(scan_en), .GCLK(count_clk));
 sg13g2_inv_1 count_0_add (.A(count[0]), .Y(count_0_next));
 sg13g2_xor2_1 count_1_add (.A(count[1]), .B(count[0]), .X(count_1_next));
 sg13g2_sdfrbpq_1 \count[0]$_DFF_PN0_  (.CLK(count_clk), .D(count_0_next), .RESET_B(core_rst_n), .SCD(scan_in[1]), .SCE(scan_en), .Q(count[0]));
 sg13g2_sdfrbpq_1 \count[1]$_DFF_PN0_  (.CLK(count_clk), .D(count_1_next), .RESET_B(core_rst_n), .SCD(scan_in[2]), .SCE(scan_en), .Q(count[1]));
 sg13g2_buf_1 out1 (.A(count[0]), .X(scan_out[1]));
 sg13g2_buf_1 out2 (.A(count[1]), .X(scan_out[2]));

 sg13g2_xor2_1 held_0_fold (.A(mmw_in[0]), .B(count[0]), .X(held_next[0]));
 sg13g2_xor2_1 held_1_fold (.A(mmw_in[1]), .B(count[1]), .X(held_next[1]));
 sg13g2_sdfrbpq_1 \held[0]$_DFF_P_  (.CLK(clk), .D(held_next[0]), .RESET_B(high), .SCD(scan_in[3]), .SCE(scan_en), .Q(held[0]));
 sg13g2_sdfrbpq_1 \held[1]$_DFF_P_  (.CLK(clk), .D(held_next[1]), .RESET_B(high), .SCD(scan_in[4]), .SCE(scan_en), .Q(held[1]));
 sg13g2_buf_1 out3 (.A(held[0]), .X(scan_out[3]));
 sg13g2_buf_1 out4 (.A(held[1]), .X(scan_out[4]));

 sg13g2_sdfrbpq_1 \u_ring_up_sync.meta$_DFF_PN0_  (.CLK(clk), .D(ring_core_rst_n), .RESET_B(core_rst_n), .SCD(scan_in[5]), .SCE(scan_en), .Q(\u_ring_up_sync.meta ));
 sg13g2_sdfrbpq_1 \u_ring_up_sync.q$_DFF_PN0_  (.CLK(clk), .D(\u_ring_up_sync.meta ), .RESET_B(core_rst_n), .SCD(scan_in[6]), .SCE(scan_en), .Q(ring_up));
 sg13g2_buf_1 out5 (.A(\u_ring_up_sync.meta ), .X(scan_out[5]));
 sg13g2_buf_1 out6 (.A(ring_up), .X(scan_out[6]));

 sg13g2_sdfrbpq_1 \u_ring_rst_sync.stages[0]$_DFF_PN0_  (.CLK(ring_clk), .D(high), .RESET_B(ring_rst_n), .SCD(scan_in[7]), .SCE(scan_en), .Q(\u_ring_rst_sync.stages[0] ));
 sg13g2_sdfrbpq_1 \u_ring_rst_sync.stages[1]$_DFF_PN0_  (.CLK(ring_clk), .D(\u_ring_rst_sync.stages[0] ), .RESET_B(ring_rst_n), .SCD(\u_ring_rst_sync.stages[0] ), .SCE(scan_en), .Q(\u_ring_rst_sync.stages[1] ));
 sg13g2_mux2_1 ring_reset_bypass (.A0(\u_ring_rst_sync.stages[1] ), .A1(ring_rst_n), .S(scan_mode), .X(ring_core_rst_n));
 sg13g2_xor2_1 ring_byte_0_fold (.A(ring_in_data[0]), .B(ring_byte[0]), .X(ring_byte_next[0]));
 sg13g2_xor2_1 ring_byte_1_fold (.A(ring_in_data[1]), .B(ring_byte[1]), .X(ring_byte_next[1]));
 sg13g2_sdfrbpq_1 \ring_byte[0]$_DFF_PN0_  (.CLK(ring_clk), .D(ring_byte_next[0]), .RESET_B(ring_core_rst_n), .SCD(\u_ring_rst_sync.stages[1] ), .SCE(scan_en), .Q(ring_byte[0]));
 sg13g2_inv_1 ring_byte_0_scan (.A(ring_byte[0]), .Y(ring_byte_0_scan_n));
 sg13g2_sdfrbpq_1 \ring_byte[1]$_DFF_PN0_  (.CLK(ring_clk), .D(ring_byte_next[1]), .RESET_B(ring_core_rst_n), .SCD(ring_byte_0_scan_n), .SCE(scan_en), .Q(ring_byte[1]));
 sg13g2_inv_1 out7 (.A(ring_byte[1]), .Y(scan_out[7]));
endmodule
