# ----------------------------------------------------------------------------
# settings.tcl  Scan settings of the broken chain case
# ----------------------------------------------------------------------------

set SCAN_FLOP_PATTERN  SDFH*
set SCAN_IN_PIN        SI
set SCAN_OUT_PIN       QN
