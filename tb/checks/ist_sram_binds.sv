// Enable monitors on every SRAM macro of the design
bind RM_IHPSG13_1P_512x64_c2_bm_bist ist_sram_monitor #(.KIND("512x64")) u_census (
  .A_CLK (A_CLK),
  .A_MEN (A_MEN),
  .A_REN (A_REN),
  .A_WEN (A_WEN)
);

bind RM_IHPSG13_1P_256x64_c2_bm_bist ist_sram_monitor #(.KIND("256x64")) u_census (
  .A_CLK (A_CLK),
  .A_MEN (A_MEN),
  .A_REN (A_REN),
  .A_WEN (A_WEN)
);

bind RM_IHPSG13_1P_256x32_c2_bm_bist ist_sram_monitor #(.KIND("256x32")) u_census (
  .A_CLK (A_CLK),
  .A_MEN (A_MEN),
  .A_REN (A_REN),
  .A_WEN (A_WEN)
);
