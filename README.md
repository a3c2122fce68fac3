# Falconet-SLC quad

The system-level cache tag, partitioning and monitoring quad of a cloud server
SoC, in ASAP7 at 1.0 GHz. Four copies of one hardened slice (`slc_slice`: 256
sets of 16 ways of tags, tree pseudo-LRU, shadow tags, an 8-entry miss tracker
and class-masked victim selection) stand in a row inside the top (`slc_quad`:
way-mask distribution, miss arbiter, per-class token-bucket throttles,
stack-distance counters, the AXI4-Lite register file and the test access port),
with 26 SRAM macros in all.

![placed quad](runs/top_place.png)

Neither level is signed off. Both were rebuilt from an empty build folder by
`make` at commit `a8e546e` and signed off with `signoff run --record`. The
slice (run slice-12) meets every timing target but misses two electrical limits
that slice-11 met on an earlier route: signal slew on the loads of one net and
clock slew on one pin. The quad (run top-13) now meets setup and hold in the
functional mode at every corner, with DRC, LVS, IR drop and the macro check
passing; it misses hold in shift mode on one reset input, port register skew,
clock slew on 17 pins and signal slew on the loads of one net. Every miss
stands in `signoff/pending` with its figure. With the rows as they stand, the
slice's whole run reads SIGNOFF OPEN with 27 checks passing and the quad's
SIGNOFF OPEN with 26 (see Open).

## Targets and results

Slice figures come from run slice-12 and top figures from run top-13: the RTL
of commit `096973b` and the flow of commit `a8e546e`, built by `make
slice-views slice-gds` and then `make top-gds top-bumps` from an empty build
folder, and signed off by `signoff run --record signoff/slc_slice.toml` and
`signoff run --record signoff/slc_quad.toml`. The project's own scripts ran on
the same netlists and sign-off outputs. Runs are recorded in [runs/](runs/index.rst), the last ones in
[runs/closure.rst](runs/closure.rst). The SRAM timing views are typical-only,
so every slack is an estimate.

