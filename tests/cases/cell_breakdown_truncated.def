# Written by tests/cases/cell_breakdown_case.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN breakdown_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 26 ;
    - input1 sg13g2_buf_1 + PLACED ( 1000 3780 ) N ;
    - input2 sg13g2_buf_1 + PLACED ( 3000 3780 ) N ;
    - input3 sg13g2_buf_1 + PLACED ( 5000 3780 ) N ;
    - output1 sg13g2_buf_1 + PLACED ( 7000 3780 ) N ;
    - clkbuf_0_clk_a sg13g2_buf_8 + PLACED ( 9000 3780 ) N ;
    - clockgate$_1 sg13g2_slgcp_1 + PLACED ( 11000 3780 ) N ;
    - clkbuf_leaf_0 sg13g2_buf_2 + PLACED ( 13000 3780 ) N ;
    - f0 sg13g2_sdfrbpq_1 + PLACED ( 15000 3780 ) N ;
    - f1 sg13g2_sdfrbpq_1 + PLACED ( 17000 3780 ) N ;
    - f2 sg13g2_sdfrbpq_1 + PLACED ( 19000 3780 ) N ;
    - f3 sg13g2_sdfrbpq_1 + PLACED ( 21000 3780 ) N ;
    - f4 sg13g2_sdfrbpq_1 + PLACED ( 23000 3780 ) N ;
    - f5 sg13g2_sdfrbpq_1 + PLACED ( 25000 3780 ) N ;
    - f6 sg13g2_sdfrbpq_1 + PLACED ( 27000 3780 ) N ;
    - f7 sg13g2_sdfrbpq_1 + PLACED ( 29000 3780 ) N ;
    - f8 sg13g2_sdfrbpq_1 + PLACED ( 31000 3780 ) N ;
    - f9 sg13g2_sdfrbpq_1 + PLACED ( 33000 3780 ) N ;
    - f10 sg13g2_sdfrbpq_1 + PLACED ( 35000 3780 ) N ;
    - rebuffer1 sg13g2_buf_1 + PLACED ( 37000 3780 ) N ;
    - rst_and sg13g2_and2_1 + PLACED ( 39000 3780 ) N ;
    - fanout12 sg13g2_buf_2 + PLACED ( 41000 3780 ) N ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 43000 3780 ) N ;
    - tie1 sg13g2_tiehi + PLACED ( 45000 3780 ) N ;
    - load_slew1 sg13g2_buf_1 + PLACED ( 47000 3780 ) N ;
    - FILLER_0 sg13g2_fill_2 + PLACED ( 49000 3780 ) N ;
    - ANTENNA_1 sg13g2_antennanp + PLACED ( 51000 3780 ) N ;
END COMPONENTS
PINS 5 ;
    - clk_a + NET clk_a + DIRECTION INPUT + USE CLOCK ;
    - se + NET se + DIRECTION INPUT + USE SIGNAL ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL ;
    - dout + NET dout + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 19 ;
    - clk_a ( PIN clk_a ) ( clkbuf_0_clk_a A ) + USE CLOCK ;
    - n_clk0 ( clkbuf_0_clk_a X ) ( clockgate$_1 CLK ) + USE CLOCK ;
    - n_gclk ( clockgate$_1 GCLK ) ( clkbuf_leaf_0 A ) + USE CLOCK ;
    - n_gclk_leaf ( clkbuf_leaf_0 X ) ( f0 CLK ) ( f1 CLK ) ( f2 CLK ) ( f3 CLK ) ( f4 CLK ) ( f5 CLK ) ( f6 CLK ) ( f7 CLK ) ( f8 CLK ) ( f9 CLK ) ( f10 CLK ) + USE CLOCK ;
    - se ( PIN se ) ( input2 A ) + USE SIGNAL ;
    - n_se ( input2 X ) ( clockgate$_1 SCE ) ( rebuffer1 A ) + USE SIGNAL ;
    - n_se_buf ( rebuffer1 X ) ( f0 SCE ) ( f1 SCE ) ( f2 SCE ) ( f3 SCE ) ( f4 SCE ) ( f5 SCE ) ( f6 SCE ) ( f7 SCE ) ( f8 SCE ) ( f9 SCE ) ( f10 SCE ) + USE SIGNAL ;
    - din ( PIN din ) ( input1 A ) + USE SIGNAL ;
    - n_din ( input1 X ) ( clockgate$_1 GATE ) ( f0 D ) ( f3 D ) ( f4 D ) ( f5 D ) ( f6 D ) ( f7 D ) ( f8 D ) ( f9 D ) ( f10 D ) ( ANTENNA_1 A ) ( rst_and B ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( input3 A ) + USE SIGNAL ;
    - n_rst ( input3 X ) ( rst_and A ) + USE SIGNAL ;
