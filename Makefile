# Ruapehu-FFM build: the slice and the top through ORFS

NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

.DEFAULT_GOAL := all
.PHONY: all FORCE
FORCE:

include flow/ffm_slice/level.mk
ifneq ($(wildcard flow/ffm_top/level.mk),)
include flow/ffm_top/level.mk
endif
include flow/ci.mk
ifneq ($(wildcard flow/checks.mk),)
include flow/checks.mk
endif
include flow/eco.mk
include flow/signoff.mk
include flow/handoff.mk
