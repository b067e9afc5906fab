// Clock tree and cell mix case with known misses

module timing_case (
  input  wire clk_sb,
  input  wire clk_rec,
  input  wire clk_ed,
  input  wire d,
  output wire q
);

  wire sb_chain0;
  wire sb_chain1;
  wire sb_chain2;
  wire sb_chain3;
  wire sb_chain4;
  wire sb_chain5;
  wire sb_chain6;
  wire sb_chain7;
  wire sb_chain8;
  wire sb_chain9;
  wire sb_chain10;
  wire sb_chain11;
  wire sb_chain12;
  wire sb_chain13;
  wire sb_chain14;
  wire sb_chain15;
  wire sb_chain16;
  wire sb_chain17;
  wire sb_chain18;
  wire sb_chain19;
  wire sb_chain20;
  wire sb_chain21;
  wire sb_chain22;
  wire sb_chain23;
  wire sb_chain24;
  wire sb_chain25;
  wire sb_chain26;
  wire sb_chain27;
  wire sb_chain28;
  wire sb_chain29;
  wire data0;
  wire data1;
  wire data2;
  wire data3;
  wire data4;
  wire data5;
  wire data6;
  wire data7;
  wire data8;
  wire data9;
  wire data10;
  wire data11;
  wire ed_root;
  wire data12;
  wire data13;
  wire data14;
  wire data15;
  wire hold_net0;
  wire hold_net1;
  wire hold_net2;
  wire hold_net3;
  wire hold_net4;
  wire hold_net5;
  wire hold_net6;
  wire hold_net7;
  wire hold_net8;
  wire hold_net9;
  wire hold_net10;
  wire hold_net11;
  wire hold_net12;
  wire hold_net13;
  wire hold_net14;
  wire hold_net15;
  wire hold_net16;
  wire hold_net17;
  wire hold_net18;
  wire hold_net19;
  wire hold_net20;
  wire hold_net21;
  wire hold_net22;
  wire hold_net23;

  // Put half of the clk_sb flops behind a long chain, so that skew and insertion miss
  BUFx2_ASAP7_75t_SL u_chain0 (.A(clk_sb), .Y(sb_chain0));
  BUFx2_ASAP7_75t_SL u_chain1 (.A(sb_chain0), .Y(sb_chain1));
  BUFx2_ASAP7_75t_SL u_chain2 (.A(sb_chain1), .Y(sb_chain2));
  BUFx2_ASAP7_75t_SL u_chain3 (.A(sb_chain2), .Y(sb_chain3));
  BUFx2_ASAP7_75t_SL u_chain4 (.A(sb_chain3), .Y(sb_chain4));
  BUFx2_ASAP7_75t_SL u_chain5 (.A(sb_chain4), .Y(sb_chain5));
  BUFx2_ASAP7_75t_SL u_chain6 (.A(sb_chain5), .Y(sb_chain6));
  BUFx2_ASAP7_75t_SL u_chain7 (.A(sb_chain6), .Y(sb_chain7));
  BUFx2_ASAP7_75t_SL u_chain8 (.A(sb_chain7), .Y(sb_chain8));
  BUFx2_ASAP7_75t_SL u_chain9 (.A(sb_chain8), .Y(sb_chain9));
  BUFx2_ASAP7_75t_SL u_chain10 (.A(sb_chain9), .Y(sb_chain10));
  BUFx2_ASAP7_75t_SL u_chain11 (.A(sb_chain10), .Y(sb_chain11));
  BUFx2_ASAP7_75t_SL u_chain12 (.A(sb_chain11), .Y(sb_chain12));
  BUFx2_ASAP7_75t_SL u_chain13 (.A(sb_chain12), .Y(sb_chain13));
  BUFx2_ASAP7_75t_SL u_chain14 (.A(sb_chain13), .Y(sb_chain14));
  BUFx2_ASAP7_75t_SL u_chain15 (.A(sb_chain14), .Y(sb_chain15));
  BUFx2_ASAP7_75t_SL u_chain16 (.A(sb_chain15), .Y(sb_chain16));
  BUFx2_ASAP7_75t_SL u_chain17 (.A(sb_chain16), .Y(sb_chain17));
  BUFx2_ASAP7_75t_SL u_chain18 (.A(sb_chain17), .Y(sb_chain18));
  BUFx2_ASAP7_75t_SL u_chain19 (.A(sb_chain18), .Y(sb_chain19));
  BUFx2_ASAP7_75t_SL u_chain20 (.A(sb_chain19), .Y(sb_chain20));
  BUFx2_ASAP7_75t_SL u_chain21 (.A(sb_chain20), .Y(sb_chain21));
  BUFx2_ASAP7_75t_SL u_chain22 (.A(sb_chain21), .Y(sb_chain22));
  BUFx2_ASAP7_75t_SL u_chain23 (.A(sb_chain22), .Y(sb_chain23));
  BUFx2_ASAP7_75t_SL u_chain24 (.A(sb_chain23), .Y(sb_chain24));
  BUFx2_ASAP7_75t_SL u_chain25 (.A(sb_chain24), .Y(sb_chain25));
  BUFx2_ASAP7_75t_SL u_chain26 (.A(sb_chain25), .Y(sb_chain26));
  BUFx2_ASAP7_75t_SL u_chain27 (.A(sb_chain26), .Y(sb_chain27));
  BUFx2_ASAP7_75t_SL u_chain28 (.A(sb_chain27), .Y(sb_chain28));
  BUFx2_ASAP7_75t_SL u_chain29 (.A(sb_chain28), .Y(sb_chain29));
  DFFHQNx1_ASAP7_75t_R u_sb0 (.CLK(clk_sb), .D(d), .QN(data0));
  DFFHQNx1_ASAP7_75t_R u_sb1 (.CLK(clk_sb), .D(data0), .QN(data1));
  DFFHQNx1_ASAP7_75t_R u_sb2 (.CLK(clk_sb), .D(data1), .QN(data2));
  DFFHQNx1_ASAP7_75t_R u_sb3 (.CLK(clk_sb), .D(data2), .QN(data3));
  DFFHQNx1_ASAP7_75t_R u_sb4 (.CLK(sb_chain29), .D(data3), .QN(data4));
  DFFHQNx1_ASAP7_75t_R u_sb5 (.CLK(sb_chain29), .D(data4), .QN(data5));
  DFFHQNx1_ASAP7_75t_R u_sb6 (.CLK(sb_chain29), .D(data5), .QN(data6));
  DFFHQNx1_ASAP7_75t_R u_sb7 (.CLK(sb_chain29), .D(data6), .QN(data7));

  // Leave clk_rec without a tree, so that it misses the clk_sb match
  DFFHQNx1_ASAP7_75t_R u_rec0 (.CLK(clk_rec), .D(data7), .QN(data8));
  DFFHQNx1_ASAP7_75t_R u_rec1 (.CLK(clk_rec), .D(data8), .QN(data9));
  DFFHQNx1_ASAP7_75t_R u_rec2 (.CLK(clk_rec), .D(data9), .QN(data10));
  DFFHQNx1_ASAP7_75t_R u_rec3 (.CLK(clk_rec), .D(data10), .QN(data11));

  // Give clk_ed a short balanced tree
  BUFx4_ASAP7_75t_R u_ed_root (.A(clk_ed), .Y(ed_root));
  DFFHQNx1_ASAP7_75t_R u_ed0 (.CLK(ed_root), .D(data11), .QN(data12));
  DFFHQNx1_ASAP7_75t_R u_ed1 (.CLK(ed_root), .D(data12), .QN(data13));
  DFFHQNx1_ASAP7_75t_R u_ed2 (.CLK(ed_root), .D(data13), .QN(data14));
  DFFHQNx1_ASAP7_75t_R u_ed3 (.CLK(ed_root), .D(data14), .QN(data15));

  // Add hold buffers worth more than a tenth of the cell area
  BUFx2_ASAP7_75t_R hold0 (.A(data15), .Y(hold_net0));
  BUFx2_ASAP7_75t_R hold1 (.A(hold_net0), .Y(hold_net1));
  BUFx2_ASAP7_75t_R hold2 (.A(hold_net1), .Y(hold_net2));
  BUFx2_ASAP7_75t_R hold3 (.A(hold_net2), .Y(hold_net3));
  BUFx2_ASAP7_75t_R hold4 (.A(hold_net3), .Y(hold_net4));
  BUFx2_ASAP7_75t_R hold5 (.A(hold_net4), .Y(hold_net5));
  BUFx2_ASAP7_75t_R hold6 (.A(hold_net5), .Y(hold_net6));
  BUFx2_ASAP7_75t_R hold7 (.A(hold_net6), .Y(hold_net7));
  BUFx2_ASAP7_75t_R hold8 (.A(hold_net7), .Y(hold_net8));
  BUFx2_ASAP7_75t_R hold9 (.A(hold_net8), .Y(hold_net9));
  BUFx2_ASAP7_75t_R hold10 (.A(hold_net9), .Y(hold_net10));
  BUFx2_ASAP7_75t_R hold11 (.A(hold_net10), .Y(hold_net11));
  BUFx2_ASAP7_75t_R hold12 (.A(hold_net11), .Y(hold_net12));
  BUFx2_ASAP7_75t_R hold13 (.A(hold_net12), .Y(hold_net13));
  BUFx2_ASAP7_75t_R hold14 (.A(hold_net13), .Y(hold_net14));
  BUFx2_ASAP7_75t_R hold15 (.A(hold_net14), .Y(hold_net15));
  BUFx2_ASAP7_75t_R hold16 (.A(hold_net15), .Y(hold_net16));
  BUFx2_ASAP7_75t_R hold17 (.A(hold_net16), .Y(hold_net17));
  BUFx2_ASAP7_75t_R hold18 (.A(hold_net17), .Y(hold_net18));
  BUFx2_ASAP7_75t_R hold19 (.A(hold_net18), .Y(hold_net19));
  BUFx2_ASAP7_75t_R hold20 (.A(hold_net19), .Y(hold_net20));
  BUFx2_ASAP7_75t_R hold21 (.A(hold_net20), .Y(hold_net21));
  BUFx2_ASAP7_75t_R hold22 (.A(hold_net21), .Y(hold_net22));
  BUFx2_ASAP7_75t_R hold23 (.A(hold_net22), .Y(hold_net23));
  assign q = hold_net23;

endmodule
