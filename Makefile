# every result is rebuilt from committed files into build/
BUILD ?= build
THREADS ?= 4

.PHONY: all lint bench model signoff clean

all: bench

include tools/tools.mk
-include tb/bench.mk
-include model/model.mk
-include flow/rsb_slice.mk
-include flow/acrux_rsb.mk

clean:
	rm -rf $(BUILD)/*
