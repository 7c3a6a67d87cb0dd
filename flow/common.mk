# settings that both levels share

# one tap and end cap master at both levels, since a level's well check counts as taps only the masters that its
# own layout places, and the top's wells include the slices'
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R


# spare cells, whose settings the project's checks read too
include $(dir $(lastword $(MAKEFILE_LIST)))spares.mk
