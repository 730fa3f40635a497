# Scheduled clock offsets of brc_lane against the balanced arrival, in ps

# Each entry names its sinks, its offset at the slow and at the fast corner
# and its reason. A sink is a register, whose name stands for all its bits,
# and * is the only wildcard. A negative offset is early, built as a tap from
# an earlier level of the tree. It runs about 0.55 times as long at the fast
# corner as at the slow one, which gives each fast value from its slow one.
#
# Every value here is a first estimate, to be replaced by figures from placed
# timing.

set clock_offsets {}

# NCO accumulator
lappend clock_offsets [dict create \
  sinks {u_mixer.accumulator} \
  slow -30 \
  fast -17 \
  reason {The path out adds the phase offset, the step and the accumulator before the phase register, one operand more than the path in.}]
