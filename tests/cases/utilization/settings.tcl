# ----------------------------------------------------------------------------
# settings.tcl  Settings of the over-packed utilization case
# ----------------------------------------------------------------------------

set CORE_UTILIZATION  58
set TAP_CELL_NAME     TAPCELL_ASAP7_75t_R
