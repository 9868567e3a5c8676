# TIMER FOR THE PROJECT'S OWN CHECKS
LAYPNR ?= /usr/local/bin/laypnr

# laypnr reads OpenROAD's Tcl and times the flat top with its eight slices in about half a minute a
# session, where sta takes minutes.
timer_run = $(LAYPNR) -exit -no_init -threads 4
