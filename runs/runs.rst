=================================================================================================================
Run  Level       Stage      WNS (ps)               TNS (ps)  Hold (ps)  Overflow  DRC  Area (um2, cells + macros)
=================================================================================================================
r01  fxt_member  placement  core +23.5, rx +395.2  0         not read                  4,517 + 2,107
r02  fxt_member  placement  core +22.0, rx +366.8  0         -7.3                      4,527 + 2,107
r02  gimli_fxt   placement  core +62.9, rx +472.8  0         -6.3                      4,065 + 55,937
===  ==========  =========  =====================  ========  =========  ========  ===  ==========================

The testbench and sign-off runs that decided something are recorded too:
r03 (first runs of the testbench), r04 (mutation check baseline), r06
(four-state simulation after reset) and r07 (scan shift through every
chain).
