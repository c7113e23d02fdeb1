# Written by tests/cases/spare_breakdown_case.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_breakdown ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 19 ;
    - clkbuf_0_clk_a sg13g2_buf_8 + PLACED ( 1000 3780 ) N ;
    - f0 sg13g2_sdfrbpq_1 + PLACED ( 3000 3780 ) N ;
    - f1 sg13g2_sdfrbpq_1 + PLACED ( 5000 3780 ) N ;
    - tie1 sg13g2_tiehi + PLACED ( 7000 3780 ) N ;
    - spare_00_flop0 sg13g2_sdfrbpq_1 + PLACED ( 9000 3780 ) N ;
    - spare_00_flop1 sg13g2_sdfrbpq_1 + PLACED ( 11000 3780 ) N ;
    - spare_00_gate sg13g2_slgcp_1 + PLACED ( 13000 3780 ) N ;
    - spare_00_mux2 sg13g2_mux2_1 + PLACED ( 15000 3780 ) N ;
    - spare_00_nand2 sg13g2_nand2_1 + PLACED ( 17000 3780 ) N ;
    - spare_00_nor2 sg13g2_nor2_1 + PLACED ( 19000 3780 ) N ;
    - spare_00_a21oi sg13g2_a21oi_1 + PLACED ( 21000 3780 ) N ;
    - spare_00_o21ai sg13g2_o21ai_1 + PLACED ( 23000 3780 ) N ;
    - spare_00_inv0 sg13g2_inv_1 + PLACED ( 25000 3780 ) N ;
    - spare_00_inv1 sg13g2_inv_1 + PLACED ( 27000 3780 ) N ;
    - spare_00_buf sg13g2_buf_1 + PLACED ( 29000 3780 ) N ;
    - spare_00_tielo0 sg13g2_tielo + PLACED ( 31000 3780 ) N ;
    - spare_00_tielo1 sg13g2_tielo + PLACED ( 33000 3780 ) N ;
    - spare_00_tielo2 sg13g2_tielo + PLACED ( 35000 3780 ) N ;
    - spare_00_tiehi sg13g2_tiehi + PLACED ( 37000 3780 ) N ;
END COMPONENTS
PINS 4 ;
    - clk_a + NET clk_a + DIRECTION INPUT + USE CLOCK ;
    - se + NET se + DIRECTION INPUT + USE SIGNAL ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL ;
    - dout + NET dout + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 12 ;
    - clk_a ( PIN clk_a ) ( clkbuf_0_clk_a A ) + USE CLOCK ;
    - n_clk ( clkbuf_0_clk_a X ) ( f0 CLK ) ( f1 CLK ) ( spare_00_gate CLK ) + USE CLOCK ;
    - din ( PIN din ) ( f0 D ) ( f0 SCD ) + USE SIGNAL ;
    - se ( PIN se ) ( f0 SCE ) ( f1 SCE ) + USE SIGNAL ;
    - n_q0 ( f0 Q ) ( f1 D ) ( f1 SCD ) + USE SIGNAL ;
    - dout ( f1 Q ) ( PIN dout ) + USE SIGNAL ;
    - n_tie ( tie1 L_HI ) ( f0 RESET_B ) ( f1 RESET_B ) + USE SIGNAL ;
    - spare_00_gclk ( spare_00_gate GCLK ) ( spare_00_flop0 CLK ) ( spare_00_flop1 CLK ) + USE CLOCK ;
    - spare_00_high ( spare_00_tiehi L_HI ) ( spare_00_flop0 RESET_B ) ( spare_00_flop1 RESET_B ) ( spare_00_gate GATE ) + USE SIGNAL ;
    - spare_00_low0 ( spare_00_tielo0 L_LO ) ( spare_00_flop0 D ) ( spare_00_flop0 SCD ) ( spare_00_flop0 SCE ) ( spare_00_flop1 D ) ( spare_00_flop1 SCD ) ( spare_00_flop1 SCE ) ( spare_00_gate SCE ) ( spare_00_mux2 A0 ) + USE SIGNAL ;
    - spare_00_low1 ( spare_00_tielo1 L_LO ) ( spare_00_mux2 A1 ) ( spare_00_mux2 S ) ( spare_00_nand2 A ) ( spare_00_nor2 A ) ( spare_00_nor2 B ) ( spare_00_a21oi A1 ) ( spare_00_a21oi A2 ) + USE SIGNAL ;
    - spare_00_low2 ( spare_00_tielo2 L_LO ) ( spare_00_a21oi B1 ) ( spare_00_o21ai A1 ) ( spare_00_o21ai A2 ) ( spare_00_o21ai B1 ) ( spare_00_inv0 A ) ( spare_00_inv1 A ) ( spare_00_buf A ) + USE SIGNAL ;
END NETS
END DESIGN
