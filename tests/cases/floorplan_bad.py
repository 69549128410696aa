#!/usr/bin/env python3
"""Bad placement for the floorplan check: writes a small DEF that breaks every section."""

import sys

DEF = """\
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bti ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1800 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - cache_ram fakeram_256x64 + FIXED ( 20000 20000 ) W ;
    - queue_ram fakeregfile_32x46 + FIXED ( 70000 60000 ) N ;
    - flop_a SDFHx1_ASAP7_75t_L + PLACED ( 60000 1080 ) N ;
    - flop_b SDFHx1_ASAP7_75t_L + PLACED ( 62160 1080 ) N ;
END COMPONENTS
PINS 4 ;
    - dispatch_data[0] + NET dispatch_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -50 ) ( 12 50 )
      + FIXED ( 30012 99950 ) S ;
    - dispatch_data[1] + NET dispatch_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -50 ) ( 12 50 )
      + FIXED ( 20012 99950 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M9 ( -20 -50 ) ( 20 50 )
      + FIXED ( 50036 99950 ) S ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -50 ) ( 12 50 )
      + FIXED ( 50012 50 ) N ;
END PINS
NETS 5 ;
    - dispatch_data[0] ( PIN dispatch_data[0] ) ( flop_a QN ) ;
    - dispatch_data[1] ( PIN dispatch_data[1] ) ( flop_b QN )
      + ROUTED M8 ( 1000 1000 ) ( 5000 1000 ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) ;
    - chain_break ( flop_b SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ;
END NETS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 70000 60500 ) ( 76000 60500 )
      NEW M6 288 + SHAPE STRIPE ( 10000 90000 ) ( 40000 90000 ) ;
    - VSS ( * VSS ) + USE GROUND ;
END SPECIALNETS
END DESIGN
"""

# Write the DEF to the path given
with open(sys.argv[1], "w") as out:
    out.write(DEF)
print(f"floorplan_bad: wrote {sys.argv[1]}")
