# -----------------------------------------------------------------------------
# supplies.tcl  Supply pins of cells added by repair
# -----------------------------------------------------------------------------

# Buffers from repair_design and the port buffers arrive after the grid was
# built, so their supply pins are joined to the grid's nets here rather than
# at the final report.
global_connect
