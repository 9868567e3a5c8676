# The 1.1 GHz grade in functional mode: the core clock at 909 ps, everything else as in 1.0.
set clock_period 909
source [file join [file dirname [info script]] mcf.func.sdc]
source [file join [file dirname [info script]] mcf_1100.crossings.sdc]
