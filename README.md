# Falconet-SLC quad

The system-level cache tag, partitioning and monitoring quad of a cloud server
SoC, in ASAP7 at 1.0 GHz. Four copies of one hardened slice (`slc_slice`: 256
sets of 16 ways of tags, tree pseudo-LRU, shadow tags, an 8-entry miss tracker
and class-masked victim selection) stand in a row inside the top (`slc_quad`:
way-mask distribution, miss arbiter, memory port stage, per-class token-bucket
throttles, stack-distance counters, the AXI4-Lite register file and the test
access port), with 26 SRAM macros in all.

![routed quad](runs/top_gds.png)

The design of this commit repairs three faults of release 1.0 (`966ea2f`):
the reset generation in memory IDs could come back while FILLs that carried it
were still out, epoch ends 257 or 258 cycles apart were lost, and a BIST start
took effect only on the TCK edge that leaves Update-DR. A fourth repair makes
`jtag_trst_n` reset the TAP at once, with or without `jtag_tck`, as IEEE
1149.1 requires. The slice's RTL is unchanged by the fourth. The slice of
this commit (run slice-18) gave SIGNOFF PASS at its level at `bebf053`
(28 checks, the bench of the TAP reset repair included). The quad (run
top-32, the RTL of the four repairs on slice-18, the flow of this commit)
gave SIGNOFF PASS at `30466e1` (30 checks), and every one of the project's
own scripts passes on it, flat timing across the hierarchy included
(runs/repairs.rst).
Release 1.0 and its clean-checkout run are recorded in runs/release.rst. No
clean-checkout `make signoff` has been run at this commit.

## Targets and results