| Target | Limit | Measured | Source |
|---|---|---|---|
| lookups per 1,000 cycles, quad, sustained read workload | at least 3,400 | 3,591 | bench run `sustained` |
| hit response | at most 6 cycles | 5 cycles | bench run `sustained` |
| slice setup, SS / TT / FF, functional mode | at least 0 | +9.5 / +140.9 / +192.5 ps | sign-off, run slice-12 |
| slice hold, SS / TT / FF | at least 0 | +26.7 / +18.4 / +4.3 ps | sign-off, run slice-12 |
| slice shift mode, SS setup | at least 0 | +201.8 ps | sign-off, run slice-12 |
| top setup, SS / TT / FF, functional mode | at least 0 | +0.4 / +78.6 / +120.0 ps (worst `mem_ready` into the miss arbiter) | sign-off, run top-13 |
| top hold, SS / TT / FF, functional mode | at least 0 | +24.6 / +16.7 / +4.9 ps | sign-off, run top-13 |
| top hold, SS / TT / FF, shift mode | at least 0 | -46.8 / -36.2 / -29.4 ps (one endpoint: `reg_rst_n` into its synchronizer) | sign-off, run top-13 |
| top shift mode, SS setup | at least 0 | +357.2 ps | sign-off, run top-13 |
| flat timing across the hierarchy | at least 0 | functional mode: setup -20.5 ps at SS (`req3_payload[40]` into slice 3), hold +20.8 ps at SS and +0.9 ps at FF; shift mode hold -46.8 ps at SS; constraint check clean in both modes | `scripts/flat_sta.py`, runs slice-12 and top-13 |
| static IR drop at the virus power, VDD / VSS | slice 0.6%, top 1.8% | slice 0.587% / 0.594% (slice-12); top 1.516% / 1.534% (top-13) | sign-off |
| IR drop at the swapped bump phase, 1.25 times the virus power | 2.25% | swapped phase VDD 1.87%, VSS 1.89%; nominal phase 1.87% on both rails (on top-9 the script read 2.30% for the swapped VSS; the cause of the change is not yet found) | `scripts/ir_phases.py`, run top-13 |
| power under the virus | | slice 57.2 mW (slice-12); quad 244.1 mW (top-13, each slice copy at its own run's 57.2 mW) | sign-off |
| clock slew at TT, port register skew | 60 ps, 50 ps | slice 61.7 ps on 1 of 3,997 pins, 28.9 ps; top 67.3 ps on 17 of 2,501 pins, 69.8 ps at SS (58.0 ps at FF) | sign-off, slice-12 and top-13 |
| signal slew | 320 ps | slice 342.9 ps at FF on 20 pins (one net); top 353.6 ps at SS on 18 pins (one net) | sign-off, slice-12 and top-13 |
| DRC, LVS, equivalence, gate-level bench | clean | slice: all pass, DRC on the 47 windows of 231 that the deck ran on (slice-12). Top: DRC passes on the 231 windows of 1,152 that the deck ran on, with the marker classes that stock blocks break not judged; LVS, equivalence and the gate-level bench pass (top-13) | sign-off |
| cells | slice about 22,000, top 24,000 planned | slice 25,847 at synthesis, 30,754 placed; top 24,190 at synthesis, 26,816 of its own placed (cells, no fill, taps or decaps) | sign-off (synthesis), `scripts/slvt_share.py` (placed), runs slice-12 and top-13 |
| die and core | | slice 104.22 x 205.20 um, core 99.90 x 200.88 um (58.5%); quad 476.28 x 238.14 um | sign-off |
| SLVT share of cells | at most 32% | slice 12.25%, top's own cells 1.71%, quad 10.36% (slice-12, top-13) | `scripts/slvt_share.py` |
| scan | every flop but the TAP and the first synchronizer stages | slice 3,997 flops on 8 chains; quad 18,405 on 40 chains (262 to 500 flops); shift simulation passes on the routed netlists of slice-12 and top-13 | `scripts/scan_shift.py` |
| no unknown control output after reset | none | none on RTL, nor with the routed netlists of slice-12 and top-13 | `scripts/reset_xcheck.sh` |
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
in `runs/ir/`, with the top's maps of run top-9 on the new grid beside them.
Neither level is signed off now. At the quad, the macro check, LVS, DRC, IR
drop, crossings and functional-mode timing pass (run top-13); at the slice,
every check but the two slew limits passes (run slice-12).

Open (each miss with its figure in `signoff/pending`):

- Slice slew (run slice-12). The rebuilt slice routes differently from
  slice-10, whose slice-11 ECO passed: the 52 loads of one net from a BUFx10
  (92 ps at its output) reach 342.9 ps at FF, and one clock pin reaches 61.7 ps
  at TT. Nothing repairs electrical rules after the slice's detailed route.
- Shift-mode hold at the top: -46.8 ps at SS on `reg_rst_n` into its
  synchronizer. The constraints give the reset ports input delays only in shift
  mode, so the flow and its ECO, which read the flow mode, never time the path.
  A trial that gives the resets their hold budgets in the flow mode too (run
  top-14, not in the flow) met shift-mode hold, but its new placement missed
  setup from `mem_ready` into the miss arbiter by 46.7 ps.
- Setup from `mem_ready` into the miss arbiter has no margin: +0.4 ps at SS in
  run top-13, -46.7 ps in the trial top-14 after a small change elsewhere. The
  input's route from the east edge to the middle of the south strip takes about
  200 ps of its 450 ps.
- Port register skew at the top: 69.8 ps at SS against 50 ps; the worst is the
  miss arbiter's `accepted` register, on a leaf about 150 um east of the south
  arm's root buffer.
- Clock slew at the top: 67.3 ps at TT on 17 of 2,501 pins.
- Signal slew at the top: 353.6 ps at SS on the 47 loads of one buffer in the
  register file; no electrical repair follows routing.
- Flat timing reads setup -20.5 ps at SS on the request inputs into slice 3,
  where sign-off with the slice's views passes by 0.4 ps, and hold +0.9 ps at
  FF: the window at the slices' request inputs is narrow.
- The ECO stages swap threshold-voltage flavours only, a few picoseconds a
  cell. An incremental route of repair buffers did not converge on either
  level.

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
- The quad's insertion delay is about 600 ps at SS, set by the slice's own
  tree (about 270 ps in its views) and the slice trunk, so the 5% derates cost every port
  path of the top some 60 ps between the late reference and the early capture
  clock. An input delay with a reference pin gets no common-path credit, so the
  request inputs into the slices, timed from the core's mean register, lose the
  most. The slices' flops stand 40 ps after the core's mean to share that loss
  with the slices' outputs.
- The top's two clock arms are balanced on placement parasitics. On
  global-route parasitics the arms of `clk` read 48 ps apart at SS (run top-13,
  mean arrival at their registers), and the two counter SRAMs' clock pins 45 to
  59 ps after the west arm's mean.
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
| `make slice-eco`, `make top-eco` | the ECO of one level on its routed database, by threshold-voltage swaps: hold at both levels, setup too at the top (in the chain to GDS) |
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
