# Falconet-SLC quad

The system-level cache tag, partitioning and monitoring quad of a cloud server
SoC, in ASAP7 at 1.0 GHz. Four copies of one hardened slice (`slc_slice`: 256
sets of 16 ways of tags, tree pseudo-LRU, shadow tags, an 8-entry miss tracker
and class-masked victim selection) stand in a row inside the top (`slc_quad`:
way-mask distribution, miss arbiter, per-class token-bucket throttles,
stack-distance counters, the AXI4-Lite register file and the test access port),
with 26 SRAM macros in all.

![placed quad](runs/top_place.png)

The design is **not signed off**. This is the first full pass: both levels
are placed with stitched scan chains, have clock trees, are routed (the top
without router violations, the slice with two left) and have their GDS, and
each has had a whole sign-off run (both FAIL). Their misses stand in `signoff/pending` with their figures.

## Targets and results

Slice figures come from the flow and RTL of commit `4bae38a` (`make
slice-views slice-gds`, then `signoff run signoff/slc_slice.toml`, run
slice-9). Top figures come from run top-8: the flow of commit `90ce09a` (the
routed slice's corrected views, then the top's tree, routing and GDS) and a
sign-off run of every check but DRC and the RTL-only ones; DRC, LVS and the
RTL checks are from the whole run top-7 on the flow of commit `9a877b5`. The
bench figures come from the RTL of commit `21c1410`, which the RTL has not
changed since. Runs are recorded in [runs/](runs/index.rst). The SRAM timing
views are typical-only, so every slack is an estimate.

| Target | Limit | Measured | Source |
|---|---|---|---|
| lookups per 1,000 cycles, quad, sustained read workload | at least 3,400 | 3,591 | bench run `sustained` |
| hit response | at most 6 cycles | 5 cycles | bench run `sustained` |
| slice setup, SS / TT / FF, functional mode | at least 0 | -27.2 / +121.4 / +172.6 ps (13 endpoints miss at SS) | sign-off, run slice-9 |
| slice hold, SS / TT / FF | at least 0 | -2.4 / +0.7 / -2.1 ps | sign-off, run slice-9 |
| slice shift mode, SS setup | at least 0 | +222.8 ps | sign-off, run slice-9 |
| top setup, SS / TT / FF, functional mode | at least 0 | -207.4 / -92.0 / -28.3 ps (166 endpoints miss at SS, worst from `mem_ready`) | sign-off, run top-8 |
| top hold, SS / TT / FF, functional mode | at least 0 | -11.3 / -64.3 / -93.4 ps (159 endpoints miss at FF, `reg_clk` to `clk`) | sign-off, run top-8 |
| flat timing across the hierarchy, functional mode | at least 0 | setup -142.7 ps at SS, hold -93.4 ps at FF | `scripts/flat_sta.py`, run top-8 |
| static IR drop at the virus power, VDD / VSS | slice 0.6%, top 1.8% | slice 0.613% / 0.594% (slice-9); top 2.391% / 2.548% (top-8) | sign-off |
| IR drop at the swapped bump phase, 1.25 times the virus power | 2.25% | VDD 2.91%, VSS 3.06% (nominal phase 2.93% and 3.07%) | `scripts/ir_phases.py`, run top-8 |
| power under the virus | | slice 57.2 mW (slice-9); quad 244.1 mW (top-8, each slice copy at its own run's power) | sign-off |
| DRC, LVS, equivalence, gate-level bench | clean | slice: pass, 2 router markers (M4 spacing). Top: equivalence and gate-level bench pass; LVS finds 4 shorts through the slices' constant payload outputs; DRC passes on 231 of 1,152 windows, with the marker classes that stock blocks break not judged (top-7) | sign-off, slice-9, top-7 and top-8 |
| cells | slice about 22,000, top 24,000 planned | slice 25,847 at synthesis, 29,919 placed; top 23,184 at synthesis, 26,347 of its own placed (cells, no fill or taps) | sign-off |
| die and core | | slice 104.22 x 205.20 um, core 99.90 x 200.88 um (58.2%); quad 476.28 x 238.14 um | sign-off |
| SLVT share of cells | at most 32% | slice 12.33%, top's own cells 1.96%, quad 10.46% (top-8) | `scripts/slvt_share.py` |
| scan | every flop but the TAP and the first synchronizer stages | slice 3,997 flops on 8 chains; quad 18,405 on 40 chains (262 to 500 flops); shift simulation passes on the routed netlists of slice-9 and top-8 | `scripts/scan_shift.py` |
| no unknown control output after reset | none | none on RTL, nor with the routed netlists (slice-9, top-7) | `scripts/reset_xcheck.sh` |
| coverage of lines and branches, top / slice | at least 90% | 99.86% and 99.31% / 99.78% and 99.29% | `signoff run --only coverage` |
| mutants caught, top / slice | 26 of 30 and 14 of 20 | 27 and 20 / 28 and 19 | `signoff run --only mutants` |
| memory BIST of all 26 SRAMs from the TAP | passes | passes on RTL and on both routed netlists | bench run `bist`, sign-off gatesim |

## Closed and open

RTL freeze: the RTL of commit `21c1410` is frozen. A later RTL change needs a
reason from a report, a review or a failing test.

Closed: the specification, the reference model, the protocol models, the RTL,
the testbench (coverage in CI at both levels), the constraints of both modes,
scan stitching by location with the chain check in CI, the flow of both levels
to GDS with the slice's views for the top (LEF, Liberty at SS, TT and FF each
written in a session of its own, netlist, SPEF), and the project's own scripts:
scan shift simulation (`scripts/scan_shift.py`), four-state reset check
(`scripts/reset_xcheck.sh`), flat timing (`scripts/flat_sta.py`), SLVT share
(`scripts/slvt_share.py`), IR drop at the swapped bump phase
(`scripts/ir_phases.py`) and IR maps (`scripts/ir_map.py`). Each was seen to
fail on a bad input. IR maps of both levels from their first sign-off runs are
in `runs/ir/`.

