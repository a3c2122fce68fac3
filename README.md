# Falconet-SLC quad

The system-level cache tag, partitioning and monitoring quad of a cloud server
SoC, in ASAP7 at 1.0 GHz. Four copies of one hardened slice (`slc_slice`: 256
sets of 16 ways of tags, tree pseudo-LRU, shadow tags, an 8-entry miss tracker
and class-masked victim selection) stand in a row inside the top (`slc_quad`:
way-mask distribution, miss arbiter, memory port stage, per-class token-bucket
throttles, stack-distance counters, the AXI4-Lite register file and the test
access port), with 26 SRAM macros in all.

![routed quad](runs/top_gds.png)

Release 1.0 is commit `966ea2f`. One `make signoff` at that commit, from a
clean checkout with an empty build folder and an empty home directory,
printed SIGNOFF PASS at `slc_slice` and then at `slc_quad`, and every one of
the project's own scripts passed, flat timing across the hierarchy among them
(functional setup +5.05 ps at SS, hold +1.76 ps at SS). `signoff run
--release` then printed SIGNOFF PASS at both levels (runs/release.rst). The
release run rebuilt runs slice-16 and top-23, the slice byte for byte and the
quad's netlist, DEF and GDS byte for byte; the figures below are those runs'.
Commits after `966ea2f` change records and documents only.

## Targets and results

Slice figures come from run slice-16 and quad figures from run top-23, each
from `signoff run --record` in the working checkout, which wrote
`runs/signoff.csv`, and the release run at `966ea2f` repeated every one of
them (its `record` checks passed 18 of 18 at both levels). The SRAM timing views are typical-only, so every slack is
an estimate. Runs are listed in [runs/index.rst](runs/index.rst) and recorded
in [runs/closure.rst](runs/closure.rst), [runs/release.rst](runs/release.rst)
and [runs/hierarchy.rst](runs/hierarchy.rst).