Slice figures come from run slice-18 (the slice flow of this commit), from
`signoff run --record` in the working checkout at `bebf053`, which wrote the
slice's rows of `runs/signoff.csv`. Quad figures come from `signoff run
--record` on top-32 with slice-18 at commit `30466e1`, which wrote the quad's
rows. Bench, coverage and mutant figures come from the same runs, and scan,
reset-check, SLVT, IR-phase and flat-timing figures from the own scripts on
top-32 with slice-18. The SRAM timing views are typical-only, so every slack
is an estimate. Runs are listed in [runs/index.rst](runs/index.rst) and
recorded in [runs/closure.rst](runs/closure.rst),
[runs/release.rst](runs/release.rst), [runs/hierarchy.rst](runs/hierarchy.rst)
and [runs/repairs.rst](runs/repairs.rst).

| Target | Limit | Measured | Source |
|---|---|---|---|
| lookups per 1,000 cycles, quad, sustained read workload | at least 3,400 | 3,655 | bench run `sustained` |
| one lookup a cycle per slice, less one per fill, tag state change and shadow-tag write | requirement 1 | missed: a WRITE or INVAL that changes no tag state, a WRITE hit to a dirty line and a FILL that chooses its way again take two slots (2.00 cycles each in 400-request streams at the ports) | specification, Throughput and latency |
| hit response | at most 6 cycles | 5 cycles | bench run `sustained` |
| memory port under the virus | 4 requests in 5 cycles | 800 per 1,000 cycles over the power window | bench run `virus` |
| slice setup, SS / TT / FF, functional mode | at least 0 | +10.7 / +133.9 / +199.6 ps (slice-18) | sign-off |
| slice hold, SS / TT / FF, both modes | at least 0 | +24.8 / +17.0 / +9.1 ps (slice-18) | sign-off |
| quad setup, SS / TT / FF, functional mode | at least 0 | +5.1 / +121.9 / +180.5 ps, output setup +89.4 ps at SS (`mem_valid`) | sign-off, top-32 |
| quad hold, SS / TT / FF, both modes | at least 0 | +14.3 / +10.5 / +7.7 ps | sign-off, top-32 |
| shift mode setup at SS, slice / quad | at least 0 | +246.1 ps (slice-18) / +377.6 ps (top-32) | sign-off |
| flat timing across the hierarchy | at least 0 | functional setup +5.07 ps at SS (`throttle_rate[12]` into `g_class[1].tokens[9]`, as in sign-off) and +180.47 ps at FF; hold +14.27 ps (SS) and +7.73 ps (FF); shift mode setup +110.43 ps | `scripts/flat_sta.py`, top-32 with slice-18 |
| static IR drop at the virus power | slice 0.6%, top 1.8% | slice 0.351% / 0.348% (slice-18); top 1.516% / 1.533% (top-32) | sign-off |
| IR drop at 1.25 times the virus power, both bump phases, stacked over both levels | 3% | stacked 2.31% / 2.31% (nominal), 2.30% / 2.29% (swapped); top alone 1.87% against 2.25% | `scripts/ir_phases.py`, top-32 with slice-18 |
| power under the virus, averaged over virus traffic alone | | slice 57.1 mW (slice-18), quad 244.8 mW (top-32) | sign-off |
| clock slew at TT | 60 ps | slice 37.4 ps (slice-18); top 45.2 ps (top-32) | sign-off |
| port register skew on `clk` at SS | 50 ps | slice 32.5 ps (slice-18); top 15.4 ps (top-32; 15.7 and 14.9 ps at TT and FF) | sign-off |
| signal slew | 320 ps | slice 292.7 ps (slice-18), top 297.6 ps (top-32) | sign-off |
| DRC, LVS, equivalence, gate-level bench, crossings, macros, grid | clean | pass at both levels (slice-18, top-32) | sign-off |
| outline | slice 21,400 um2, quad 113,500 um2 | slice 104.11 x 205.20 um (21,364 um2), quad 476.28 x 238.14 um (113,421 um2, floorplan unchanged) | sign-off goals |
| cells at synthesis / placed | plan: slice 22,000, top 12,000 | slice 25,592 / 30,920 (slice-18), top 24,373 / 30,878 (top-32) | sign-off, `scripts/slvt_share.py` |
| SLVT share of cells | at most 32% | quad 11.49% of 154,558 cells (slice 13.81%, top's own 2.20%) | `scripts/slvt_share.py`, top-32 with slice-18 |
| scan | every flop but the TAP and the synchronizers' first stages | quad 40 chains of 305 to 502 flops (18,725 flops), shift simulation passes (top-32 with slice-18); both stages of the BIST start's TAP reset synchronizer stay off the chains, since the kit's scan flop has no asynchronous clear | `scripts/scan_shift.py` |
| no unknown control output after reset | none | none on the RTL and on both routed netlists (top-32 with slice-18) | `scripts/reset_xcheck.sh` |
| coverage, lines and branches, quad / slice | at least 90% | 99.86% and 99.33% / 99.78% and 99.29% | sign-off |
| mutants caught, quad / slice | 26 of 30 and 14 of 20 | quad 27 and 20, slice 30 and 20 | sign-off |
| memory BIST of all 26 SRAMs from the TAP | passes | passes on RTL and on the routed netlists of both levels | bench run `bist`, sign-off gate-level bench (top-32, slice-18) |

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
unit (`scripts/cells_by_unit.py`), and the equivalence proof of one quad
mutant (`scripts/prove_start_sync.sh`). The flow repeated byte for byte from an
empty build folder at both levels at `617c7c0`, the GDS headers aside; the
GDS dates are now cleared (`flow/common/gds_dates.py`). The slice's port
budgets are derived from flat timing (specification, Slice port budgets). Release 1.0
(`966ea2f`) passed every sign-off check and own script from a clean checkout,
the release bars included. Since then, the three RTL repairs and the TAP reset repair, with a test of
each, the power virus at the memory port's rate with its power window, and the
cases that the interface and integration notes left open are closed. The slice's IR share under that virus is met by the slice grid of this
commit (slice-18: 0.351% / 0.348% against 0.6%), on the slice alone. Both
levels of this commit's design are signed off: slice-18 and top-32 give
SIGNOFF PASS, with the TAP reset repair's crossings, recovery and removal
checks on the layout, and the project's own scripts pass on them.

RTL freeze: the RTL of commit `096973b` was frozen. The memory port stage
(`dc82c5a`), the bandwidth unit's return to per-class charging (`0dcc269`),
the three repairs of release 1.0 (`c1a2237`) and the TAP reset repair
(`132c624`) changed it since, each with its reason in its commit message; the
RTL of `132c624` is the frozen RTL now.

Open:

- Both stages of the BIST start's TAP reset synchronizer stay off the scan
  chains, against the requirement that only first stages and the TAP are
  left off, because the kit's scan flop has no asynchronous clear.
- The tree and global route stages repair hold on clock arrivals of their
  own estimates, and the register clock, whose delay lies in buffers, and the
  core clock, whose delay lies in long wires, scale differently between SS
  and FF. The unhold stage takes out the hold buffers that routing leaves on
  long paths (107 in top-30); it judges the joined nets on the parasitics
  that remain until they are routed again, so it sizes hold buffers before
  any removal.
- Requirement 1 is missed for requests that change no tag state: every WRITE
  and INVAL takes two slots, as does a FILL that chooses its way again
  (specification, Throughput and latency).
- No clean-checkout `make signoff` has been run at this commit. Top-32 is
  top-30's layout up to the unhold stage, with the ECO and later stages of
  this commit run again by `make`. Top-30 was built by `make` in working
  checkouts of the same content, resumed at detailed routing after a session
  stop; its unhold stage ran twice, the first run stopping at
  `check_placement` (runs/repairs.rst).
- The insertion delay of the quad's clock (574 ps at the port registers at SS
  in top-23) was not cut. The 5% derates take about 60 ps from every path between
  clocks or levels that shares no clock path. The clock enters at the west
  edge and runs about 400 um east to slice 3, and slices 0 to 2 take delay
  buffers to match it.
- Global-route parasitics read the core clock's arms later than extraction
  does, by different amounts for each arm (112 to 130 ps more for the east
  arm in top-29), so the balancing done at global route is off once routed.
  The rebalance stage takes delay buffers out on extracted parasitics, and
  the ECO swaps the register clock and slice clock buffers' flavours; neither
  can add delay where an arm is late.
- The top's ECO keeps its own copy of the slew swap that the slice's ECO takes
  from `flow/common/slew_swap.tcl`.
- The ECO of both levels swaps threshold-voltage flavours only; a trial with
  buffers and an incremental route on the top's routed database stopped with
  DRT-1231 (runs/closure.rst).
- `make ci` does not run the `crossings` check, so crossing entries are first
  judged on a layout: a stale entry for the miss payload's generation bits in
  top-28, and the TAP reset entry, which named only the first stages of the
  two new synchronizers, in top-30's first whole sign-off run (mended in
  `aef9f8f`).

Known weaknesses:

- The top's ECO aims setup into a slice's inputs at 5 ps plus twice 5% of
  the slice's largest insertion delay at SS (34.7 ps in all) on the slice's
  view. The factor two comes from two paths measured flat (generation bits
  16 and 0 into slice 0, 19.3 and 22.4 ps worse flat than on the view), not
  from the view, which takes the slice's clock tree without the derates;
  flat timing (`scripts/flat_sta.py`) stays the check of those paths.
- In test mode the BIST start's copy of the TAP reset bypasses its
  synchronizer, so a `jtag_trst_n` pulse that no rising `clk` edge samples,
  with the start toggle at 1 from an earlier start, starts a BIST (seen in a
  simulation of the BIST unit alone). The documents define the BIST start in
  the functional mode only.
- A `jtag_trst_n` fall in the last `clk` cycle of a real BIST start can meet
  the start pulse's register, so a start may reach some engines and not
  others; the interface leaves the outcome of such a start free.
- The ECO's swap script judges hold through a cell on the first path group
  that reaches it, not the worst (`flow/common/setup_swap.tcl`). The top's ECO
  defines it over every group; the slice's ECO keeps it, and the slice's
  sign-off judges the result.
- Three mutants of the quad's draw survive (27 of 30 caught against the bar
  of 26), and no test at the ports can catch them. One inverts the second
  stage of the BIST start synchronizer: `scripts/prove_start_sync.sh` proves
  it equivalent at the BIST unit's ports by induction from corresponding
  states (the mutant's second stage and `start_seen` inverse to the RTL's,
  every other flop equal), and fails on a mutant that is not. Sign-off does
  not prove it equivalent and counts it a survivor. The second inverts the saturation compare of slice 2's parity counter,
  so the counter never counts. Only a lookup of a tag entry with bad parity
  would show it, and no such entry is ever written. The clearing sweep writes
  zeros, BIST leaves all-zero words behind a port lock that only a core reset
  (and its sweep) lifts, a FILL's new entry gets its parity bit from its
  fields, a WRITE hit flips that bit with the state, and an INVAL writes
  zeros. The third holds one tag SRAM's BIST write enable high while
  BIST runs, so every March read also writes its expected value into the word
  it reads. With a fault-free macro the word already holds that value (the
  engine checks that very read), and the model returns the old word on a
  write, so neither the SRAM contents nor the BIST result change.
- The registers run drives STALE_COUNT of every slice into saturation with
  65,540 stale FILLs. ERROR_COUNT, DROP_COUNT and PARITY_COUNT are never
  driven there, so a fault in their saturation alone would go unseen.
- The sustained figure counts READs answered with RETRY as lookups (3,655 in
  the bench of this commit). Without them it was about 3,560 in release 1.0's
  bench, and it was not measured again.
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
- A BIST start during a run restarts the engines that have already finished
  and clears their done and fail flags, so a fail from the first run of a
  restarted engine is lost (interface specification, Memory BIST and test
  access). The repairs of this release changed nothing there.
- To hold the memory port at its full rate, the virus outruns it with misses:
  about 37% of the lookups in the power window get RETRY and write no tag.
- The reset generation has no reset. The four-state reset check gives it a
  power-up value by forcing the D pins of its flops for the first eight
  `clk` edges, which assumes that each netlist flop holds its bit true (the
  check then fails, not passes, if one does not).
- The message model keeps two reset generations, so a READ stays out over one
  core reset at most there; the bound of 2^20 - 1 core resets is not modelled.
- The bench sees the BIST start close the ports 5 cycles after the falling TCK
  edge only; its TCK phase is fixed, so the crossing's one cycle of slack is
  not exercised.
- In the interface specification, three edge cases are derived from the RTL
  and not simulated: a `reg_rst_n` rise that meets a `reg_clk` edge, an
  Update-DR falling edge that meets a `clk` edge, and the two-period minimum
  reset width.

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
