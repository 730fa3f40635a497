# Scheduled offsets of the small case's block, in ps

set clock_offsets {}

lappend clock_offsets [dict create \
  sinks {stage} \
  slow 100 \
  fast 45 \
  reason {Four buffers on its branch.}]
