Wetaskiwin-BRC integration notes
================================

These notes are for the chip team that places Wetaskiwin-BRC. The ports,
registers and reset behaviour are in *Wetaskiwin-BRC interface*, and the
function, floorplan and clocking in *Wetaskiwin-BRC plan*.

Block outline and pins
----------------------

The block is an L, 327.024 um wide and 291.6 um high, with a notch of
155.52 x 153.36 um at its southeast corner for the acquisition trigger. The
ADC buses enter on the west edge in lane order, lane 0 at the north end. The
channel outputs leave on the east edge above the notch, beside the skew
buffers of their channel. The configuration streams, the clocks, the core
reset and the scan ports are on the north edge, with ``core_clk`` at the
joint of the lane array and the macro arm. No pin is on the notch's edges.
Signals route on M1 to M7, and M8 and M9 carry the supply mesh, which the
chip's bumps feed from above. The IR analysis assumes supply bumps on a
34.56 um checkerboard whose east column stands over the skew buffers and
whose north row crosses the north pair. The chip's bump map must match it,
since the skew buffers draw the densest current of the block. The feed
points are listed under ``[power]`` in the top's sign-off configuration.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - relation
   * - ``core_clk``
     - 1.0625 GHz
     - from the chip PLL
   * - ``adc_clk0`` to ``adc_clk7``
     - 531.25 MHz
     - from each band's ADC interface, asynchronous to ``core_clk`` and to each other
   * - ``scan_clk``
     - 100 MHz
     - from the tester, used while ``scan_mode`` is 1

``scan_mode`` must be static in functional operation, because it selects
every clock of the block. Each reset must be held for at least 8 cycles of
its own clock, and each domain can be reset alone. The reset pins go through
two-stage synchronizers inside the block.

Timing budgets at the pins
--------------------------

The budgets count from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - ports
     - budget
   * - ``adc_data*``
     - data arrive at most 850 ps after their own ``adc_clk`` edge
   * - ``cfg_*``
     - 520 ps in each direction, since the control fabric is across the die
   * - ``out_data*``, ``out_valid*``
     - valid at most 375 ps before the receiving edge, 10 fF load

Bring-up sequence
-----------------

1. Release ``core_rst_n`` and the eight ``adc_rst_n`` pins with the clocks
   running.
2. Write the coefficient sets of each channel into its coefficient RAM
   (eight slices per set, in order), then each channel's ``CH_SET``.
3. Write each lane's ``LN_NCO_STEP``, then ``LN_ALIGN`` and ``LN_NCO_PHASE``.
   ``out_valid`` of a channel rises 192 cycles after the last of these
   writes once both its lanes run.
4. Write the pilot tones' steps and ``CORR_CTRL``, then ``CH_REF``,
   ``LOOP_GAIN``, ``LOOP_THRESH`` and ``CH_LOOP`` to close the trim loops.

After a lane restarts (an ADC reset or a FIFO underflow), its channel's
``out_valid`` stays low until ``LN_ALIGN`` and ``LN_NCO_PHASE`` of that lane
are written again. The host finds the new values from the correlator: the
slope of the phase across the pilot tones gives the whole-cycle error and the
intercept the carrier phase. ``LN_START`` gives the core cycle at which the
lane's first sample was read, for trigger timestamps. The latency from that
read to the channel output is 18 core cycles plus the programmed alignment,
with the filters' group delay left out.

Hand-off views
--------------

``make handoff`` builds the views of both levels from a clean checkout: the
GDS, the LEF abstract of the lane, the lane's Liberty views at the slow,
typical and fast corners, the routed netlists and SPEF, and the SDC of each
mode. The kit's SRAMs have no GDS and stand as black boxes in the GDS.

Spare cells
-----------

Each lane and the top carry spare cells for metal-only changes, about 1% of
their logic cells at placement (176 in each lane and 416 in the top, run
15). They stand in clusters on a regular grid, each of two NAND2x1, two
NOR2x1, an INVx1, an INVx2, a BUFx2 and an SDFHx1, with its own TIEHIx1 and
TIELOx1. The NAND2 inputs are tied high and all other inputs low, the
flop's clock included, and the outputs are open. The spare flops are on no
scan chain. Placement writes each spare's instance, cell and place to
``build/brc_lane/place.spares.txt`` and ``build/brc_top/place.spares.txt``.
The instances are named ``spare_<cluster>_<kind>``, so the routed DEF gives
their final places.
