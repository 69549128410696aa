# Kit update's cell bars

# Bar the banned cells before the floorplan's timing repair; the later
# stages bar them themselves
set_dont_use $::env(DONT_USE_CELLS)
