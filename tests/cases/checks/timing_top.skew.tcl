# Scheduled offsets of the small case's top, in ps

set clock_offsets {}

lappend clock_offsets [dict create \
  sinks {capture} \
  slow 55 \
  fast 25 \
  reason {Two buffers on its branch.}]
