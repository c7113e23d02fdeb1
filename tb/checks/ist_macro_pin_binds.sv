// Pin monitors on every SRAM macro, bound into its wrapper, with clk_core, rst_core_n and test_mode taken from
// the ports of ist_top
bind ist_sram_512x64 ist_macro_pin_monitor #(.KIND("512x64"), .ADDRESS_BITS(9), .DATA_BITS(64)) u_pins (
  .clk_core    (ist_top.clk_core),
  .rst_core_n  (ist_top.rst_core_n),
  .test_mode   (ist_top.test_mode),
  .gate_enable (u_gate.enable),
  .A_MEN       (u_macro.A_MEN),
  .A_WEN       (u_macro.A_WEN),
  .A_REN       (u_macro.A_REN),
  .A_ADDR      (u_macro.A_ADDR),
  .A_DIN       (u_macro.A_DIN),
  .A_DLY       (u_macro.A_DLY),
  .A_BM        (u_macro.A_BM),
  .A_BIST_CLK  (u_macro.A_BIST_CLK),
  .A_BIST_EN   (u_macro.A_BIST_EN),
  .A_BIST_MEN  (u_macro.A_BIST_MEN),
  .A_BIST_WEN  (u_macro.A_BIST_WEN),
  .A_BIST_REN  (u_macro.A_BIST_REN),
  .A_BIST_ADDR (u_macro.A_BIST_ADDR),
  .A_BIST_DIN  (u_macro.A_BIST_DIN),
  .A_BIST_BM   (u_macro.A_BIST_BM)
);

bind ist_sram_256x64 ist_macro_pin_monitor #(.KIND("256x64"), .ADDRESS_BITS(8), .DATA_BITS(64)) u_pins (
  .clk_core    (ist_top.clk_core),
  .rst_core_n  (ist_top.rst_core_n),
  .test_mode   (ist_top.test_mode),
  .gate_enable (u_gate.enable),
  .A_MEN       (u_macro.A_MEN),
  .A_WEN       (u_macro.A_WEN),
  .A_REN       (u_macro.A_REN),
  .A_ADDR      (u_macro.A_ADDR),
  .A_DIN       (u_macro.A_DIN),
  .A_DLY       (u_macro.A_DLY),
  .A_BM        (u_macro.A_BM),
  .A_BIST_CLK  (u_macro.A_BIST_CLK),
  .A_BIST_EN   (u_macro.A_BIST_EN),
  .A_BIST_MEN  (u_macro.A_BIST_MEN),
  .A_BIST_WEN  (u_macro.A_BIST_WEN),
  .A_BIST_REN  (u_macro.A_BIST_REN),
  .A_BIST_ADDR (u_macro.A_BIST_ADDR),
  .A_BIST_DIN  (u_macro.A_BIST_DIN),
  .A_BIST_BM   (u_macro.A_BIST_BM)
);

bind ist_sram_256x32 ist_macro_pin_monitor #(.KIND("256x32"), .ADDRESS_BITS(8), .DATA_BITS(32)) u_pins (
  .clk_core    (ist_top.clk_core),
  .rst_core_n  (ist_top.rst_core_n),
  .test_mode   (ist_top.test_mode),
  .gate_enable (u_gate.enable),
  .A_MEN       (u_macro.A_MEN),
  .A_WEN       (u_macro.A_WEN),
  .A_REN       (u_macro.A_REN),
  .A_ADDR      (u_macro.A_ADDR),
  .A_DIN       (u_macro.A_DIN),
  .A_DLY       (u_macro.A_DLY),
  .A_BM        (u_macro.A_BM),
  .A_BIST_CLK  (u_macro.A_BIST_CLK),
  .A_BIST_EN   (u_macro.A_BIST_EN),
  .A_BIST_MEN  (u_macro.A_BIST_MEN),
  .A_BIST_WEN  (u_macro.A_BIST_WEN),
  .A_BIST_REN  (u_macro.A_BIST_REN),
  .A_BIST_ADDR (u_macro.A_BIST_ADDR),
  .A_BIST_DIN  (u_macro.A_BIST_DIN),
  .A_BIST_BM   (u_macro.A_BIST_BM)
);
