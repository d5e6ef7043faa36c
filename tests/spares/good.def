# A small layout for tests/spares/run.sh: two spare clusters as flow/spare_cells.tcl builds them, and a little design logic.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_test ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
COMPONENTS 23 ;
    - spare_c00_r00_tielo sg13g2_tielo + PLACED ( 20000 18900 ) N ;
    - spare_c00_r00_inv_2_a sg13g2_inv_2 + PLACED ( 21920 18900 ) FS ;
    - spare_c00_r00_inv_2_b sg13g2_inv_2 + PLACED ( 23840 18900 ) N ;
    - spare_c00_r00_buf_2 sg13g2_buf_2 + PLACED ( 25760 18900 ) FS ;
    - spare_c00_r00_nand2_2_a sg13g2_nand2_2 + PLACED ( 27680 18900 ) N ;
    - spare_c00_r00_nand2_2_b sg13g2_nand2_2 + PLACED ( 29600 18900 ) FS ;
    - spare_c00_r00_nor2_2 sg13g2_nor2_2 + PLACED ( 31520 18900 ) N ;
    - spare_c00_r00_a21o_2 sg13g2_a21o_2 + PLACED ( 33440 18900 ) FS ;
    - spare_c00_r00_mux2_2 sg13g2_mux2_2 + PLACED ( 35360 18900 ) N ;
    - spare_c00_r00_dfrbp_1 sg13g2_dfrbp_1 + PLACED ( 37280 18900 ) FS ;
    - spare_c01_r00_tielo sg13g2_tielo + PLACED ( 60000 18900 ) N ;
    - spare_c01_r00_inv_2_a sg13g2_inv_2 + PLACED ( 61920 18900 ) FS ;
    - spare_c01_r00_inv_2_b sg13g2_inv_2 + PLACED ( 63840 18900 ) N ;
    - spare_c01_r00_buf_2 sg13g2_buf_2 + PLACED ( 65760 18900 ) FS ;
    - spare_c01_r00_nand2_2_a sg13g2_nand2_2 + PLACED ( 67680 18900 ) N ;
    - spare_c01_r00_nand2_2_b sg13g2_nand2_2 + PLACED ( 69600 18900 ) FS ;
    - spare_c01_r00_nor2_2 sg13g2_nor2_2 + PLACED ( 71520 18900 ) N ;
    - spare_c01_r00_a21o_2 sg13g2_a21o_2 + PLACED ( 73440 18900 ) FS ;
    - spare_c01_r00_mux2_2 sg13g2_mux2_2 + PLACED ( 75360 18900 ) N ;
    - spare_c01_r00_dfrbp_1 sg13g2_dfrbp_1 + PLACED ( 77280 18900 ) FS ;
    - u_ff sg13g2_dfrbp_1 + PLACED ( 30000 30240 ) N ;
    - u_inv sg13g2_inv_2 + SOURCE NETLIST + PLACED ( 40000 30240 ) N ;
    - u_tie sg13g2_tielo + PLACED ( 42000 30240 ) FS ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL ;
    - out + NET out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER ;
END SPECIALNETS
NETS 7 ;
    - spare_c00_r00_tie ( spare_c00_r00_tielo L_LO ) ( spare_c00_r00_inv_2_a A ) ( spare_c00_r00_inv_2_b A ) ( spare_c00_r00_buf_2 A ) ( spare_c00_r00_nand2_2_a A ) ( spare_c00_r00_nand2_2_a B ) ( spare_c00_r00_nand2_2_b A ) ( spare_c00_r00_nand2_2_b B ) ( spare_c00_r00_nor2_2 A ) ( spare_c00_r00_nor2_2 B ) ( spare_c00_r00_a21o_2 A1 ) ( spare_c00_r00_a21o_2 A2 ) ( spare_c00_r00_a21o_2 B1 ) ( spare_c00_r00_mux2_2 A0 ) ( spare_c00_r00_mux2_2 A1 ) ( spare_c00_r00_mux2_2 S ) ( spare_c00_r00_dfrbp_1 RESET_B ) ( spare_c00_r00_dfrbp_1 D ) ( spare_c00_r00_dfrbp_1 CLK ) + USE SIGNAL ;
    - spare_c01_r00_tie ( spare_c01_r00_tielo L_LO ) ( spare_c01_r00_inv_2_a A ) ( spare_c01_r00_inv_2_b A ) ( spare_c01_r00_buf_2 A ) ( spare_c01_r00_nand2_2_a A ) ( spare_c01_r00_nand2_2_a B ) ( spare_c01_r00_nand2_2_b A ) ( spare_c01_r00_nand2_2_b B ) ( spare_c01_r00_nor2_2 A ) ( spare_c01_r00_nor2_2 B ) ( spare_c01_r00_a21o_2 A1 ) ( spare_c01_r00_a21o_2 A2 ) ( spare_c01_r00_a21o_2 B1 ) ( spare_c01_r00_mux2_2 A0 ) ( spare_c01_r00_mux2_2 A1 ) ( spare_c01_r00_mux2_2 S ) ( spare_c01_r00_dfrbp_1 RESET_B ) ( spare_c01_r00_dfrbp_1 D ) ( spare_c01_r00_dfrbp_1 CLK ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_ff CLK ) + USE CLOCK ;
    - rst_n ( PIN rst_n ) ( u_ff RESET_B ) + USE SIGNAL ;
    - n1 ( u_ff Q ) ( u_inv A ) + USE SIGNAL
      + ROUTED Metal2 ( 31000 31000 ) ( * 32000 ) Via1_YY
      NEW Metal3 ( 31000 32000 ) ( 40500 * ) ;
    - out ( u_inv Y ) ( PIN out ) + USE SIGNAL ;
    - zero ( u_tie L_LO ) ( u_ff D ) + USE SIGNAL ;
END NETS
END DESIGN
