// Failing input of make cycle-count-fail
//
// Listed among the bench files ahead of the probe, this binds the probe's tag port to the low
// position macro of way 0 (a bti_sram_256x64 with the same port names) in place of the tag
// macro. That macro is idle in the sweep and in every fill read, so the cycle count must fail.

`define CC_TAGS dut.core.cache.ways[0].low
