# ------------------------------------------------------------------
# pins_restore_east.def    Top pins, restore on the east edge
# ------------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rtm_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 80000 ) ;
PINS 15 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -50000 -144 ) ( 50000 144 )
        + FIXED ( 50000 40000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -72 ) ( 12 72 )
        + PLACED ( 50000 79928 ) N ;
    - wf_in_data[0] + NET wf_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -72 -12 ) ( 72 12 )
        + PLACED ( 72 30000 ) N ;
    - wf_in_data[1] + NET wf_in_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -72 -12 ) ( 72 12 )
        + PLACED ( 72 31000 ) N ;
    - wf_in_data[2] + NET wf_in_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -72 -12 ) ( 72 12 )
        + PLACED ( 72 32000 ) N ;
    - wf_in_data[3] + NET wf_in_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -72 -12 ) ( 72 12 )
        + PLACED ( 72 33000 ) N ;
    - restore_in_valid + NET restore_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -72 -12 ) ( 72 12 )
        + PLACED ( 99928 40000 ) N ;
    - restore_in_data[0] + NET restore_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -72 -12 ) ( 72 12 )
        + PLACED ( 99928 41000 ) N ;
    - restore_in_data[1] + NET restore_in_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -72 -12 ) ( 72 12 )
        + PLACED ( 99928 42000 ) N ;
    - wf_out_data[0] + NET wf_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -72 -12 ) ( 72 12 )
        + PLACED ( 99928 30000 ) N ;
    - wf_out_data[1] + NET wf_out_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -72 -12 ) ( 72 12 )
        + PLACED ( 99928 31000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -72 ) ( 12 72 )
        + PLACED ( 20000 79928 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -72 ) ( 12 72 )
        + PLACED ( 21000 79928 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -72 ) ( 12 72 )
        + PLACED ( 20000 72 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -72 ) ( 12 72 )
        + PLACED ( 22000 79928 ) N ;
END PINS
END DESIGN
