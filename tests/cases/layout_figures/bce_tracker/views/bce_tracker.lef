# ---------------------------------------------------------------------------
# bce_tracker.lef
# Outline of the tracker for the top's test layout
# ---------------------------------------------------------------------------
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO bce_tracker
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 24 BY 10 ;
END bce_tracker

END LIBRARY
