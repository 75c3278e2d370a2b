// One cfg_clk flop on scan_en and one clk flop, for the hand-off SDC check
module one_flop (clk, cfg_clk, scan_en, core_q, config_q);
  input clk, cfg_clk, scan_en;
  output core_q, config_q;
  DFFHQNx1_ASAP7_75t_R core_flop (.CLK(clk), .D(scan_en), .QN(core_q));
  DFFHQNx1_ASAP7_75t_R config_flop (.CLK(cfg_clk), .D(scan_en), .QN(config_q));
endmodule
