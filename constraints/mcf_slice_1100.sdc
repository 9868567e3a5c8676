# The 1.1 GHz grade: the core clock at 909 ps, everything else as in the 1.0 constraints.
set clock_period 909
source [file join [file dirname [info script]] mcf_slice.sdc]
