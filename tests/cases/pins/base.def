VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pins_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 30000 ) ;
PINS 12 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -19984 -144 ) ( 16 144 )
        + FIXED ( 19984 28800 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 10020 42 ) N ;
    - ret_data[0] + NET ret_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 12036 42 ) N ;
    - ret_data[1] + NET ret_data[1] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 12132 42 ) N ;
    - disp_data[0] + NET disp_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 5016 ) N ;
    - disp_data[1] + NET disp_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + PLACED ( 42 5112 ) N ;
    - fab_out[0] + NET fab_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 19958 5016 ) N ;
    - fab_out[1] + NET fab_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 19958 5112 ) N ;
    - opnd_data0[0] + NET opnd_data0[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 4020 29958 ) N ;
    - opnd_data0[1] + NET opnd_data0[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 4116 29958 ) N ;
    - res_data[0] + NET res_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 15012 29958 ) FS ;
    - res_valid + NET res_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 15108 29958 ) N ;
END PINS
END DESIGN
