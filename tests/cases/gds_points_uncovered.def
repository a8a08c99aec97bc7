# Bad case for scripts/gds_points.py --def: one wire ends in a 3 nm segment
# with no extension at the die's lower left corner, where the GDS has no M7;
# the check must exit 1.
VERSION 5.8 ;
DESIGN cni_rx ;
UNITS DISTANCE MICRONS 1000 ;
NETS 1 ;
    - bad_end ( PIN bad_end ) + USE SIGNAL
      + ROUTED M7 ( 200 100 ) ( 103 * ) ( 100 * 0 ) ;
END NETS
END DESIGN
