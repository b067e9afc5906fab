# Floorplan that breaks the macro row, pin side and keep-out targets
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sbuf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 241596 173880 ) ;
COMPONENTS 11 ;
    - u_banks.u_bank0.u_macro fakeram_256x128 + FIXED ( 12198 2160 ) N ;
    - u_banks.u_bank1.u_macro fakeram_256x128 + FIXED ( 28918 2160 ) FN ;
    - u_banks.u_bank2.u_macro fakeram_256x128 + FIXED ( 45000 2160 ) W ;
    - u_banks.u_bank3.u_macro fakeram_256x128 + FIXED ( 72358 2160 ) FN ;
    - u_banks.u_bank4.u_macro fakeram_256x128 + FIXED ( 99078 2160 ) N ;
    - u_banks.u_bank5.u_macro fakeram_256x128 + FIXED ( 131798 2160 ) FN ;
    - u_banks.u_bank6.u_macro fakeram_256x128 + FIXED ( 158518 2160 ) N ;
    - u_banks.u_bank7.u_macro fakeram_256x128 + FIXED ( 175238 20160 ) FN ;
    - u_spill.u_fill0.u_macro fakeram_256x128 + FIXED ( 201958 2160 ) N ;
    - u_spill.u_fill1.u_macro fakeram_256x128 + FIXED ( 218678 2160 ) FN ;
    - u_index.u_macro fakeram_256x64 + FIXED ( 112000 90000 ) N ;
END COMPONENTS
PINS 4 ;
    - axi_awaddr[0] + NET axi_awaddr[0] + DIRECTION OUTPUT + USE SIGNAL
        + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 100000 ) N ;
    - ingress0_valid + NET ingress0_valid + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 60000 ) N ;
    - refill0_req_valid + NET refill0_req_valid + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 241596 60000 ) N ;
    - clk_sb + NET clk_sb + DIRECTION INPUT + USE SIGNAL
        + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 30000 0 ) N ;
END PINS
NETS 4 ;
    - axi_awaddr[0] ( PIN axi_awaddr[0] ) ;
    - ingress0_valid ( PIN ingress0_valid ) ;
    - refill0_req_valid ( PIN refill0_req_valid ) ;
    - clk_sb ( PIN clk_sb ) ;
END NETS
END DESIGN
