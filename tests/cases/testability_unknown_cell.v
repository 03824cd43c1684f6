// Score lane stand-in whose inverter is an SRAM-flavour cell, which no Liberty file read by default describes

module dromore (clk,
    scan_en,
    test_mode,
    leaf_valid,
    scan_in,
    scan_out,
    survivor_valid);
 input clk;
 input scan_en;
 input test_mode;
 input leaf_valid;
 input [0:0] scan_in;
 output [0:0] scan_out;
 output survivor_valid;

 wire \u_score_lane0/rank_n ;
 wire \u_score_lane0/rank ;

 SDFHx1_ASAP7_75t_R \u_score_lane0/leaf_rank$_DFF_P_  (.CLK(clk),
    .D(leaf_valid),
    .QN(\u_score_lane0/rank_n ),
    .SE(scan_en),
    .SI(scan_in[0]));
 INVx1_ASAP7_75t_SRAM \u_score_lane0/_00001_  (.A(\u_score_lane0/rank_n ),
    .Y(\u_score_lane0/rank ));
 AND2x2_ASAP7_75t_R \u_score_lane0/_00002_  (.A(\u_score_lane0/rank ),
    .B(test_mode),
    .Y(survivor_valid));
 assign scan_out[0] = \u_score_lane0/rank_n ;
endmodule
