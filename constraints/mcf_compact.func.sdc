# The compact derivative in functional mode: the 1.0 constraints.
source [file join [file dirname [info script]] mcf.func.sdc]
