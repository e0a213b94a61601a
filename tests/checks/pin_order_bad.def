# Pin order input whose tp_valid lies 41.8 um inside the east edge. pin_order.py must fail on it.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tsp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2192160 1107540 ) ;
PINS 3 ;
    - afe_cfg + NET afe_cfg + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 569940 ) N ;
    - tp_valid + NET tp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2150000 748020 ) N ;
    - tp_kind + NET tp_kind + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2191800 750540 ) N ;
END PINS
END DESIGN