| Target | Limit | Measured | Source |
|---|---|---|---|
| lookups per 1,000 cycles, quad, sustained read workload | at least 3,400 | 3,649 (about 3,560 without READs answered RETRY) | bench run `sustained` |
| hit response | at most 6 cycles | 5 cycles | bench run `sustained` |
| slice setup, SS / TT / FF, functional mode | at least 0 | +13.7 / +135.0 / +187.0 ps | sign-off, slice-16 |
| slice hold, SS / TT / FF, both modes | at least 0 | +26.4 / +18.5 / +8.9 ps | sign-off, slice-16 |
| quad setup, SS / TT / FF, functional mode | at least 0 | +5.0 / +97.6 / +137.5 ps; outputs +40.2 ps at SS | sign-off, top-23 |
| quad hold, SS / TT / FF, both modes | at least 0 | +20.9 / +17.8 / +7.8 ps | sign-off, top-23 |
| shift mode setup at SS, slice / quad | at least 0 | +210.9 ps (slice-16) / +382.6 ps (top-23) | sign-off |
| flat timing across the hierarchy | at least 0 | functional setup +5.05 ps at SS and +137.47 ps at FF; hold +1.76 ps at SS and +4.00 ps at FF; shift mode passes (top-23 with slice-16) | `scripts/flat_sta.py` |
| static IR drop at the virus power, VDD / VSS | slice 0.6%, top 1.8% | slice 0.503% / 0.483% (slice-16); top 1.503% / 1.522% (top-23) | sign-off |
| IR drop at 1.25 times the virus power, both bump phases, stacked over both levels | 3% | top alone (limit 2.25%): nominal phase 1.86% / 1.86%, swapped 1.84% / 1.84%; stacked with the slice: nominal 2.49% / 2.46%, swapped 2.47% / 2.45% | `scripts/ir_phases.py`, top-23 with slice-16 |
| power under the virus | | slice 56.7 mW (slice-16), quad 242.5 mW (top-23) | sign-off |
| clock slew at TT | 60 ps | slice 45.3 ps (slice-16); top 49.3 ps (top-23) | sign-off |
| port register skew on `clk` at SS | 50 ps | slice 36.6 ps (slice-16), top 36.8 ps (top-23) | sign-off |
| signal slew | 320 ps | slice 319.7 ps (slice-16, after the ECO's slew swap), top 283.3 ps (top-23) | sign-off |
| DRC, LVS, equivalence, gate-level bench, macros, grid | clean | pass at both levels | sign-off |
| outline | slice 21,400 um2, quad 113,500 um2 | slice 104.22 x 205.20 um (21,386 um2), quad 476.28 x 238.14 um (113,421 um2) | sign-off goals |
| cells at synthesis / placed | plan: slice 22,000, top 12,000 | slice 25,847 / 30,901 (slice-16); top's own 24,167 / 29,280, quad 152,884 placed (top-23) | sign-off, `scripts/slvt_share.py` |
| SLVT share of cells | at most 32% | slice 12.56%, top's own 2.48%, quad 10.63% (top-23 with slice-16) | `scripts/slvt_share.py` |
| scan | every flop but the TAP and the synchronizers' first stages | slice 3,997 flops on 8 chains, quad 40 chains of 300 to 500 flops; shift simulation passes | `scripts/scan_shift.py` |
| no unknown control output after reset | none | none on RTL and on both routed netlists | `scripts/reset_xcheck.sh` |
| coverage, lines and branches, quad / slice | at least 90% | 99.86% and 99.32% / 99.78% and 99.29% | sign-off |
| mutants caught, quad / slice | 26 of 30 and 14 of 20 | 28 and 20 / 30 and 20 | sign-off |
| memory BIST of all 26 SRAMs from the TAP | passes | passes on RTL and on the routed netlists | bench run `bist`, sign-off gate-level bench |

## Closed and open

Closed: the specification, interface, reference model, protocol models, RTL
and testbench (coverage and mutants in CI at both levels); the memory port
stage that ends `mem_ready` beside its pins, with its review; constraints of
both modes; the flow of both levels to GDS with the slice's views for the top;
the hand-off views (`make handoff`, read back by `make handoff-read`); the
integration notes; the project's own scripts, each seen to fail on a bad input:
scan shift simulation (`scripts/scan_shift.py`), four-state reset check
(`scripts/reset_xcheck.sh`), flat timing (`scripts/flat_sta.py`), SLVT share
(`scripts/slvt_share.py`), IR drop at both bump phases and stacked over both
levels (`scripts/ir_phases.py`), IR maps (`scripts/ir_map.py`) and cells by
unit (`scripts/cells_by_unit.py`). The flow repeated byte for byte from an
empty build folder at both levels at `617c7c0`, the GDS headers aside; the
GDS dates are now cleared (`flow/common/gds_dates.py`). The slice's port
budgets are derived from flat timing (specification, Slice port budgets). On
the present flow the slice (run slice-16) and the quad (run top-23) pass every
sign-off check and every own script, and release 1.0 (`966ea2f`) repeated them
from a clean checkout, the release bars included.

RTL freeze: the RTL of commit `096973b` was frozen. The memory port stage
(`dc82c5a`) and the bandwidth unit's return to per-class charging (`0dcc269`)
changed it since, each with its timing report as the reason in its commit
message; the RTL of `0dcc269` is the frozen RTL now.

Open:

- The quad's margins are thin: setup +5.0 ps at SS and hold +7.8 ps at FF in
  sign-off, flat hold +1.76 ps at SS (top-23). The mean clock arrival of the
  quad's port registers on `clk` is 574 ps at SS, so the 5% derates take
  about 57 ps from every path between clocks or levels that shares no clock
  path. The insertion comes mostly from the slices' trunk: the clock enters at
  the west edge and runs about 400 um east to slice 3, and slices 0 to 2 take
  7, 5 and 3 delay buffers to match it. The insertion-delay work (a feed at
  the middle of the quad or an H-tree to the slice pins, clock nets on upper
  layers with their own rule) has not been done.
- Global-route parasitics read the core clock's arms 50 to 60 ps later at SS
  than extraction does (top-23), so the balancing done at global route is off
  by that much once routed. The ECO takes it back on extracted parasitics by
  threshold-voltage swaps: the register clock's delay buffers, and the slices'
  own clock buffers (runs/hierarchy.rst, runs/closure.rst). The balancing at
  global route itself is unchanged.
- The top's ECO keeps its own copy of the slew swap that the slice's ECO takes
  from `flow/common/slew_swap.tcl`.
- Not open any more but not from grid work: the slice's IR drop keeps 16% of
  its 0.6% share on VDD (0.503%, slice-16), more than the 10% aimed at. The margin came with the new cell placement of
  slice-15 and slice-16, not from work on the grid; its peak is still a leaf
  buffer of the register clock tree beside the tag SRAMs' clock pins.
- The slice's worst signal slew is 319.7 ps at SS against 320 ps (slice-16),
  after its ECO swapped the driver to SLVT; the 300 ps aim is not met there.
- The ECO of both levels swaps threshold-voltage flavours only, the top's also
  on slew after routing; a trial with buffers and an incremental route on the
  top's routed database stopped with DRT-1231 (runs/closure.rst).

Known weaknesses:

- Two mutants of the quad's draw survive, and no test at the ports can catch
  them. The first inverts the saturation compare of slice 2's parity counter,
  so the counter never counts. Only a lookup of a tag entry with bad parity
  would show it, and no such entry is ever written. The clearing sweep writes
  zeros, BIST leaves all-zero words behind a port lock that only a core reset
  (and its sweep) lifts, a FILL's new entry gets its parity bit from its
  fields, a WRITE hit flips that bit with the state, and an INVAL writes
  zeros. The second holds one tag SRAM's BIST write enable high while
  BIST runs, so every March read also writes its expected value into the word
  it reads. With a fault-free macro the word already holds that value (the
  engine checks that very read), and the model returns the old word on a
  write, so neither the SRAM contents nor the BIST result change.
- The registers run drives STALE_COUNT of every slice into saturation with
  65,540 stale FILLs. ERROR_COUNT, DROP_COUNT and PARITY_COUNT are never
  driven there, so a fault in their saturation alone would go unseen.
- The sustained figure counts READs answered with RETRY as lookups (3,649);
  without them it is about 3,560, still above 3,400.
- The slice's `test_mode` port is unused, since its reset arrives synchronized
  from the top, and is listed under `[[allow]]`.
- A FILL within the four slots after a READ to its set takes one more slot,
  because the slice's ready look-ahead is conservative there.
- The scan shift simulation uses zero-delay cell models with a 10 ps
  clock-to-output step on flip-flops, so it checks chain order and length,
  not hold.
- `make handoff-read` times the flat netlist against the register nearest
  the mean arrival of all `clk` registers, the slices' flops included
  (644.8 ps at SS, top-23), not sign-off's reference (574 ps). Its model-minus-
  flat differences compare like with like, but its absolute flat slacks are
  not sign-off's (integration notes).
- A checkerboard bump array gives a copy of the quad two phases: the quad's
  origin must lie on the chip's bump grid (integration notes).

## Using it

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts at `$FLOW_HOME`, KLayout, Yosys with `read_slang`,
Verilator, Icarus Verilog, OpenSTA (`sta`), rumur (Debian package, for `make
model`), Python 3.11 with pytest and NumPy.

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs: model tests, bench, mutants and coverage at both levels, the slice flow through placement with its floorplan check, and early sign-off at both levels |
| `make slice-gds slice-views`, `make top-gds top-bumps` | the flow of one level to GDS, ECO included; the slice also writes its views for the top |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` at both levels (slice first), then `make own-checks` |
| `make own-checks` | the project's own scripts on the final netlists and sign-off outputs |
| `make handoff`, `make handoff-read` | the hand-off views of both levels in `build/handoff/`, and their read-back |
| `make model` | the two Murphi models, outside CI |

`make handoff` writes, for each level DESIGN (`slc_quad`, `slc_slice`), under
`build/handoff/DESIGN/`: `DESIGN.gds`, `DESIGN.lef`, `DESIGN_slow.lib`,
`DESIGN_typical.lib` and `DESIGN_fast.lib` (one session a corner, functional
mode), `DESIGN.v`, `DESIGN.spef` (the kit's rules have one extraction corner)
and `DESIGN_MODE_CORNER.sdc` for the modes `func` and `shift`. They come from
the signed-off routed databases. The integration
notes tell how to read them.

`build/` holds every result and is not committed. Documents are in `doc/`
(specification, interface, integration notes, design review), run records in
`runs/`.
