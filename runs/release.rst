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

Release run at ``617c7c0``
--------------------------

:Commit: ``617c7c0`` (the flow with ``flow/common/mirror.tcl``)
:Command: ``make signoff`` in a clean clone with an empty build folder and an
   empty home directory, four flow threads
:Duration: about 13,950 s (3 h 53 min) to the end of the quad's sign-off; the own
   scripts ran to their end after it
:Runs: slice-14 and top-21

The same build was made at the same time in the working checkout, with the
same thread counts. The two builds gave byte-for-byte the same databases at
every stage of both levels, detailed routing and both ECO stages included:

.. list-table::
   :header-rows: 1

   * - Database
     - SHA-256 (first 16 digits), both builds
   * - slice ``5_2_droute.odb``
     - ``9f5c6c73d139bb90``
   * - slice ``5_3_eco.odb``
     - ``ad832605e795a69f``
   * - slice ``final.odb``
     - ``fdfa852ba3e91db0``
   * - top ``5_2_droute.odb``
     - ``f1a80c7204951dc8``
   * - top ``5_3_eco.odb``
     - ``0c4264f265364b45``
   * - top ``5_4_eco_corners.odb``
     - ``77ddd9fdd5a0137b``
   * - top ``final.odb``
     - ``470e310023947f17``

The two GDS files of each level differ only in the date fields of the library
and structure headers, which the stream writer fills with the time of
writing; every other record is equal (6,672,669 records in the slice's,
15,392,848 in the quad's).

Stage times: slice detailed routing 3,010 s, slice ECO 100 s; top clock tree
407 s, global route 360 s, detailed routing 2,099 s, ECO 4,899 s, one-corner
setup ECO 122 s.

``slc_slice``: SIGNOFF PASS, 29 checks passed (``lock`` among them, with the
locked limits placed beside the clone), ``record`` within its bounds of
slice-13's figures.

``slc_quad``: SIGNOFF FAIL, 30 checks passed; ``record`` failed on one figure
of 18: cell area 3,646.6 um2 against 3,574.5 um2 recorded from top-20, 2.02%
above it (the bound is 2%). Every other check passed, ``clocks`` with all 22
items.

.. list-table:: Figures of the release run
   :header-rows: 1

   * - Figure
     - slice (slice-14)
     - quad (top-21)
   * - setup slack, functional, SS / TT / FF
     - +11.2 / +152.1 / +210.3 ps
     - +5.2 / +122.8 / +162.5 ps
   * - hold slack, both modes, SS / TT / FF
     - +20.0 / +17.0 / +9.8 ps
     - +16.3 / +14.5 / +5.1 ps
   * - output setup at SS
     - 
     - +57.7 ps
   * - shift mode setup at SS
     - +247.3 ps
     - +395.0 ps
   * - clock slew at TT (limit 60 ps)
     - 44.4 ps
     - 59.8 ps
   * - port register skew on ``clk`` at SS (limit 50 ps)
     - 24.1 ps
     - 40.3 ps
   * - worst signal slew (limit 320 ps)
     - 284.4 ps
     - 261.3 ps
   * - clock insertion at SS
     - 286 ps
     - 627 ps
   * - IR drop, VDD / VSS
     - 0.475% / 0.562%
     - 1.501% / 1.520%
   * - power under the virus
     - 56.6 mW
     - 242.3 mW
   * - placed cells
     - 30,513
     - 30,316 of the top's own, 152,368 in all
   * - wire length
     - 260,486 um
     - 298,468 um

Own scripts (``make own-checks``), on this build:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``scripts/scan_shift.py``
     - pass: slice 8 chains of 497 to 500 flops, quad 40 chains of 300 to 500
   * - ``scripts/reset_xcheck.sh``, RTL and routed netlists
     - pass
   * - ``scripts/flat_sta.py``
     - FAIL: functional setup -11.20 ps at SS (TNS -35.16 ps); hold +16.27 ps
       at SS and +5.10 ps at FF; shift mode passes
   * - ``scripts/slvt_share.py``
     - pass: slice 12.57%, top's own 2.32%, quad 10.53%
   * - ``scripts/ir_phases.py``
     - pass: at 1.25 times the virus power the top reads 1.86% / 1.86%
       (nominal phase) and 1.84% / 1.84% (swapped); stacked with the slice
       2.45% / 2.56% and 2.44% / 2.55%, against 3%

The top-level make of this run was stopped at 14,210 s, during the own
scripts, by a stop meant for the working checkout's run. The own scripts' make
went on to its end, and every result above is from its log. The run's exit
status was therefore not recorded.

Flat timing misses at four endpoints, the same paths in three slices:

.. list-table::
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Slack at SS
   * - ``req3_payload[46]``
     - ``u_slice3/u_port.req_ready``
     - -11.20 ps
   * - ``req0_payload[46]``
     - ``u_slice0/u_port.req_ready``
     - -11.00 ps
   * - ``req2_payload[46]``
     - ``u_slice2/u_port.req_ready``
     - -10.68 ps
   * - ``req3_valid``
     - ``u_slice3/u_port.u_head_gate.u_icg``
     - -2.28 ps

The worst path, from the flat report::

    450.00 1065.39 v input external delay
     29.90 1096.55 v hold10159/Y (BUFx2_ASAP7_75t_R)
     28.87 1125.42 v hold7493/Y (BUFx2_ASAP7_75t_R)
     32.39 1157.81 v input294/Y (BUFx2_ASAP7_75t_L)
     67.70 1225.51 v u_slice3/hold9017/Y (BUFx2_ASAP7_75t_R)
     ...    eight gates of the slice's ready look-ahead, all SLVT
      0.10 1534.05 v u_slice3/u_port.req_ready$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
           1522.85   data required time
           -11.20   slack (VIOLATED)

The launch reference is the top's mean arrival on ``clk`` (615.4 ps at SS),
and the slice's register is clocked at 567.3 ps, 48 ps before it. Sign-off
with the slice's timing views passes these paths (its worst functional setup
is +5.2 ps, on another path), so the views are at least 16 ps optimistic
here. The request budget in the slice's constraints (500 ps after the slice's
mean arrival) has not been derived from the top's budget, the top's wire and
the clock offset; with it, the slice would close this logic with the margin
that the flat path needs. That needs both levels rebuilt, so the miss stands
in ``signoff/pending`` under ``flat_sta``.

