# Falconet-SLC quad

The system-level cache tag, partitioning and monitoring quad of a cloud server
SoC, in ASAP7 at 1.0 GHz. Four copies of one hardened slice (`slc_slice`: 256
sets of 16 ways of tags, tree pseudo-LRU, shadow tags, an 8-entry miss tracker
and class-masked victim selection) stand in a row inside the top (`slc_quad`:
way-mask distribution, miss arbiter, per-class token-bucket throttles,
stack-distance counters, the AXI4-Lite register file and the test access port),
with 26 SRAM macros in all.

![placed quad](runs/top_place.png)

The slice is signed off: its whole sign-off run (slice-11) is SIGNOFF PASS.
The quad is **not signed off**. Its whole run on layout top-11 is SIGNOFF
OPEN with 27 checks passing, DRC, LVS, IR drop, the macro check and the levels
check among them. Its misses are setup and hold across the core clock, port
register skew, clock slew on a few pins and signal slew on a few nets, each in
`signoff/pending` with its figure. The setup, hold and skew misses trace to one
cause, found in run top-10: the core register tree's root stands in the channel
between two slices, and its nets route round a slice at three times their
estimate (see Open).

## Targets and results

Slice figures come from run slice-11: the flow of commit `cbf7183` (`make
slice-gds slice-views`: run slice-10's routed database with the hold ECO's
threshold-voltage swaps) and `signoff run --record signoff/slc_slice.toml`.
Top figures come from run top-11: the RTL of commit `096973b`, the scripts of
the flow of commit `3bf9099` (run stage by stage in a scratch folder on the
placement that `make` built at commit `474b5ae`) and `signoff run --record -D
layout=FOLDER signoff/slc_quad.toml`. The project's own scripts ran on the same
netlists. Runs are recorded in [runs/](runs/index.rst), the last ones in
[runs/closure.rst](runs/closure.rst). The SRAM timing views are typical-only,
so every slack is an estimate.

| Target | Limit | Measured | Source |
|---|---|---|---|
| lookups per 1,000 cycles, quad, sustained read workload | at least 3,400 | 3,591 | bench run `sustained` |
| hit response | at most 6 cycles | 5 cycles | bench run `sustained` |
| slice setup, SS / TT / FF, functional mode | at least 0 | +27.6 / +126.8 / +177.9 ps | sign-off, run slice-11 |
| slice hold, SS / TT / FF | at least 0 | +9.5 / +9.3 / +3.4 ps | sign-off, run slice-11 |
| slice shift mode, SS setup | at least 0 | +208.5 ps | sign-off, run slice-11 |
| top setup, SS / TT / FF, functional mode | at least 0 | -106.7 / +49.2 / +82.7 ps (223 endpoints miss at SS, worst from the configuration registers into slice 3) | sign-off, run top-11 |
| top hold, SS / TT / FF, functional mode | at least 0 | -43.3 / -96.3 / -127.9 ps (203 endpoints miss at FF, from the register clock into the configuration registers) | sign-off, run top-11 |
| top shift mode, SS setup | at least 0 | +372.5 ps | sign-off, run top-11 |
| flat timing across the hierarchy, functional mode | at least 0 | setup -168.6 ps at SS, hold -127.9 ps at FF; constraint check clean in both modes | `scripts/flat_sta.py`, run top-11 |
| static IR drop at the virus power, VDD / VSS | slice 0.6%, top 1.8% | slice 0.587% / 0.594% (slice-11); top 1.517% / 1.533% (top-11) | sign-off |
| IR drop at the swapped bump phase, 1.25 times the virus power | 2.25% | swapped phase VDD 1.87%, VSS 1.86%; nominal phase 1.87% on both rails (on top-9 the script read 2.30% for the swapped VSS; the cause of the change is not yet found) | `scripts/ir_phases.py`, run top-11 |
| power under the virus | | slice 57.2 mW (slice-11); quad 244.4 mW (top-11, each slice copy at its own run's 57.2 mW) | sign-off |
| clock slew at TT, port register skew | 60 ps, 50 ps | slice 56.9 ps, 30.0 ps; top 63.5 ps on 9 pins, 69.4 ps at SS (76.5 ps at FF) | sign-off, slice-11 and top-11 |
| DRC, LVS, equivalence, gate-level bench | clean | slice: all pass (slice-11). Top: DRC passes on the 231 windows that the deck ran on, with the marker classes that stock blocks break not judged; LVS, equivalence and the gate-level bench pass (top-11) | sign-off |
| cells | slice about 22,000, top 24,000 planned | slice 25,847 at synthesis, 30,685 placed; top 24,190 at synthesis, 27,240 of its own placed (cells, no fill or taps) | sign-off |
| die and core | | slice 104.22 x 205.20 um, core 99.90 x 200.88 um (58.5%); quad 476.28 x 238.14 um | sign-off |
| SLVT share of cells | at most 32% | slice 12.21%, top's own cells 1.27%, quad 10.22% (top-11) | `scripts/slvt_share.py` |
| scan | every flop but the TAP and the first synchronizer stages | slice 3,997 flops on 8 chains; quad 18,405 on 40 chains (262 to 500 flops); shift simulation passes on the routed netlists of slice-11 and top-11 | `scripts/scan_shift.py` |
| no unknown control output after reset | none | none on RTL, nor with the routed netlists of slice-11 and top-11 | `scripts/reset_xcheck.sh` |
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
The slice is signed off (run slice-11). At the quad, the macro check, LVS,
DRC, IR drop and the levels check pass (run top-11).

Open (each miss with its figure in `signoff/pending`):

- The core register tree (runs top-10 and top-11). The tree builder put the
  root buffers of the core register tree at the centre of their sinks, which
  falls on slice 0, and legalization moved them into the 8 um channel between
  slices 0 and 1. Their nets to the west block route round slice 0 through the
  south strip: 295 um and 142 ps for `delaybuf_24_clk` to `wire6283`, three
  times the tree stage's estimate, and the same again for `wire6282` to
  `wire6281`. Every core register behind that root is clocked some 190 ps later
  than the tree was balanced for, while the register clock arrives as built.
  Hence setup from the configuration registers into the slices (-106.7 ps at
  SS), hold from the register clock's way masks into the configuration
  registers (-127.9 ps at FF), and port register skew (76.5 ps). A trial that
  moves the clock buffers out of the channels and the north strip (run top-12)
  took hold at FF to -27.2 ps, but the memory outputs then missed setup by
  315 ps and more nets broke the slew limit, so it is not in the flow yet.
- Signal slew: 679 ps on `u_bist/_45_/A` and eight more pins at SS, nets that
  route round a slice; the top has no electrical repair after routing.
- Clock slew at TT: 63.5 ps on 9 of 2,501 clock pins.
- Output hold at FF: -14.4 ps on 19 outputs; output setup at SS: -52.4 ps on
  `mem_payload[72]` and four more.
- The ECO stages swap threshold-voltage flavours only, a few picoseconds a
  cell. An incremental route of repair buffers did not converge on either
  level, so misses larger than that wait for the next tree.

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
- The quad's insertion delay is about 610 ps at SS, set by the slice's own
  tree (225 to 311 ps) and the slice trunk, so the 5% derates cost every port
  path of the top some 60 ps between the late reference and the early capture
  clock. An input delay with a reference pin gets no common-path credit, so the
  request inputs into the slices, timed from the core's mean register, lose the
  most. The slices' flops stand 40 ps after the core's mean to share that loss
  with the slices' outputs.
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
| `make slice-eco`, `make top-eco` | the hold ECO of one level on its routed database, by threshold-voltage swaps (in the chain to GDS) |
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
