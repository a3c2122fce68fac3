# Falconet-SLC quad

The system-level cache tag, partitioning and monitoring quad of a cloud server
SoC, in ASAP7 at 1.0 GHz. Four copies of one hardened slice (`slc_slice`: 256
sets of 16 ways of tags, tree pseudo-LRU, shadow tags, an 8-entry miss tracker
and class-masked victim selection) stand in a row inside the top (`slc_quad`:
way-mask distribution, miss arbiter, per-class token-bucket throttles,
stack-distance counters, the AXI4-Lite register file and the test access port),
with 26 SRAM macros in all.

![placed quad](runs/top_place.png)

The design is **not signed off**. Both levels are placed with stitched scan
chains, have clock trees, are routed without router violations and have their
GDS, and each has had a whole sign-off run. The slice's run is OPEN with 27
checks passing: its only misses are hold on four endpoints, by at most 6.9 ps.
The quad's run is FAIL with 23 checks passing, DRC among them. Besides its
misses, it failed on pending rows with nothing left under them (the shift
mode's setup and the IR drop, now out, and the record, whose row now gives
its new reason). That run started before the slice's own run had ended and
read no slice power, so the quad's power and IR figures come from a run of
those checks after it (`--only power,ir,levels`). Every miss stands in
`signoff/pending` with its figure.

## Targets and results

Slice figures come from run slice-10: the flow of commit `d45c740` (`make
slice-gds slice-views`) and `signoff run --record signoff/slc_slice.toml`. Top
figures come from run top-9: the RTL of commit `096973b`, the flow of commit
`e9cf675` (its tree and global routing on the views of slice-10's
global-routed database) and `signoff run --record signoff/slc_quad.toml` on the
views of the routed slice-10. Commit `b69d54c` takes back that flow's last
change, the cause of run top-9's hold and clock-skew misses (see Open), so
`make` now builds a top that has not been run. Runs are recorded in
[runs/](runs/index.rst), the last two in [runs/closure.rst](runs/closure.rst).
The SRAM timing views are typical-only, so every slack is an estimate.

