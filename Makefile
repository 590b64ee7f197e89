# mirano-mce build

include tools/tools.mk
-include model/model.mk
-include tb/tb.mk
-include flow/flow.mk
-include signoff/signoff.mk

.PHONY: all
all: synth
