# A small layout, written by hand, that breaks the floorplan and scan targets on purpose:
# a 1.5:1 core, p2_table not mirrored and without a halo, a lookup port on the east edge,
# one chain that mixes clk and hclk, and seven chains missing.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rfc_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 220320 148500 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 4000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 146070 FS DO 4000 BY 1 STEP 54 0 ;
COMPONENTS 17 ;
    - p0_table\[0\].u_ram fakeram7_64x28 + FIRM ( 2160 140070 ) FN + HALO 2000 2000 2000 2000 ;
    - p0_table\[1\].u_ram fakeram7_64x28 + FIRM ( 2160 131970 ) FN + HALO 2000 2000 2000 2000 ;
    - p0_table\[2\].u_ram fakeram7_64x28 + FIRM ( 2160 123870 ) FN + HALO 2000 2000 2000 2000 ;
    - p0_table\[3\].u_ram fakeram7_64x28 + FIRM ( 2160 115770 ) FN + HALO 2000 2000 2000 2000 ;
    - p0_table\[4\].u_ram fakeram7_64x28 + FIRM ( 2160 107670 ) FN + HALO 2000 2000 2000 2000 ;
    - p0_table\[5\].u_ram fakeram7_64x28 + FIRM ( 2160 99570 ) FN + HALO 2000 2000 2000 2000 ;
    - p1_table\[2\].u_ram fakeram7_256x32 + FIRM ( 2160 2160 ) FN + HALO 2000 2000 2000 2000 ;
    - p1_table\[0\].u_ram fakeram7_256x32 + FIRM ( 40770 97200 ) N + HALO 2000 2000 2000 2000 ;
    - p1_table\[1\].u_ram fakeram7_256x32 + FIRM ( 40770 40770 ) N + HALO 2000 2000 2000 2000 ;
    - bitmap_a fakeram_256x64 + FIRM ( 70200 2160 ) FN + HALO 2000 2000 2000 2000 ;
    - bitmap_b fakeram_256x64 + FIRM ( 110160 2160 ) N + HALO 2000 2000 2000 2000 ;
    - p2_table fakeram_256x128 + FIRM ( 150120 20250 ) N ;
    - p3_table fakeram_256x128 + FIRM ( 190080 20250 ) N + HALO 2000 2000 2000 2000 ;
    - core_flop SDFHx1_ASAP7_75t_R + PLACED ( 60048 2160 ) N ;
    - fabric_flop SDFHx1_ASAP7_75t_R + PLACED ( 62046 2160 ) N ;
    - clk_buffer BUFx4_ASAP7_75t_R + PLACED ( 58050 2160 ) N ;
    - hclk_buffer BUFx4_ASAP7_75t_R + PLACED ( 100008 146070 ) FS ;
END COMPONENTS
PINS 6 ;
    - lookup_valid + NET lookup_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 220308 74000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 110000 12 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 110000 148488 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 66000 12 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 150000 12 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -800 -800 ) ( 800 800 )
        + FIXED ( 20000 74000 ) N ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( clk_buffer A ) + USE CLOCK ;
    - clk_leaf ( clk_buffer Y ) ( core_flop CLK ) + USE CLOCK ;
    - hclk ( PIN hclk ) ( hclk_buffer A ) + USE CLOCK ;
    - hclk_leaf ( hclk_buffer Y ) ( fabric_flop CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( core_flop SI ) + USE SIGNAL ;
    - core_flop_scan ( core_flop QN ) ( fabric_flop SI ) + USE SIGNAL ;
    - scan_out[0] ( fabric_flop QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