Open (each miss with its figure in `signoff/pending`):

- Top timing: the `mem_ready` paths into the miss arbiter and its clock gates
  miss setup at SS, hold misses on the `reg_clk` to `clk` paths at FF and TT
  (the two trees were aligned at SS alone), and the shift mode's
  `jtag_trst_n` path through the reset bypass into the BIST start
  synchronizer has no bound of its own. Port registers of the arbiter sit
  80 to 90 ps from the mean clock arrival (50 ps allowed), and 78 TAP clock
  pins have up to 195 ps of slew.
- Top LVS: the slice drives several constant payload outputs from one tie
  net, so the top's nets on those pins are joined inside the slice. Each
  constant output needs a tie cell of its own in the slice's next layout.
- Top IR drop at the slice pins is over the top's 1.8% share.
- Slice misses from run slice-9: setup -27.2 ps at SS on 13 endpoints, hold
  -2.4 ps, clock slew 81 ps on five clock pins, signal slew on up to ten
  pins, two M4 spacing markers between the stacked tag SRAMs (their pins stand
  48 nm from the other SRAM's obstruction, so a gap of one M4 track is needed
  in the macro placement), and VDD drop 0.613% against 0.6%.
- ECO stages: `flow/slice/eco.tcl` repairs the slice's timing on extracted
  parasitics, but its incremental detailed route stops with DRT-1231 on an
  untouched scan-enable net, so the final databases still come from detailed
  routing. The top has no ECO stage yet.
- `runs/signoff.csv` is not yet recorded (record check), and the slice's whole
  run must pass before the quad's `levels` check can.
- Run top-8's sign-off left out DRC, which takes over an hour at the top; run
  top-7, on a layout from the same scripts but the uncorrected slice views,
  has the whole run.

Known weaknesses:

- The slice has 25,847 cells at synthesis, 17% over the plan, with the tracker
  already at its smallest legal size of 8 entries.
- The slice's `test_mode` port is unused, since its reset arrives synchronized
  from the top, and is listed under `[[allow]]` until the next interface
  change.
- A FILL within the four slots after a READ to its set takes one more slot,
  because the slice's ready look-ahead is conservative there.
- The slice's fast-corner flow session reads both of the kit's fast SIMPLE RVT
  Liberty files (the later one wins); sign-off reads its own.
- Three top-level mutants and three slice mutants survive that no test at the
  ports catches on a fault-free memory or within a short run: a 16-bit
  counter's saturation, the BIST write enable held high during BIST, the March
  engine's address order, two bits of the replacement choice and one of the
  port's shadow-update condition.
- A checkerboard bump array gives a copy of the quad two phases, not four: the
  quad's origin must lie on the chip's bump grid (integration notes).
- The scan shift simulation uses zero-delay cell models with a 10 ps
  clock-to-output step on flip-flops, so it checks chain order and length,
  not hold.
- The flat timing script treats the functional mode's resets and strap,
  which sign-off bounds by maximum delays, as inputs without an input delay,
  and fails on them.
- The slice trunk's delay buffers are sized for the latest slice; about 30 ps
  of the quad's insertion delay could be saved with a faster trunk.

## Using it

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts at `$FLOW_HOME`, KLayout, Yosys with `read_slang`,
Verilator, Icarus Verilog, OpenSTA (`sta`), rumur (Debian package, for `make
model`), Python 3.11 with pytest and NumPy.

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs: model tests, bench and mutants at both levels, the slice flow through placement with its floorplan check, and early sign-off at both levels |
| `make model` | the two Murphi models, outside CI |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make slice-place`, `make top-place` | the flow of one level up to placement |
| `make slice-gds slice-views`, `make top-gds` | the flow of one level to GDS; the slice also writes its views for the top |
| `make slice-eco` | the slice ECO stage on the routed database (not yet in the chain to GDS) |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` at both levels (slice first), then `make own-checks` |
| `make own-checks` | the project's own scripts on the final netlists and sign-off outputs |

`build/` holds every result and is not committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | `common/` wrappers, `slice/` and `top/` units |
| `model/` | Python reference model, case generator, SRAM simulation models |
| `formal/` | Murphi models |
| `tb/` | top-level testbench |
| `tests/` | model tests and generated cases |
| `constraints/` | SDC of each level, both modes |
| `flow/` | synthesis settings and the OpenROAD stages of each level |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `runs/` | run table, run records and layout pictures |
