# Vanuatu-BTI

.PHONY: all test model

all: test

model:
	$(MAKE) -C protocol model

include $(sort $(wildcard mk/*.mk))
include $(sort $(wildcard tools/*.mk))
