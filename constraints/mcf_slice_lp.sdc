# The low-power derivative runs at 1.0 GHz on the compact constraints.
source [file join [file dirname [info script]] mcf_slice_compact.sdc]
