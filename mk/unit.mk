# Unit test of the ring station and the core configuration

UNIT_WORK    ?= $(CURDIR)/build/unit
UNIT_SOURCES  = rtl/bti_sync.sv \
                rtl/bti_reset_sync.sv \
                rtl/bti_ring_station.sv \
                rtl/bti_config.sv \
                tb/unit/ring_config_tb.sv

.PHONY: unit

# Build and run the test, then fail unless it reports no failure. The test leaves the
# configuration's full_reset output open.
unit:
	@mkdir -p $(UNIT_WORK)
	verilator --binary --timing -j 1 --build-jobs 1 --timescale 1ns/1ps --no-sched-zero-delay -Wno-PINMISSING \
	  --top-module ring_config_tb -Mdir $(UNIT_WORK)/ring_config $(UNIT_SOURCES)
	$(UNIT_WORK)/ring_config/Vring_config_tb | tee $(UNIT_WORK)/ring_config.txt
	@grep -Eq '^[0-9]+ passed, 0 failed$$' $(UNIT_WORK)/ring_config.txt
