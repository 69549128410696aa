# Vanuatu-BTI

.PHONY: all test model

all: test

model:
	$(MAKE) -C protocol model

include $(sort $(wildcard tools/*.mk))
include $(sort $(wildcard mk/*.mk))
