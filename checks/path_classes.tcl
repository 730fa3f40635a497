# Classes of the lane's and the top's timing paths, for checks/grade_paths.tcl

# A path takes the first class whose start and end patterns it matches, and
# an empty pattern matches anything. Each end of a path is named PART KIND
# NAME. PART is lane or top. KIND is port, pin (a lane's pin where the lane
# is timed by its view), reg, gate (a clock gate's enable) or macro. NAME is
# the port, or the cell without the synthesis suffix and its pin, with a
# macro's pins named without their bit.

# Scan chains and scan enable, shift mode only
path_class "scan chains" {} {^\S+ reg \S+/SI$}
path_class "scan chains" {port scan_in} {}
path_class "scan chains" {} {port scan_out}
path_class "scan chains" {port scan_en} {}

# Reset pins, each bounded like a crossing
path_class "reset pins" {port (core_rst_n|adc_rst_n)} {}

# ADC inputs into the FIFO's capture register
path_class "ADC inputs" {port adc_data} {}

# The lane's own port budgets, 320 ps inside the lane
path_class "lane inputs from the top" {^lane port (coef_|trim_|ctl_)} {}
path_class "lane outputs to the top" {} {^lane port (smp_|sts_)}

# Lane and top across the lanes' pins
path_class "coefficients and gains into the lanes" {^top \S+ u_coef_loader\.} {^lane }
path_class "NCO settings and controls into the lanes" {^top } {^lane }
path_class "lane samples into the top" {^lane } {^top reg lane_pair}
path_class "lane status into the top" {^lane } {^top }

# NCO accumulator, paths in and out and its own loop
path_class "NCO accumulator" {^lane reg u_mixer\.accumulator} {}
path_class "NCO accumulator" {} {^lane reg u_mixer\.accumulator}

# Lane datapath
path_class "crossover FIR" {} {^lane (reg|gate) u_fir\.}
path_class "half-band" {} {^lane reg u_halfband\.}
path_class "NCO mixer and trim" {} {^lane (reg|gate) u_(mixer|trim)\.}
path_class "lane FIFO and control" {} {^lane (reg|gate) (u_fifo\.|u_core_reset_sync|u_adc_reset_sync|quarter|sample_count|smp_valid)}

# Configuration stream and channel outputs
path_class "configuration inputs" {^top port (cfg_in_data|cfg_in_valid|cfg_out_ready)} {}
path_class "configuration outputs" {} {^top port (cfg_in_ready|cfg_out_data|cfg_out_valid)}
path_class "channel outputs" {} {^top port out_(data|valid)}

# Skew buffers
# The read, the half-word select and the two-band sum into the output
# register, which the read clock's early offset serves, and the read's
# address and enable into the macro, which it costs
path_class "skew-buffer read into the output register" {} {^top reg u_align\d\.out_data}
path_class "skew-buffer read address and enable" {} {^top macro u_align\d\.u_skew_ram_\w+\.u_macro/r}
path_class "skew-buffer read address and enable" {} {^top gate u_align\d\.u_skew_ram_\w+\.u_read_gate}
path_class "skew-buffer read into the correlator" {} {^top reg u_corr\.sample}
path_class "skew-buffer writes" {} {^top macro u_align\d\.u_skew_ram_\w+\.u_macro/w}
path_class "skew-buffer writes" {} {^top gate u_align\d\.u_skew_ram_\w+\.u_write_gate}
path_class "lane pairs into the skew buffers" {} {^top reg (lane_|u_align\d\.)}

# Accumulators and the trim loop
path_class "correlator accumulators" {^top reg u_corr\.accumulator} {}
path_class "correlator accumulators" {} {^top reg u_corr\.accumulator}
path_class "correlator tone phases" {^top reg u_corr\.tone_phase} {}
path_class "correlator tone phases" {} {^top reg u_corr\.tone_phase}
path_class "trim loop" {} {^top reg u_trim_loop\.}
path_class "trim loop" {^top reg u_trim_loop\.} {}

# Coefficient loader and its memories
path_class "coefficient loader" {} {^top (reg|gate|macro) u_coef_(loader|ram)}
path_class "coefficient loader" {^top macro u_coef_ram} {}

# The rest of the top
path_class "correlator" {} {^top (reg|gate|macro) u_corr\.}
path_class "configuration and status registers" {} {^top (reg|gate) u_(cfg|status)\.}
path_class "top reset" {} {^top reg u_core_reset_sync}

# Selections
# The paths into and out of three scheduled offsets' sinks, which the
# offsets trade against each other, and the one-cycle loops, which no offset
# moves
path_selection "skew-buffer read, paths in" outside {u_align\d\.u_skew_ram_\w+\.u_macro/r\w+_in.*}
path_selection "skew-buffer read, paths out" {u_align\d\.u_skew_ram_\w+\.u_macro/rclk} outside
path_selection "NCO accumulator, paths in" outside {u_mixer\.accumulator\[.*}
path_selection "NCO accumulator, paths out" {u_mixer\.accumulator\[.*} outside
path_selection "NCO accumulator, own loop" {u_mixer\.accumulator\[.*} {u_mixer\.accumulator\[.*}
path_selection "trim loop partial sums, paths in" outside {u_trim_loop\.partial\[.*}
path_selection "trim loop partial sums, paths out" {u_trim_loop\.partial\[.*} outside
path_selection "trim loop partial sums, own loop" {u_trim_loop\.partial\[.*} {u_trim_loop\.partial\[.*}
path_selection "correlator accumulators, own loop" {u_corr\.accumulator\[.*} {u_corr\.accumulator\[.*}
path_selection "correlator tone phases, own loop" {u_corr\.tone_phase\[.*} {u_corr\.tone_phase\[.*}
