# The compact derivative runs at 1.0 GHz on the 1.0 constraints.
source [file join [file dirname [info script]] mcf_slice.sdc]
