module tiny (clk,
    rst_n,
    data_in,
    data_out);
 input clk;
 input rst_n;
 input [1:0] data_in;
 output data_out;

 wire clknet_0_clk;
 wire leaf_clk;
 wire enable;
 wire tie_lo;
 wire _001_;
 wire _003_;
 wire read_mouth_0_net;
 wire \u_core.gated_clk ;
 wire \u_core.count[0] ;
 wire \u_core.count[1] ;
 wire \u_out.result ;
 wire [1:0] \u_store.read_data ;

 sg13g2_buf_16 clkbuf_0_clk (.X(clknet_0_clk),
    .A(clk));
 sg13g2_slgcp_1 \u_core.u_clock_gate.u_cell  (.GATE(enable),
    .SCE(tie_lo),
    .CLK(clknet_0_clk),
    .GCLK(\u_core.gated_clk ));
 sg13g2_buf_8 place1 (.X(leaf_clk),
    .A(\u_core.gated_clk ));
 sg13g2_inv_1 clkload0 (.A(leaf_clk));
 sg13g2_sdfrbpq_1 \u_core.count[0]$_DFF_P_  (.Q(\u_core.count[0] ),
    .CLK(leaf_clk),
    .RESET_B(rst_n),
    .SCD(\u_out.result ),
    .SCE(tie_lo),
    .D(_001_));
 sg13g2_sdfrbpq_1 \u_core.count[1]$_DFF_P_  (.Q(\u_core.count[1] ),
    .CLK(leaf_clk),
    .RESET_B(rst_n),
    .SCD(\u_core.count[0] ),
    .SCE(tie_lo),
    .D(_003_));
 sg13g2_sdfrbpq_1 \u_out.result$_DFF_P_  (.Q(\u_out.result ),
    .CLK(clknet_0_clk),
    .RESET_B(rst_n),
    .SCD(\u_core.count[1] ),
    .SCE(tie_lo),
    .D(_003_));
 RM_IHPSG13_1P_64x64_c2_bm_bist \u_store.u_macro  (.A_CLK(clknet_0_clk),
    .A_ADDR({\u_core.count[1] ,
    \u_core.count[0] }),
    .A_DIN(data_in),
    .A_DOUT(\u_store.read_data ));
 sg13g2_buf_1 read_mouth_0 (.X(read_mouth_0_net),
    .A(\u_store.read_data [0]));
 sg13g2_xor2_1 _004_ (.X(_001_),
    .A(\u_core.count[0] ),
    .B(read_mouth_0_net));
 sg13g2_nand2_1 _005_ (.Y(enable),
    .A(data_in[1]),
    .B(rst_n));
 sg13g2_buf_1 _006_ (.X(_003_),
    .A(\u_core.count[1] ));
 sg13g2_buf_1 output1 (.X(data_out),
    .A(\u_out.result ));
 sg13g2_tielo cell_tie_1 (.L_LO(tie_lo));
 sg13g2_antennanp ANTENNA_1 (.A(data_in[0]));
 sg13g2_fill_1 FILLER_0_0 ();
endmodule
