# Bad case for scripts/def_split_short_ends.py: a short end segment with no
# extension whose statement has a MASK next to it, which the script does not
# rewrite; it must exit 1.
VERSION 5.8 ;
DESIGN cni_rx ;
UNITS DISTANCE MICRONS 1000 ;
NETS 1 ;
    - masked ( PIN masked ) + USE SIGNAL
      + ROUTED M2 ( 1000 900 ) ( 2000 * ) MASK 1 ( 2003 * 0 ) ;
END NETS
END DESIGN
