// ----------------------------------------------------------------------------
// chain_case.v
// Three short scan chains in the final netlist's form
// ----------------------------------------------------------------------------
module csi_aggregator (core_clk,
    core_rst_n,
    me_out_last,
    me_out_valid,
    me_req_valid,
    rx_clk0,
    rx_clk1,
    rx_frame0,
    rx_frame1,
    rx_rst0_n,
    rx_rst1_n,
    scan_en,
    test_mode,
    tu_epoch,
    me_out_data,
    me_out_tag,
    me_req_tag,
    me_req_user,
    rx_data0,
    rx_data1,
    scan_in,
    scan_out,
    tu_superframe);
 input core_clk;
 input core_rst_n;
 output me_out_last;
 output me_out_valid;
 input me_req_valid;
 input rx_clk0;
 input rx_clk1;
 input rx_frame0;
 input rx_frame1;
 input rx_rst0_n;
 input rx_rst1_n;
 input scan_en;
 input test_mode;
 input tu_epoch;
 output [63:0] me_out_data;
 output [7:0] me_out_tag;
 input [6:0] me_req_tag;
 input [7:0] me_req_user;
 input [7:0] rx_data0;
 input [7:0] rx_data1;
 input [7:0] scan_in;
 output [7:0] scan_out;
 input [15:0] tu_superframe;

 wire clock_rise;
 wire clock_fall;
 wire clock_gated;
 wire clock_late;
 wire lane_clock;
 wire scan_enable;
 wire tie_low;
 wire net10;
 wire net11;
 wire net12;
 wire net13;
 wire net20;
 wire net21;
 wire net22;
 wire net23;
 wire net24;
 wire net25;
 wire net26;
 wire net27;
 wire scan_out_0__port;
 wire scan_out_1__port;
 wire scan_out_2__port;
 wire \u_case.rise[0] ;
 wire \u_case.fall[0] ;
 wire \u_case.rise[1] ;
 wire \u_case.fall[1] ;
 wire \u_case.lane[0] ;
 wire \u_case.rise[2] ;
 wire \u_case.gated[0] ;
 wire \u_case.fall[2] ;
 wire \u_case.rise[3] ;
 wire \u_case.rise[4] ;
 wire \u_case.fall[3] ;

 // Clocks
 sky130_fd_sc_hd__clkbuf_4 clkbuf_0_core_clk (.A(core_clk),
    .X(clock_rise));
 sky130_fd_sc_hd__clkinv_2 clkinv_0_core_clk (.A(core_clk),
    .Y(clock_fall));
 sky130_fd_sc_hd__clkdlybuf4s50_1 clkdly_0_core_clk (.A(clock_rise),
    .X(clock_late));
 sky130_fd_sc_hd__sdlclkp_4 \u_case.gate  (.CLK(clock_late),
    .GATE(me_req_valid),
    .SCE(scan_enable),
    .GCLK(clock_gated));
 sky130_fd_sc_hd__mux2_1 \u_case.lane_mux  (.A0(rx_clk0),
    .A1(core_clk),
    .S(test_mode),
    .X(lane_clock));
 sky130_fd_sc_hd__buf_1 scan_en_buffer (.A(scan_en),
    .X(scan_enable));

 // Chain 0: rise, fall, rise, fall, rise
 sky130_fd_sc_hd__buf_2 input10 (.A(scan_in[0]),
    .X(net10));
 sky130_fd_sc_hd__sdfxtp_1 \u_case.rise[0]$_DFF_P_  (.CLK(clock_rise),
    .D(rx_data0[0]),
    .SCD(net10),
    .SCE(scan_enable),
    .Q(\u_case.rise[0] ));
 sky130_fd_sc_hd__sdfxtp_1 \u_case.fall[0]$_DFF_N_  (.CLK(clock_fall),
    .D(rx_data0[1]),
    .SCD(\u_case.rise[0] ),
    .SCE(scan_enable),
    .Q(\u_case.fall[0] ));
 sky130_fd_sc_hd__dlygate4sd3_1 hold11 (.A(\u_case.fall[0] ),
    .X(net11));
 sky130_fd_sc_hd__sdfxtp_1 \u_case.rise[1]$_DFF_P_  (.CLK(clock_rise),
    .D(rx_data0[2]),
    .SCD(net11),
    .SCE(scan_enable),
    .Q(\u_case.rise[1] ));
 sky130_fd_sc_hd__sdfxtp_1 \u_case.fall[1]$_DFF_N_  (.CLK(clock_fall),
    .D(rx_data0[3]),
    .SCD(\u_case.rise[1] ),
    .SCE(scan_enable),
    .Q(\u_case.fall[1] ));
 sky130_fd_sc_hd__sdfxtp_1 \u_case.lane[0]$_DFF_P_  (.CLK(lane_clock),
    .D(rx_data0[4]),
    .SCD(\u_case.fall[1] ),
    .SCE(scan_enable),
    .Q(\u_case.lane[0] ));
 sky130_fd_sc_hd__and2_2 scan_out_gate0 (.A(\u_case.lane[0] ),
    .B(test_mode),
    .X(net12));
 sky130_fd_sc_hd__buf_2 output12 (.A(net12),
    .X(scan_out_0__port));

 // Chain 1: rise, rise behind the clock gate, fall, rise, with inverters
 sky130_fd_sc_hd__inv_1 input20 (.A(scan_in[1]),
    .Y(net20));
 sky130_fd_sc_hd__sdfxtp_1 \u_case.rise[2]$_DFF_P_  (.CLK(clock_rise),
    .D(rx_data1[0]),
    .SCD(net20),
    .SCE(scan_enable),
    .Q(\u_case.rise[2] ));
 assign net21 = \u_case.rise[2] ;
 sky130_fd_sc_hd__clkdlybuf4s25_1 hold22 (.A(net21),
    .X(net22));
 sky130_fd_sc_hd__sdfxtp_1 \u_case.gated[0]$_DFFE_PP_  (.CLK(clock_gated),
    .D(rx_data1[1]),
    .SCD(net22),
    .SCE(scan_enable),
    .Q(\u_case.gated[0] ));
 sky130_fd_sc_hd__sdfxtp_1 \u_case.fall[2]$_DFF_N_  (.CLK(clock_fall),
    .D(rx_data1[2]),
    .SCD(\u_case.gated[0] ),
    .SCE(scan_enable),
    .Q(\u_case.fall[2] ));
 sky130_fd_sc_hd__inv_2 repair23 (.A(\u_case.fall[2] ),
    .Y(net23));
 sky130_fd_sc_hd__bufbuf_8 repair24 (.A(net23),
    .X(net24));
 sky130_fd_sc_hd__inv_1 repair25 (.A(net24),
    .Y(net25));
 sky130_fd_sc_hd__sdfxtp_1 \u_case.rise[3]$_DFF_P_  (.CLK(clock_rise),
    .D(rx_data1[3]),
    .SCD(net25),
    .SCE(scan_enable),
    .Q(\u_case.rise[3] ));
 sky130_fd_sc_hd__inv_1 output26 (.A(\u_case.rise[3] ),
    .Y(net26));
 sky130_fd_sc_hd__and2_2 scan_out_gate1 (.A(net26),
    .B(test_mode),
    .X(scan_out_1__port));

 // Chain 2: rise, fall at the tail
 sky130_fd_sc_hd__sdfxtp_1 \u_case.rise[4]$_DFF_P_  (.CLK(clock_rise),
    .D(rx_data1[4]),
    .SCD(scan_in[2]),
    .SCE(scan_enable),
    .Q(\u_case.rise[4] ));
 sky130_fd_sc_hd__sdfxtp_1 \u_case.fall[3]$_DFF_N_  (.CLK(clock_fall),
    .D(rx_data1[5]),
    .SCD(\u_case.rise[4] ),
    .SCE(scan_enable),
    .Q(\u_case.fall[3] ));
 sky130_fd_sc_hd__and2_2 scan_out_gate2 (.A(\u_case.fall[3] ),
    .B(test_mode),
    .X(net27));
 assign scan_out_2__port = net27;

 // Spare cells
 sky130_fd_sc_hd__conb_1 spare_tie (.LO(tie_low));
 sky130_fd_sc_hd__sdfxtp_1 spare_flop_0 (.CLK(tie_low),
    .D(tie_low),
    .SCD(tie_low),
    .SCE(tie_low),
    .Q());
 sky130_fd_sc_hd__buf_1 spare_buffer_0 (.A(tie_low),
    .X());

 assign scan_out[0] = scan_out_0__port;
 assign scan_out[1] = scan_out_1__port;
 assign scan_out[2] = scan_out_2__port;
 assign scan_out[3] = 1'b0;
 assign scan_out[4] = 1'b0;
 assign scan_out[5] = 1'b0;
 assign scan_out[6] = 1'b0;
 assign scan_out[7] = 1'b0;
endmodule
