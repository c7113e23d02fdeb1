VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 6 ;
    - clkbuf_0_clk sg13g2_buf_8 + PLACED ( 1000 3780 ) N ;
    - u_a.u_gate.u_cell sg13g2_slgcp_1 + PLACED ( 5000 3780 ) N ;
    - u_a.state sg13g2_sdfrbpq_1 + PLACED ( 10000 3780 ) N ;
    - u_b.state sg13g2_sdfrbpq_1 + PLACED ( 20000 3780 ) N ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 30000 3780 ) N ;
    - hold2 sg13g2_dlygate4sd3_1 + PLACED ( 34000 3780 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - enable + NET enable + DIRECTION INPUT + USE SIGNAL ;
    - scan_enable + NET scan_enable + DIRECTION INPUT + USE SIGNAL ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 10 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - n_clk ( clkbuf_0_clk X ) ( u_a.u_gate.u_cell CLK ) ( u_b.state CLK ) + USE CLOCK ;
    - n_gclk ( u_a.u_gate.u_cell GCLK ) ( u_a.state CLK ) + USE CLOCK ;
    - enable ( PIN enable ) ( u_a.u_gate.u_cell GATE ) + USE SIGNAL ;
    - scan_enable ( PIN scan_enable ) ( u_a.u_gate.u_cell SCE ) ( u_a.state SCE ) ( u_b.state SCE ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( u_a.state RESET_B ) ( u_b.state RESET_B ) + USE SIGNAL ;
    - n_a ( u_a.state Q ) ( hold1 A ) ( u_b.state SCD ) + USE SIGNAL ;
    - n_a_hold ( hold1 X ) ( u_b.state D ) + USE SIGNAL ;
    - n_b ( u_b.state Q ) ( hold2 A ) + USE SIGNAL ;
    - n_b_hold ( hold2 X ) ( u_a.state D ) ( u_a.state SCD ) + USE SIGNAL ;
END NETS
END DESIGN
