# Scheduled clock offsets of brc_top against the balanced arrival, in ps

# Each entry names its sinks, its offset at the slow and at the fast corner
# and its reason. A sink is a macro's clock pin (INSTANCE/PIN) or a register,
# whose name stands for all its bits, and * is the only wildcard. A negative
# offset is early, built as a tap from an earlier level of the tree, and a
# positive one is late, built from delay cells on the leaf net. Both run about
# 0.55 times as long at the fast corner as at the slow one, which gives each
# fast value from its slow one.
#
# Every value here is a first estimate, to be replaced by figures from placed
# timing.
#
# The memories hold their inputs 50 ps after the clock at every corner. At
# the fast corner a register's clock to output is about 40 ps, and with the
# 10 ps hold uncertainty and the derates on the tree a balanced clock leaves
# about 35 ps of hold to make up at each macro input. An early clock of 44 ps
# at the fast corner covers that, which is 80 ps at the slow corner. The
# macros' inputs give those 80 ps up from their setup, and the registers that
# drive them stand next to the macros.

set clock_offsets {}

# Skew buffers
lappend clock_offsets [dict create \
  sinks {u_align*.u_skew_ram_*.u_macro/rclk} \
  slow -80 \
  fast -44 \
  reason {The read, the half-word select and the two-band sum close in one cycle into the output register after the macro's 218 ps read, and the read address and enable need the macro's hold.}]

lappend clock_offsets [dict create \
  sinks {u_align*.u_skew_ram_*.u_macro/wclk} \
  slow -80 \
  fast -44 \
  reason {The write word, address and enable need the macro's hold.}]

# Coefficient memories
lappend clock_offsets [dict create \
  sinks {u_coef_ram*.u_macro/clk} \
  slow -80 \
  fast -44 \
  reason {The 256 write data bits and the address need the macro's hold, and the read word gains time on its way to the set loader.}]

# Correlation memories
lappend clock_offsets [dict create \
  sinks {u_corr.u_corr_ram*.u_macro/clk} \
  slow -80 \
  fast -44 \
  reason {The write data from the holding register and the address need the macro's hold.}]

# Correlator accumulators
lappend clock_offsets [dict create \
  sinks {u_corr.accumulator} \
  slow 40 \
  fast 22 \
  reason {The path in adds two registered products to the accumulator in one cycle, while the path out passes only the window shift into the holding register.}]

lappend clock_offsets [dict create \
  sinks {u_corr.tone_phase} \
  slow -40 \
  fast -22 \
  reason {The path out selects one of the 16 tone accumulators and adds its step before the phase register, while the path in is one add.}]

# Trim loop
lappend clock_offsets [dict create \
  sinks {u_trim_loop.partial} \
  slow 50 \
  fast 28 \
  reason {The path into the multiplier's accumulator forms the difference to the reference, negates it on the last step and adds it in one cycle, while the path out is one 29-bit add with saturation.}]
