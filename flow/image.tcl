# -----------------------------------------------------------------------------
# image.tcl  DEF of a placed level for the layout picture
# -----------------------------------------------------------------------------

read_db $::env(FXT_ODB)
write_def $::env(FXT_DEF)
