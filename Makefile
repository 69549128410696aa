# Vanuatu-BTI

.PHONY: all test model

all: ci

test: ci

model:
	$(MAKE) -C protocol model

include $(sort $(wildcard tools/*.mk))
include $(sort $(wildcard mk/*.mk))
