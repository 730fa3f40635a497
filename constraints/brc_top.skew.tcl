# Scheduled clock offsets of brc_top against the balanced arrival, in ps

# Each entry names its sinks, its offset at the slow and at the fast corner
# and its reason. A sink is a macro's clock pin (INSTANCE/PIN) or a register,
# whose name stands for all its bits, and * is the only wildcard. A negative
# offset is early, built as a tap from an earlier level of the tree, and a
# positive one is late, built from delay cells on the leaf net. On the
# placed top's tree an early tap runs 0.62 to 0.67 times as long at the fast
# corner as at the slow one, and a delay cell about 0.55 times.
#
# The memories hold their inputs 50 ps after the clock at every corner. On
# the placed top with a balanced clock, the fast corner left 5 to 35 ps of
# hold to make up at the memories' inputs, the most at the skew buffers of
# channel 0 and the coefficient memories of channels 2 and 3. An early clock
# of 44 ps at the fast corner covers the worst with 10 ps to spare, which is
# 70 ps at the slow corner on the tree's taps. The memories' inputs keep at
# least 90 ps of setup with it at the slow corner.
#
# The correlator's tone phase registers need no offset: the paths out of
# them meet setup by 47 ps at the slow corner on a balanced clock. The late
# offsets of the accumulators and of the trim loop are the first estimates.

set clock_offsets {}

# Skew buffers
lappend clock_offsets [dict create \
  sinks {u_align*.u_skew_ram_*.u_macro/rclk} \
  slow -70 \
  fast -44 \
  reason {The read, the half-word select and the two-band sum close in one cycle into the output register after the macro's 218 ps read, and the read address and enable need the macro's hold.}]

lappend clock_offsets [dict create \
  sinks {u_align*.u_skew_ram_*.u_macro/wclk} \
  slow -70 \
  fast -44 \
  reason {The write word, address and enable need the macro's hold.}]

# Coefficient memories
lappend clock_offsets [dict create \
  sinks {u_coef_ram*.u_macro/clk} \
  slow -70 \
  fast -44 \
  reason {The 256 write data bits and the address need the macro's hold, and the read word gains time on its way to the set loader.}]

# Correlation memories
lappend clock_offsets [dict create \
  sinks {u_corr.u_corr_ram*.u_macro/clk} \
  slow -70 \
  fast -44 \
  reason {The write data from the holding register and the address need the macro's hold.}]

# Correlator accumulators
lappend clock_offsets [dict create \
  sinks {u_corr.accumulator} \
  slow 40 \
  fast 22 \
  reason {The path in adds two registered products to the accumulator in one cycle, while the path out passes only the window shift into the holding register.}]

# Trim loop
lappend clock_offsets [dict create \
  sinks {u_trim_loop.partial} \
  slow 50 \
  fast 28 \
  reason {The path into the multiplier's accumulator forms the difference to the reference, negates it on the last step and adds it in one cycle, while the path out is one 29-bit add with saturation.}]
