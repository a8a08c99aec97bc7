# Bad case for scripts/def_split_short_ends.py: no NETS section; exit 2.
VERSION 5.8 ;
DESIGN cni_rx ;
UNITS DISTANCE MICRONS 1000 ;
END DESIGN
