# CROSSTALK
# laypnr's repairs also buffer nets against crosstalk, which no limit of the project asks for. At the
# top they added 3,600 buffers on the wires over the slices and overflowed the global routes, so
# these cures are off. The database keeps the setting for the later steps.
set_signoff_parts -noise_cures 0
