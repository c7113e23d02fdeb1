// Enable and gate monitors on every SRAM macro of the design, bound into its wrapper so that they see the
// clock at the wrapper's gate and its reset and test enable as well as the macro's pins
bind ist_sram_512x64 ist_sram_monitor #(.KIND("512x64")) u_census (
  .clk         (clk),
  .rst_n       (rst_n),
  .test_enable (test_enable),
  .A_CLK       (u_macro.A_CLK),
  .A_MEN       (u_macro.A_MEN),
  .A_REN       (u_macro.A_REN),
  .A_WEN       (u_macro.A_WEN)
);

bind ist_sram_256x64 ist_sram_monitor #(.KIND("256x64")) u_census (
  .clk         (clk),
  .rst_n       (rst_n),
  .test_enable (test_enable),
  .A_CLK       (u_macro.A_CLK),
  .A_MEN       (u_macro.A_MEN),
  .A_REN       (u_macro.A_REN),
  .A_WEN       (u_macro.A_WEN)
);

bind ist_sram_256x32 ist_sram_monitor #(.KIND("256x32")) u_census (
  .clk         (clk),
  .rst_n       (rst_n),
  .test_enable (test_enable),
  .A_CLK       (u_macro.A_CLK),
  .A_MEN       (u_macro.A_MEN),
  .A_REN       (u_macro.A_REN),
  .A_WEN       (u_macro.A_WEN)
);
