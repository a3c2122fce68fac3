Release runs
============

Each release run is one ``make signoff`` from a clean clone of the repository,
with an empty build folder and an empty home directory, start to end, on this
machine's 15 cores. Its figures are given here as the run printed them.

Release run at ``a6c121c``
--------------------------

:Commit: ``a6c121c`` (run top-20's records)
:Command: ``make signoff``, then ``signoff run signoff/slc_slice.toml --release``
:Duration: 13,405 s (3 h 43 min) for ``make signoff``
:Exit status: 2

The slice was rebuilt from synthesis. Its placement was the same as slice-13's
(the same ``3_place.odb``), but its clock tree was not, so every stage after
the tree differs from slice-13. The quad was then built on this slice's views,
so its layout differs from top-20's.

``slc_slice``: the whole run printed SIGNOFF PASS, 28 checks passed. The
``lock`` check was N/A, since the clone had no locked limits beside it; with
them placed beside the clone, ``signoff run signoff/slc_slice.toml --release``
printed SIGNOFF PASS, 29 checks passed (``lock`` among them).

.. list-table:: Slice figures of the release run
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - setup slack, functional mode
     - +9.3 ps
     - +153.3 ps
     - +216.6 ps
   * - hold slack, both modes
     - +21.9 ps
     - +17.8 ps
     - +8.7 ps

IR drop 0.475% (VDD) and 0.557% (VSS), 56.6 mW under the virus, clock slew
47.8 ps at TT, port register skew 29.7 ps; ``record`` passed (every figure
within 2% of ``runs/signoff.csv``).

``slc_quad``: the whole run printed SIGNOFF FAIL, 29 checks passed; failed:
``clocks`` (20 of 22 items passed) and ``record`` (17 of 18 figures within
2%). The top placed 31,468 cells of its own (top-20: 29,311), the quad
153,260. No ``--release`` run was made at the quad, since its whole run did
not pass.

Own scripts (``make own-checks``):

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``scripts/scan_shift.py``, slice and quad
     - pass
   * - ``scripts/reset_xcheck.sh``, RTL and routed netlists
     - pass
   * - ``scripts/flat_sta.py``
     - FAIL: functional setup -9.89 ps at SS
   * - ``scripts/slvt_share.py``
     - pass (top's own 1.56%, quad 10.32%)
   * - ``scripts/ir_phases.py``
     - pass

The build folder of this run was lost with the machine before the failing
items of ``clocks``, the figure that moved in ``record`` and the endpoint of
the flat setup miss were read, so their causes are not recorded here. The
quad of this commit is not signed off by a release run; its sign-off record is
run top-20, built from slice-13 by stages rerun on kept databases.

Weakness found: the slice's clock tree did not repeat from the same placed
database, so a clean build does not reproduce the recorded layouts. The
release run that follows is to show whether the flow repeats stage by stage.

Repeat of the slice flow after the release run
----------------------------------------------

Two builds of the slice, one in the working checkout and one in a clean clone
with an empty home directory, both at ``8471cb8`` (the flow of ``a6c121c``),
four threads each, were compared stage by stage. The synthesized, scan,
floorplan and placed databases were byte for byte the same. The clock tree
stage's databases differed, and the only difference in its two logs was the
count of ``optimize_mirroring`` after the last legalization (12,711 against
12,710 cells mirrored, HPWL 218,475.9 against 218,475.4 um); every later stage
then differs. ``optimize_mirroring`` is replaced at both levels by
``flow/common/mirror.tcl``, which mirrors each placed cell in the database's
order where that shortens the half-perimeter wire length of its nets (656
cells on this build's clock tree database in 6.4 s, one thread). 
With ``flow/common/mirror.tcl`` (commit ``ea205aa``), the same two builds,
rerun from placement, gave byte-for-byte the same placed, clock tree and
global-route databases (10,364 cells mirrored in the clock tree stage of
both). Detailed routing, the ECO and the top's flow were not compared in this
pair of builds, so whether they repeat has not been shown yet.
