# ----------------------------------------------------------------------------
# settings.tcl  Settings of the flat timing case
# ----------------------------------------------------------------------------

# No macros: the partition is read from its netlist
set MACRO_LEFS      {}
set MACRO_LIBS_SLOW {}
set MACRO_LIBS_FAST {}
