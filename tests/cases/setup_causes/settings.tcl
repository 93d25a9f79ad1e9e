# ----------------------------------------------------------------------------
# settings.tcl  Settings of the setup causes case
# ----------------------------------------------------------------------------

set MACRO_LEFS      {}
set MACRO_LIBS_SLOW {}
set MACRO_LIBS_FAST {}
