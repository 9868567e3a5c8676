# The low-power derivative in functional mode: the compact constraints.
source [file join [file dirname [info script]] mcf_slice_compact.func.sdc]
