# A speed grade builds with the part's own rules, in a folder of its own: 'make TARGET-900' makes TARGET for the
# 900 MHz grade, whose settings and own targets stand in flow/grade_900.mk.
ifeq ($(GRADE),)
%-900:
	$(MAKE) --no-print-directory BUILD=$(BUILD)/grade_900 GRADE=900 grade-designs
	$(MAKE) --no-print-directory BUILD=$(BUILD)/grade_900 GRADE=900 $@
else
include flow/grade_$(GRADE).mk
endif
