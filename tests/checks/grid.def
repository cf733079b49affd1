VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bfc_pipe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 10800 ) ;
VIAS 1 ;
    - via5_6_120_288_1_2_58_322 + VIARULE M6_M5widePWR1p152 + CUTSIZE 24 288  + LAYERS M5 V5 M6  + CUTSPACING 34 34  + ENCLOSURE 19 0 0 0  + ROWCOL 1 2  ;
END VIAS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 20520 1080 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 1620 ) ( 20520 1620 )
      NEW M5 120 + SHAPE STRIPE ( 5400 1080 ) ( 5400 9720 )
      NEW M6 288 + SHAPE STRIPE ( 1080 8640 ) ( 20520 8640 )
      NEW M1 0 + SHAPE STRIPE ( 5400 1080 ) VIA12
      NEW M1 0 + SHAPE STRIPE ( 5400 1620 ) VIA12
      NEW M5 0 + SHAPE STRIPE ( 5400 8640 ) via5_6_120_288_1_2_58_322 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1350 ) ( 20520 1350 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 1890 ) ( 20520 1890 )
      NEW M5 120 + SHAPE STRIPE ( 16200 1080 ) ( 16200 9720 )
      NEW M6 288 + SHAPE STRIPE ( 1080 7560 ) ( 20520 7560 )
      NEW M1 0 + SHAPE STRIPE ( 16200 1350 ) VIA12
      NEW M1 0 + SHAPE STRIPE ( 16200 1890 ) VIA12
      NEW M5 0 + SHAPE STRIPE ( 16200 7560 ) via5_6_120_288_1_2_58_322 ;
END SPECIALNETS
END DESIGN