Since ``record`` compares with the figures of the layouts it was recorded
from, the records of both levels were written anew from this build with
``signoff run --record`` in the working checkout, whose databases are the
same, and with the bench of ``e8c38e4``. The slice printed SIGNOFF PASS (28
checks; mutants 30 of 30 and 20 of 20), then the quad SIGNOFF PASS (30
checks; mutants 28 of 30 and 20 of 20), each with ``record`` written and not
compared. A first quad run that started beside the slice's recording read no
finished slice run, so its ``levels`` check failed and its power figure left
out the slices (15.7 mW); it was run again after the slice's, and only that
second run's figures are in ``runs/signoff.csv``.

No ``make signoff`` has yet run at the commit that holds these records, and no
``--release`` run was made, because the quad's flat timing still misses.

Release 1.0 at ``966ea2f``
--------------------------

:Commit: ``966ea2f`` (flow of ``134e7d8``; the quad's rows of ``signoff.csv``
   from run top-23)
:Command: ``make signoff`` in a clean clone with an empty build folder and an
   empty home directory, four flow threads, then ``signoff run --release`` at
   both levels
:Duration: 9,101 s (2 h 32 min) for ``make signoff``, exit status 0
:Runs: the clone rebuilt slice-16 and top-23

Stage times: slice synthesis 102 s, placement 141 s, clock tree 323 s, global
route 156 s, detailed routing 2,634 s, ECO 367 s; top synthesis 64 s,
placement 178 s, clock tree 346 s, global route 238 s, detailed routing
2,007 s, ECO 371 s, one-corner setup stage 69 s.

Against the working checkout's builds of slice-16 and top-23, which were signed
off with ``--record``:

* slice: ``5_2_droute.odb`` (``34720be009d6498b``), ``5_3_eco.odb``
  (``43afa63e7f97608e``), ``final.gds`` (``e28f3729ecde3377``) and the Liberty
  and LEF views are byte for byte the same;
* top: ``final.v``, ``final.def`` and ``final.gds`` (``e487d1aa4621f854``)
  are byte for byte the same, and so is every line of the two ECO logs. The
  ``.odb`` files differ from detailed routing on in 52 bytes of 69.7 MB, with
  the same DEF written from them;
* the quad's sign-off reports give the same figures and item texts, but for
  paths and a run time.

``slc_slice``: SIGNOFF PASS, 29 checks passed (``lock`` and ``record`` among
them; ``record`` 18 of 18 figures within bounds).

``slc_quad``: SIGNOFF PASS, 31 checks passed (``lock``, ``levels``, ``goals``
and ``record`` among them; ``record`` 18 of 18).

.. list-table:: Figures of the release run
   :header-rows: 1

   * - Figure
     - slice (slice-16)
     - quad (top-23)
   * - setup slack, functional, SS / TT / FF
     - +13.7 / +135.0 / +187.0 ps
     - +5.0 / +97.6 / +137.5 ps
   * - hold slack, both modes, SS / TT / FF
     - +26.4 / +18.5 / +8.9 ps
     - +20.9 / +17.8 / +7.8 ps
   * - output setup at SS
     - +64.1 ps
     - +40.2 ps
   * - shift mode setup at SS
     - +210.9 ps
     - +382.6 ps
   * - clock slew at TT (limit 60 ps)
     - 45.3 ps
     - 49.3 ps
   * - port register skew on ``clk`` at SS (limit 50 ps)
     - 36.6 ps
     - 36.8 ps
   * - worst signal slew (limit 320 ps)
     - 319.7 ps
     - 283.3 ps
   * - IR drop, VDD / VSS
     - 0.503% / 0.483%
     - 1.503% / 1.522%
   * - power under the virus
     - 56.7 mW
     - 242.5 mW
   * - cells at synthesis / placed
     - 25,847 / 30,901
     - 24,167 / 29,280 of the top's own, 152,884 in all
   * - cell area
     - 4,199.3 um2
     - 3,565.6 um2
   * - wire length
     - 261,606 um
     - 298,531 um

Own scripts (``make own-checks``), on this build:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``scripts/scan_shift.py``
     - pass: slice 8 chains of 497 to 500 flops, quad 40 chains of 300 to 500
   * - ``scripts/reset_xcheck.sh``, RTL and routed netlists
     - pass
   * - ``scripts/flat_sta.py``
     - pass: functional setup +5.05 ps at SS and +137.47 ps at FF, hold
       +1.76 ps at SS and +4.00 ps at FF; shift mode setup +100.43 ps at SS
       and +492.63 ps at FF, hold as in the functional mode
   * - ``scripts/slvt_share.py``
     - pass: slice 12.56%, top's own 2.48%, quad 10.63%
   * - ``scripts/ir_phases.py``
     - pass: at 1.25 times the virus power the top reads 1.86% / 1.86%
       (nominal phase) and 1.84% / 1.84% (swapped); stacked with the slice
       2.49% / 2.46% and 2.47% / 2.45%, against 3%

Release bars: after ``make signoff``, in the same clone and home directory,
``signoff run --release`` printed SIGNOFF PASS at ``slc_slice`` (29 checks
passed, 762 s) and then at ``slc_quad`` (31 checks passed, 1,256 s;
``levels`` read the slice's release run). Nothing is open: ``signoff/pending``
does not exist at this commit. A first slice ``--release`` run, started in the
same clone once the slice's own sign-off had passed and written to
``build/signoff/slc_slice_release``, also printed SIGNOFF PASS (29 checks,
1,196 s), beside the top's flow.

Release 1.0 is therefore commit ``966ea2f``, signed off at both levels. Every
commit after it changes records and documents only.
