Static IR drop
==============

The quad is fed from a checkerboard of VDD and VSS bumps at 50 um pitch
through the top's M9 and M8 straps, and each slice from its own M6 supply pins.
Sign-off analyses each level alone at the virus power: the slice with ideal
supplies at its pins, and the top with ideal supplies across each bump's
footprint at the nominal bump phase. ``scripts/ir_phases.py`` adds the swapped
phase and the stack of the two levels. The limits are 0.6% for the slice and
1.8% for the top at the virus power, and 3% per rail for the stack at 1.25
times the virus power, all of the 0.7 V supply at TT.

Maps
----

``scripts/ir_map.py`` draws the worst drop in each pixel of a sign-off voltage
file (``ir/VDD.voltage.csv`` or ``ir/VSS.voltage.csv`` in the run's folder) and
puts a legend under it: the run, the rail, the worst node, and a colour bar on
which the worst drop is marked. Every map of this set has the same scale, blue
at no drop, green at 1.0% and red at 2.0% of the supply, so that the slice's
0.6% and the top's 1.8% shares both lie on it. White marks where no supply node
lies, which is over the SRAMs, and over the slices in the top's maps. A pixel
is 0.5 um on the slice and 1 um on the top.

.. list-table::
   :header-rows: 1

   * - Map
     - Run
     - Rail
     - Worst drop
     - Worst node
   * - ``slice12_vdd.png``
     - slice-12, sign-off
     - VDD
     - 0.587%
     - ``u_replace.u_plru.u_macro`` (48.3, 84.0) um
   * - ``slice12_vss.png``
     - slice-12, sign-off
     - VSS
     - 0.594%
     - ``u_replace.u_plru.u_macro`` (48.3, 83.6) um
   * - ``top13_vdd.png``
     - top-13, sign-off, nominal phase
     - VDD
     - 1.516%
     - ``u_slice1`` (190.3, 128.9) um
   * - ``top13_vss.png``
     - top-13, sign-off, nominal phase
     - VSS
     - 1.534%
     - ``u_slice2`` (302.7, 128.5) um

These are the maps from before the hot-spot work. They were drawn from the
voltage files of the two sign-off runs, for example::

  python3 scripts/ir_map.py build/signoff/slc_slice/ir/VDD.voltage.csv runs/ir/slice12_vdd.png \
    --supply 0.7 --pixel 0.5 --title "slice-12 sign-off, virus power"
  python3 scripts/ir_map.py build/signoff/slc_quad/ir/VSS.voltage.csv runs/ir/top13_vss.png \
    --supply 0.7 --ground --title "top-13 sign-off, virus power, nominal bump phase"

The maps from after the hot-spot work are made by the same commands on the
sign-off runs that follow it, with that run's name in the title and in the file
name. The older maps in this folder (``slice_*.png`` of run slice-9,
``top_*.png`` of run top-7 and ``top9_*.png`` of run top-9) have no legend and
put red at the level's own share, 0.6% or 1.8%, so their colours do not compare
with this set.

Stacked drop
------------

A slice's drop from its pins adds to the top's drop at those pins.
``scripts/ir_phases.py`` takes the top's worst drop at each bump phase at 1.25
times the virus power and adds the slice's worst drop on the same rail from the
slice's sign-off report (``drop/VDD`` and ``drop/VSS``), scaled by 1.25. The
two worst nodes are not at one place, so the sum is an upper bound. The check
fails above 3%, and when a report or a phase result is missing. With
``--phases-from`` it reads the phase logs of an earlier run in place of a new
analysis and checks them against the top report's total power.

Run top-13 with slice-12, from the phase logs of top-13's own check and the
reports of both sign-off runs, at 1.25 times the virus power::

  openroad -python -exit scripts/ir_phases.py --phases-from build/checks/ir_phases


.. list-table::
   :header-rows: 1

   * - Phase
     - Rail
     - Top
     - Slice
     - Stack
   * - nominal
     - VDD
     - 1.87%
     - 0.73%
     - 2.61%
   * - nominal
     - VSS
     - 1.87%
     - 0.74%
     - 2.61%
   * - swapped
     - VDD
     - 1.87%
     - 0.73%
     - 2.61%
   * - swapped
     - VSS
     - 1.89%
     - 0.74%
     - 2.63%

Swapped VSS peak of runs top-9 and top-13
-----------------------------------------

The script read 2.30% for the swapped VSS phase on run top-9 and 1.89% on run
top-13. Nothing that sets that phase changed between the two runs. The grid
(``flow/top/pdn.tcl``) last changed in commit ``2fdda46``, before top-9's flow
``e9cf675``. The bump feed points (``flow/top/bumps.py``), the floorplan, the
SRAM places and IR power, and the script itself (since commit ``a366944``) are
the same, each slice draws 57.2 mW in both runs, and sign-off's nominal figures
agree (1.517% / 1.534% and 1.516% / 1.534%). What changed is the top's clock
tree stage (commits ``b69d54c``, ``7714cab`` and ``19b33e7``), and with it the
cells placed beside the clock roots.

Top-13's swapped VSS peak is not at a slice. It is at ``delaybuf_29_clk``
(23.17, 70.20) um, on the VSS rail at y = 70.2 um in the 3.4 um gap between the
two stack-distance counter SRAMs. That rail lies on the edge of the upper
SRAM's 1.08 um grid halo and has no via stack to M5 at x = 17.5 or 22.9 um,
where the rails below it have one, so its M1 and M2 from x = 12.1 um to the
east end at 23.8 um hang from the stack at 12.1 um. A 1 mW load at
``delaybuf_29_clk``, analysed alone on top-13's layout, raises that node by
380.5 mV at the nominal phase and by 380.9 mV at the swapped phase. The same load at ``delaybuf_27_clk``, on the next VSS rail
down, raises its node by 0.33 mV. The rail's own drop therefore follows the
few clock buffers at its east end (``delaybuf_29_clk`` and
``clkbuf_0_reg_clk``, 8.3 and 5.1 uW) and does not depend on the bump phase. At
the nominal phase a VSS bump stands at (25, 75) um and the node stays below the
slices' peaks. At the swapped phase the nearest VSS bumps are 45 um away, and
the node becomes the worst. Each uW drawn at the rail's east end adds about
0.07% to the swapped VSS figure.

Top-13 at that node, VSS, 1.25 times the virus power, with the loads analysed
apart:

.. list-table::
   :header-rows: 1

   * - Load
     - Nominal phase
     - Swapped phase
   * - the two counter SRAMs
     - 2.07 mV
     - 4.84 mV
   * - every other instance
     - 7.19 mV
     - 8.39 mV
   * - all
     - 9.25 mV
     - 13.23 mV

Top-9's nominal map (``top9_vss.png``) shows that rail rising from 0.61% at
x = 10 um to 1.40% at x = 23 um. Top-13's sign-off file, drawn the same way,
rises from 0.47% to 1.08%. Other rail ends in the west block differ between
the two maps by up to 0.29% either way, so the cells along such rails moved
between the runs. The extra 0.33% at the virus power is 0.41% at 1.25 times,
and added to top-13's 1.89% it gives 2.30%, top-9's figure. It takes about
6 uW more at the rail's east end, less than one clock buffer there. Top-9's
database and its phase voltage files were not kept, so its cells on that rail
were not seen, and its swapped peak is placed at the same node by this
arithmetic alone.

Hot-spot work (runs slice-13 and top-16)
----------------------------------------

In the slice, the peaks of run slice-12 were the PLRU register file, whose
8.36 um width met two strap pairs at the 5.4 um pitch, and the upper corners of
the east tag SRAMs. Run slice-13 puts the M5 straps over every SRAM at 2.7 um,
half the pitch. Over the macros they take no track of the tag bus, which leaves
the pins sideways on M4 and M5. In the top, run top-16 keeps every cell out of
the gaps between the counter SRAMs and slice 0, whose rails hang from one via
stack. Timing still met setup and hold in the slice after the change (slice-13
sign-off); the top's misses of run top-16 are not on the grid's account.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - slice, virus power, VDD / VSS (sign-off)
     - 0.587% / 0.594% (slice-12)
     - 0.476% / 0.557% (slice-13)
   * - top, virus power, nominal phase, VDD / VSS (sign-off)
     - 1.516% / 1.534% (top-13)
     - 1.501% / 1.520% (top-16)
   * - top, 1.25 times, nominal phase, VDD / VSS
     - 1.87% / 1.87% (top-13)
     - 1.86% / 1.86% (top-16)
   * - top, 1.25 times, swapped phase, VDD / VSS
     - 1.87% / 1.89% (top-13)
     - 1.84% / 1.84% (top-16)
   * - stack, 1.25 times, nominal phase, VDD / VSS
     - 2.61% / 2.61%
     - 2.45% / 2.55%
   * - stack, 1.25 times, swapped phase, VDD / VSS
     - 2.61% / 2.63%
     - 2.44% / 2.54%

The swapped phase now reads below the nominal one. The slice's new peak is the
buffer that drives the east tag SRAMs' clock pins, at the end of the rows
beside the upper corners of those SRAMs (VSS 0.557% at ``clkbuf_leaf_17_clk_regs_macro``,
82.9 by 202.5 um), which keeps 7% of the share as margin, short of the 10%
aimed at. The after-maps are ``slice13_vdd.png``, ``slice13_vss.png``,
``top16_vdd.png`` and ``top16_vss.png``, drawn by the commands above on the
same scale.

Maps of the signed-off runs (slice-16 and top-23)
-------------------------------------------------

Drawn by the same commands, on the same scale, from the voltage files of
slice-16's and top-23's sign-off runs (the runs of ``runs/signoff.csv``). The
grid is that of the hot-spot work above; the slice's margin grew with the cell
placement of slice-15 and slice-16, not from a change of the grid.

.. list-table::
   :header-rows: 1

   * - Map
     - Run
     - Rail
     - Worst drop
     - Worst node
   * - ``slice16_vdd.png``
     - slice-16, sign-off
     - VDD
     - 0.503%
     - ``clkbuf_leaf_18_clk_regs_macro`` (82.9, 118.5) um
   * - ``slice16_vss.png``
     - slice-16, sign-off
     - VSS
     - 0.483%
     - ``clkbuf_leaf_18_clk_regs_macro`` (82.9, 118.3) um
   * - ``top23_vdd.png``
     - top-23, sign-off, nominal phase
     - VDD
     - 1.503%
     - ``u_slice1`` (190.3, 128.9) um
   * - ``top23_vss.png``
     - top-23, sign-off, nominal phase
     - VSS
     - 1.522%
     - ``u_slice2`` (302.7, 128.5) um
   * - ``slice17_vdd.png``
     - slice-17, sign-off, power over the virus window
     - VDD
     - 0.542%
     - (82.8, 118.5) um, beside ``clkbuf_leaf_21_clk_regs_macro``
   * - ``slice17_vss.png``
     - slice-17, sign-off, power over the virus window
     - VSS
     - 0.610%
     - ``clkbuf_leaf_21_clk_regs_macro`` (82.8, 118.8) um
   * - ``top28_vdd.png``
     - top-28 with slice-17, sign-off, nominal phase, power over the virus window
     - VDD
     - 1.515%
     - ``u_slice1`` (190.3, 128.9) um
   * - ``top28_vss.png``
     - top-28 with slice-17, sign-off, nominal phase, power over the virus window
     - VSS
     - 1.532%
     - ``u_slice2`` (302.6, 128.5) um
   * - ``slice18_vdd.png``
     - slice-18 (one more strap pair in each tag column), sign-off
     - VDD
     - 0.351%
     - ``clkbuf_leaf_12_clk_regs_macro`` (41.5, 99.1) um
   * - ``slice18_vss.png``
     - slice-18 (one more strap pair in each tag column), sign-off
     - VSS
     - 0.348%
     - ``u_replace.u_plru.u_macro`` (48.2, 83.6) um
   * - ``top30_vdd.png``
     - top-30 with slice-18, sign-off, nominal phase, power over the virus window
     - VDD
     - 1.516%
     - ``u_slice1`` (190.3, 128.9) um
   * - ``top30_vss.png``
     - top-30 with slice-18, sign-off, nominal phase, power over the virus window
     - VSS
     - 1.533%
     - ``u_slice2`` (302.6, 128.5) um
   * - ``top31_vdd.png``
     - top-31 with slice-18, sign-off, nominal phase, power over the virus window
     - VDD
     - 1.516%
     - ``u_slice1`` (190.3, 128.9) um
   * - ``top31_vss.png``
     - top-31 with slice-18, sign-off, nominal phase, power over the virus window
     - VSS
     - 1.533%
     - ``u_slice2`` (302.6, 128.5) um
   * - ``top32_vdd.png``
     - top-32 with slice-18, sign-off, nominal phase, power over the virus window
     - VDD
     - 1.516%
     - ``u_slice1`` (190.3, 128.9) um
   * - ``top32_vss.png``
     - top-32 with slice-18, sign-off, nominal phase, power over the virus window
     - VSS
     - 1.533%
     - ``u_slice2`` (302.6, 128.5) um

At 1.25 times the virus power (``scripts/ir_phases.py`` on top-23 with
slice-16) the top reads 1.86% / 1.86% at the nominal phase and 1.84% / 1.84%
at the swapped one, and the stack 2.49% / 2.46% and 2.47% / 2.45%, against 3%.

At 1.25 times the virus power over its window (``scripts/ir_phases.py`` on
top-28 with slice-17) the top reads 1.87% / 1.87% at the nominal phase and
1.86% / 1.86% at the swapped one, and the stack with slice-17 2.55% / 2.63%
and 2.53% / 2.62%, against 3%. The maps were drawn by ``scripts/ir_map.py``
from the sign-off runs' voltage files, at 1 um (top) and 0.5 um (slice) a
pixel.
