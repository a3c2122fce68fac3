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
this commit (run slice-18) gave SIGNOFF PASS at its level in the working
checkout at `9c5af7a` (28 checks); its bench, which holds the quad around it,
now also compiles the TAP reset's new synchronizer, and that run has not been
repeated. The quad is not signed off at this commit. Top-29, the
quad on slice-18 with the RTL before the TAP reset repair, went through the
rebalance and unhold stages and the ECO to GDS. `signoff run --only` on its
slack, clocks, electrical, parasitics, corners, routing and placement passed
all but setup at SS, which misses by 32.5 ps on 29 payload registers of the
memory port stage (runs/repairs.rst). Top-28's clock misses are mended there
(port skew 22.6 ps against 92.4 ps, clock slew 39.8 ps against 71.5 ps). Top-30,
the quad with the TAP reset repair and the flow of this commit, has been
started and has not reached GDS.
Release 1.0 and its clean-checkout run are recorded in runs/release.rst. No
clean-checkout `make signoff` has been run at this commit.

## Targets and results

Slice figures come from run slice-18 (the slice flow of this commit), from
`signoff run --record` in the working checkout, which wrote the slice's rows
of `runs/signoff.csv`; slice-17's figures, on which the quad's figures stand,
are in runs/index.rst. Quad figures come from `signoff run
--record` on top-28 with slice-17 at commit `496418d`, which wrote the
quad's rows, except where a row names top-29: those come from `signoff run
--only slack,clocks,electrical,parasitics,corners,routing,placement` on
top-29 at commit `3661605` (RTL before the TAP reset repair). Bench, coverage and mutant figures come from the bench runs
named, and scan, reset-check, SLVT, IR-phase and flat-timing figures from the
own scripts on top-28 with slice-17. The SRAM timing views are typical-only, so every slack is
an estimate. Runs are listed in [runs/index.rst](runs/index.rst) and recorded
in [runs/closure.rst](runs/closure.rst), [runs/release.rst](runs/release.rst),
[runs/hierarchy.rst](runs/hierarchy.rst) and
[runs/repairs.rst](runs/repairs.rst).

| Target | Limit | Measured | Source |
|---|---|---|---|
| lookups per 1,000 cycles, quad, sustained read workload | at least 3,400 | 3,655 | bench run `sustained` |
| one lookup a cycle per slice, less one per fill, tag state change and shadow-tag write | requirement 1 | missed: a WRITE or INVAL that changes no tag state, a WRITE hit to a dirty line and a FILL that chooses its way again take two slots (2.00 cycles each in 400-request streams at the ports) | specification, Throughput and latency |
| hit response | at most 6 cycles | 5 cycles | bench run `sustained` |
| memory port under the virus | 4 requests in 5 cycles | 800 per 1,000 cycles over the power window | bench run `virus` |
| slice setup, SS / TT / FF, functional mode | at least 0 | +10.7 / +133.9 / +199.6 ps (slice-18); slice-17 +14.5 / +127.2 / +188.9 ps | sign-off |
| slice hold, SS / TT / FF, both modes | at least 0 | +24.8 / +17.0 / +9.1 ps (slice-18); slice-17 +25.6 / +18.8 / +11.2 ps | sign-off |
| quad setup, SS / TT / FF, functional mode | at least 0 | top-29: missed, -32.5 ps at SS on 29 payload registers of the memory port stage (541.3 ps in all), +83.9 / +142.8 ps at TT / FF, output setup +21.1 ps at SS (`mem_valid`); top-28 +5.4 / +109.6 / +159.5 ps | sign-off, top-29 and top-28 |
| quad hold, SS / TT / FF, both modes | at least 0 | top-29 +9.4 / +15.8 / +7.8 ps; top-28 +13.8 / +15.6 / +5.3 ps | sign-off, top-29 and top-28 |
| shift mode setup at SS, slice / quad | at least 0 | +246.1 ps (slice-18) / +388.7 ps (top-29), +364.6 ps (top-28) | sign-off |
| flat timing across the hierarchy | at least 0 | missed: functional setup -20.32 ps at SS on one path, `generation[4]` into slice 0's `head_current`; hold +13.80 ps (SS) and +5.25 ps (FF), shift mode passes | `scripts/flat_sta.py`, top-28 with slice-17 |
| static IR drop at the virus power | slice 0.6%, top 1.8% | slice 0.351% / 0.348% (slice-18; slice-17 0.542% / 0.610%, missed); top 1.515% / 1.532% (top-28) | sign-off |
| IR drop at 1.25 times the virus power, both bump phases, stacked over both levels | 3% | stacked 2.55% / 2.63% (nominal), 2.53% / 2.62% (swapped); top alone 1.87% against 2.25% | `scripts/ir_phases.py`, top-28 with slice-17 |
| power under the virus, averaged over virus traffic alone | | slice 57.1 mW (slice-17 and slice-18), quad 244.5 mW (top-28) | sign-off |
| clock slew at TT | 60 ps | slice 37.4 ps (slice-18); top 39.8 ps (top-29), 71.5 ps in top-28, missed there on the 9 pins of the core reset synchronizer's leaf | sign-off |
| port register skew on `clk` at SS | 50 ps | slice 32.5 ps (slice-18); top 22.6 ps (top-29; 20.9 and 26.6 ps at TT and FF), 92.4 ps in top-28, missed there at the core reset synchronizer's output flop | sign-off |
| signal slew | 320 ps | slice 292.7 ps (slice-18), top 294.7 ps (top-29), 293.9 ps (top-28) | sign-off |
| DRC, LVS, equivalence, gate-level bench, macros, grid | clean | pass at both levels (slice-18, top-28) | sign-off |
| outline | slice 21,400 um2, quad 113,500 um2 | slice 104.11 x 205.20 um (21,364 um2), quad 476.28 x 238.14 um (113,421 um2, floorplan unchanged) | sign-off goals |
| cells at synthesis / placed | plan: slice 22,000, top 12,000 | slice 25,592 / 30,817 (slice-17), top 24,237 / 30,285 (top-28) | sign-off, `scripts/slvt_share.py` |
| SLVT share of cells | at most 32% | quad 11.56% of 153,553 cells (slice 13.85%, top's own 2.24%) | `scripts/slvt_share.py`, top-28 with slice-17 |
| scan | every flop but the TAP and the synchronizers' first stages | quad 40 chains of 306 to 502 flops, shift simulation passes (top-28 with slice-17); with the TAP reset repair both stages of the BIST start's TAP reset synchronizer stay off the chains (top-30's scan stage), since the kit's scan flop has no asynchronous clear | `scripts/scan_shift.py` |
| no unknown control output after reset | none | none on the RTL and on both routed netlists (top-28 with slice-17) | `scripts/reset_xcheck.sh` |
| coverage, lines and branches, quad / slice | at least 90% | 99.86% and 99.33% / 99.78% and 99.29% (same run, RTL of `132c624`) | sign-off |
| mutants caught, quad / slice | 26 of 30 and 14 of 20 | quad 26 and 20, slice 30 and 20 (`signoff run --only lock,design,bench,mutants,coverage` on the RTL of `132c624`); quad 28 and 20 at `1d9aa90` | sign-off |
| memory BIST of all 26 SRAMs from the TAP | passes | passes on RTL and on the routed netlists of both levels | bench run `bist`, sign-off gate-level bench (top-28, slice-18) |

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
budgets are derived from flat timing (specification, Slice port budgets). Release 1.0
(`966ea2f`) passed every sign-off check and own script from a clean checkout,
the release bars included. Since then, the three RTL repairs and the TAP reset repair, with a test of
each, the power virus at the memory port's rate with its power window, and the
cases that the interface and integration notes left open are closed. The slice's IR share under that virus is met by the slice grid of this
commit (slice-18: 0.351% / 0.348% against 0.6%), on the slice alone.

RTL freeze: the RTL of commit `096973b` was frozen. The memory port stage
(`dc82c5a`), the bandwidth unit's return to per-class charging (`0dcc269`),
the three repairs of release 1.0 (`c1a2237`) and the TAP reset repair
(`132c624`) changed it since, each with its reason in its commit message; the
RTL of `132c624` is the frozen RTL now.

Open:

- The quad is not signed off. The TAP reset repair changes the quad's RTL,
  so the quad is laid out again (top-30, started with the flow of this
  commit). Its last layout, top-29, misses setup at SS by 32.5 ps on
  `mem_ready` into 29 payload registers of the memory port stage: the last
  hold buffer on `mem_ready`, a BUFx2 before 22 loads of the payload
  multiplexers' select tree, takes 83.5 ps at SS. The unhold stage now sizes
  such buffers up (on top-29's database, without a route, BUFx4f and -41.9 ps
  before any swap against -83.6 ps); no layout has gone through that step.
  Function, logic, DRC, LVS, IR, power and the project checks were not run on
  top-29.
- Flat timing, the IR phases and the other own scripts have not been run on a
  layout since top-28, where flat timing missed functional setup at SS by
  20.32 ps on `generation[4]` into slice 0's `head_current`. The top's flow
  now aims setup into a slice 29.7 ps past the view's reading (top-29: at
  least +10.4 ps into slice 3 at the ECO's start).
- The tree and global route stages repair hold on clock arrivals of their
  own estimates, and the register clock, whose delay lies in buffers, and the
  core clock, whose delay lies in long wires, scale differently between SS
  and FF. The unhold stage takes out the hold buffers that routing leaves on
  long paths (144 in top-29); it judges the joined nets on the parasitics
  that remain, which read one buffer 11.7 ps faster than the route's
  extraction did.
- The TAP reset repair is checked on the RTL and on a synthesized netlist
  only. Its new test fails on the RTL before it (all four TCK-stopped cases
  start the BIST) and passes after it; bench, coverage and mutants pass at
  both levels. Not yet run on a layout: the crossings check of the two new
  asynchronously cleared synchronizers under the `reset` scheme, recovery and
  removal on the 58 TAP flops at every corner (on the synthesized netlist with
  ideal clocks, shift-mode removal at the TAP synchronizer's clears read
  -25.3 ps), and the clock inverter that the six falling-edge TAP flops now
  hang from.
- Two of the quad's drawn mutants survive in the new synchronizer logic
  (26 of 30 caught against the bar of 26, 28 before the repair). One holds
  `test_mode` low in the BIST start's TAP reset synchronizer, which only
  moves a test-mode release by two `clk` cycles; the other inverts the start
  synchronizer's output, which a toggle does not reveal (not proved
  equivalent). Neither has a test yet.
- Requirement 1 is missed for requests that change no tag state: every WRITE
  and INVAL takes two slots, as does a FILL that chooses its way again
  (specification, Throughput and latency).
- No clean-checkout `make signoff` has been run at this commit; the layout was
  built by `make` in the working checkout from an empty build folder.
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
- `make ci` does not run the `crossings` check, so the stale crossing entry
  for the miss payload's generation bits (bits 16 to 31, constant before the
  repair) was first seen by top-28's whole sign-off run; the entry is mended
  and `--only crossings` passes on top-28.

Known weaknesses:

- A `jtag_trst_n` fall in the last `clk` cycle of a real BIST start can meet
  the start pulse's register, so a start may reach some engines and not
  others; the interface leaves the outcome of such a start free.
- The integration notes' scan chain table and flop counts are those of runs
  top-16 to top-23; the TAP reset repair takes one more flop off the chains.
- The ECO's swap script judges hold through a cell on the first path group
  that reaches it, not the worst (`flow/common/setup_swap.tcl`). The top's ECO
  defines it over every group; the slice's ECO keeps it, and the slice's
  sign-off judges the result.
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
