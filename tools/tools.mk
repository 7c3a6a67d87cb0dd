# commands of the installed tools, used by the rest of the makefiles through these variables
SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck
