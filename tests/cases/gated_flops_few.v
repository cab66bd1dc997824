// Two of six flops behind the clock gate
module gated_flops_few (clk, rst_n, enable, scan_en, d, q);
 input clk;
 input rst_n;
 input enable;
 input scan_en;
 input [5:0] d;
 output [5:0] q;

 wire clk_buffered;
 wire clk_gated;

 sg13g2_buf_4 clock_buffer (.A(clk), .X(clk_buffered));
 sg13g2_slgcp_1 clock_gate (.GATE(enable), .SCE(scan_en), .CLK(clk_buffered), .GCLK(clk_gated));
 sg13g2_dfrbpq_1 \u_held.value[0]$_DFF_PP0_  (.CLK(clk_gated), .D(d[0]), .RESET_B(rst_n), .Q(q[0]));
 sg13g2_dfrbpq_1 \u_held.value[1]$_DFF_PP0_  (.CLK(clk_gated), .D(d[1]), .RESET_B(rst_n), .Q(q[1]));
 sg13g2_dfrbpq_1 \u_free.value[0]$_DFF_PP0_  (.CLK(clk_buffered), .D(d[2]), .RESET_B(rst_n), .Q(q[2]));
 sg13g2_dfrbpq_1 \u_free.value[1]$_DFF_PP0_  (.CLK(clk_buffered), .D(d[3]), .RESET_B(rst_n), .Q(q[3]));
 sg13g2_dfrbpq_1 \u_free.value[2]$_DFF_PP0_  (.CLK(clk), .D(d[4]), .RESET_B(rst_n), .Q(q[4]));
 sg13g2_dfrbpq_1 \u_free.value[3]$_DFF_PP0_  (.CLK(clk), .D(d[5]), .RESET_B(rst_n), .Q(q[5]));
endmodule