| Target | Limit | Measured | Source |
|---|---|---|---|
| lookups per 1,000 cycles, quad, sustained read workload | at least 3,400 | 3,591 | bench run `sustained` |
| hit response | at most 6 cycles | 5 cycles | bench run `sustained` |
| slice setup, SS / TT / FF, functional mode | at least 0 | +27.6 / +126.8 / +177.9 ps | sign-off, run slice-10 |
| slice hold, SS / TT / FF | at least 0 | -1.5 / +1.2 / -6.9 ps (1, 0 and 3 endpoints miss) | sign-off, run slice-10 |
| slice shift mode, SS setup | at least 0 | +208.5 ps | sign-off, run slice-10 |
| top setup, SS / TT / FF, functional mode | at least 0 | -91.9 / +83.6 / +148.2 ps (221 endpoints miss at SS, worst from the configuration registers into slice 3) | sign-off, run top-9 |
| top hold, SS / TT / FF, functional mode | at least 0 | -172.2 / -212.5 / -234.7 ps (360 endpoints miss at FF, behind one long clock wire) | sign-off, run top-9 |
| top shift mode, SS setup | at least 0 | +332.4 ps | sign-off, run top-9 |
| flat timing across the hierarchy, functional mode | at least 0 | setup -125.8 ps at SS, hold -234.7 ps at FF | `scripts/flat_sta.py`, run top-9 |
| static IR drop at the virus power, VDD / VSS | slice 0.6%, top 1.8% | slice 0.587% / 0.594% (slice-10); top 1.517% / 1.534% (top-9) | sign-off |
| IR drop at the swapped bump phase, 1.25 times the virus power | 2.25% | swapped phase VDD 1.87%, VSS 2.30%; nominal phase 1.87% on both rails | `scripts/ir_phases.py`, run top-9 |
| power under the virus | | slice 57.2 mW (slice-10); quad 244.5 mW (top-9, each slice copy at its own run's 57.2 mW) | sign-off |
| clock slew at TT, port register skew | 60 ps, 50 ps | slice 56.9 ps, 30.0 ps; top 72.5 ps on 18 pins, 200.5 ps | sign-off |
| DRC, LVS, equivalence, gate-level bench | clean | slice: all pass (slice-10). Top: DRC passes on the 231 of 1,152 windows that the deck ran on, with the marker classes that stock blocks break not judged; equivalence and the gate-level bench pass; LVS finds one short (top-9) | sign-off |
| cells | slice about 22,000, top 24,000 planned | slice 25,847 at synthesis, 30,685 placed; top 24,190 at synthesis, 27,531 of its own placed (cells, no fill or taps) | sign-off |
| die and core | | slice 104.22 x 205.20 um, core 99.90 x 200.88 um (58.5%); quad 476.28 x 238.14 um | sign-off |
| SLVT share of cells | at most 32% | slice 12.21%, top's own cells 2.06%, quad 10.35% (top-9) | `scripts/slvt_share.py` |
| scan | every flop but the TAP and the first synchronizer stages | slice 3,997 flops on 8 chains; quad 18,405 on 40 chains (262 to 500 flops); shift simulation passes on the routed netlists of slice-10 and top-9 | `scripts/scan_shift.py` |
| no unknown control output after reset | none | none on RTL, nor with the routed netlists of slice-10 and top-9 | `scripts/reset_xcheck.sh` |
| coverage of lines and branches, top / slice | at least 90% | 99.86% and 99.31% / 99.78% and 99.29% | `signoff run --only coverage` |
| mutants caught, top / slice | 26 of 30 and 14 of 20 | 27 and 20 / 28 and 19 | `signoff run --only mutants` |
| memory BIST of all 26 SRAMs from the TAP | passes | passes on RTL and on both routed netlists | bench run `bist`, sign-off gatesim |

## Closed and open

RTL freeze: the RTL of commit `21c1410` was frozen. Two later changes to the
miss arbiter have their reasons from run top-8's and the next tree's timing
reports in their commit messages (`48f43e4`, `096973b`); the RTL of commit
`096973b` is the frozen RTL now.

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
in `runs/ir/`, with the top's maps of run top-9 on the new grid beside them. At the slice, setup, clock slew, signal slew, IR drop, DRC,
LVS and the router's markers are closed (run slice-10).

Open (each miss with its figure in `signoff/pending`):

- Top hold and clock skew (run top-9). The tree stage's electrical repair,
  given a 100 um wire limit, buffered clock nets too, and legalization moved
  the new buffers off the slices into the channels between them. One chain,
  from `clknet_leaf_3_clk` to the clock gate of bandwidth class 13, ends in
  54 fF of wire into a BUFx12f (232 ps, 662 ps of slew), so that gate's
  registers are clocked 300 ps after their neighbours': hold -234.7 ps at FF
  on 360 endpoints, 200 ps of port register skew, and the one LVS short, where
  a buffer of that chain stands in the channel beside slice 1. Commit
  `b69d54c` takes the limit back; long signal nets still need repeaters that
  stay off the slices and off the clock.
- Top setup: -91.9 ps at SS on 221 endpoints, worst from the configuration
  registers into slice 3. The top's tree was balanced to the slice's
  global-route views, whose insertion delay at SS (242 to 344 ps) is 17 to
  33 ps above the routed slice's (225 to 311 ps).
- Slice hold: -1.5 ps at SS on one request input and -6.9 ps at FF on three
  scan paths of the tracker. The slice ECO (`make slice-eco`) repairs them
  with three buffers, but its incremental route kept some 250 M1 and M2
  spacing violations through three iterations of 20 minutes and was stopped.
  The top ECO (`make top-eco`) stopped with DRT-1231 in its third iteration on
  run top-7's database. Both stay outside the chain to the final database.
- The quad's `levels` check needs the slice's whole run to pass.
- Flat timing's constraint check lists 63 unconstrained endpoints in the
  functional mode (the scan chain heads behind the untimed scan inputs and the
  reset synchronizers' first stages, which sign-off bounds by maximum delays)
  and 17,240 in the shift mode.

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
- The quad's insertion delay is about 690 ps at SS, set by the slice's own
  tree (225 to 311 ps) and the slice trunk, so the 5% derates cost every port
  path of the top some 60 ps between the late reference and the early capture
  clock.
- The top grid's M7 pairs are centred on the slices by one offset, which holds
  while the slices stand 26 strap pitches apart.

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
| `make slice-route-views` | the slice's views from its global-routed database, which the top's tree and global routing read |
| `make slice-eco`, `make top-eco` | the ECO stage of one level on its routed database (not in the chain to GDS) |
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
