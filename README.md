# FEX: upright-SURF feature extractor

FEX finds upright SURF keypoints in 8-bit luma video and describes each with
64 values, for the visual odometry of an automotive camera processor. It
takes four pixels per cycle at 1.0 GHz on ASAP7. The top level (`fex_top`)
deals 256-column stripes, overlapped by 62 columns, to four copies of one
hardened partition (`fex_stripe`), which builds the integral image, runs the
Hessian box filters at sizes 9, 15, 21 and 27, keeps the 3x3x3 maxima at
sizes 15 and 21 and samples Haar responses on a 20x20 grid. The top
normalizes each descriptor to signed 8-bit values and sends it on a 128-bit
AXI4-Stream. The block holds 79 single-port SRAMs, all of the 256x64 and
256x256 shapes, after the memory release that withdrew the 256x128 shape.

![Top after placement, run 054 (changed RTL): four partitions (south), the descriptor and header SRAMs (north-east), the dealer's port registers above each partition's pixel pins](runs/pnr/fex_top_place.png)

**Status: partition signed off, top not signed off.** The RTL is frozen
(see below), with one later change at the top: the pixel dealer takes a
group's configuration at the port transfer of its `pix_tuser` beat (bench
run `config_hold`). The partition passes the sign-off command in full (run
044b), and rebuilds from synthesis on new machines repeated that database
stage by stage and passed it again (runs 048b, 052b and 054b, the last
with the present twelve-run bench). The top on the changed RTL was routed
to zero router violations and through its closing ECO round (run 055),
and then through a mending stage that routes one crowded spot of the
normalizer again, its hold stage and its final stage to GDS (run 057).
In the top's full sign-off on that database (run 057c), timing (+3.9 ps
setup at SS, +6.0 ps hold at FF), LVS and IR drop pass, as do 24 other
checks; routing and DRC stay open: 379 corner and end-of-line markers,
none a short, remain in the spot, each between a net that the mending
stage routed again and one that it held. That database also carries a
wrong core area, which the mending stage's read-back of its patch set and
which the project's floor-plan check found; the stage now puts the area
back, so the top's stages from the mending stage on must run again and be
signed off again. The top is therefore not signed off. Flat timing on run
057's final netlists misses setup at SS by 1.4 ps on three pixel-input
paths; the top's shift simulation through both final netlists passes.
`make signoff` from an empty build has not been run to its end: on this
machine it takes longer than one working session.

| Item | State | Runs |
|---|---|---|
| Partition layout | routed to 0 router violations, two ECO rounds and a hold stage; SIGNOFF PASS on all 28 checks | 044b, 048b, 052b, 054b |
| Top layout | changed RTL: detailed route to 0 router violations in 12 passes, closing round to -4.5 ps setup with 2,317 router markers left at its bound (run 055); mending stage: the spot's 10,473 nets routed again with their clock rules cleared, 0 markers in the scratch route after 9 passes, 491 router-check markers (no shorts) in the box after the splice, setup +3.9 ps at SS after 3 LVT swaps; hold stage with 15 launching flops given RVT: +2.04 ps hold at FF, +3.93 ps setup at SS; final stage and GDS (run 057) | 055, 057 |
| Top sign-off | run 057c, full run on run 057's final database: SIGNOFF FAIL only because the pending rows for slack, lvs and ir no longer fail (they are now removed); 24 more checks pass; routing (379 markers, no short) and DRC (240 judged markers on the 651 windows drawn) stay open in the mending stage's spot; the database's core area is wrong (see above) | 057c |
| Flat timing | run 057's final netlists: setup -1.4 ps at SS (TNS -2.9 ps, three `pix_tdata` inputs into `u_dealer/pin_data`), hold +12.4 ps at SS; setup +133.5 ps and hold +2.3 ps at FF | 057 |
| Gate-level and shift runs | shift simulation through both levels' final netlists passes on 71,424 scan flops in 18 chains (run 057); the sign-off's gate-level runs pass on run 057's database (run 057c) | 057, 057c, 048b |
| Bench, coverage, mutants | pass at both levels on the changed RTL and the twelve-run bench, bank latency measured at the SRAM ports | 049, 054 |

Open items are listed with their figures in `signoff/pending`, and the
records under `runs/` give each run's detail.

## Targets and results

Figures come from the runs named in the last column (`runs/runs.csv`) and
from the bench's sustained workload (`+test=workload` of `tb/fex_tb.sv`).
Timing after placement uses ideal clocks and estimated wires. SRAM timing
rests on the kit's typical-only views, so every figure that depends on it
is an estimate.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, slow corner | 1.0 GHz, setup met | partition met, +3.5 ps in its sign-off (runs 044b, 048b); top +3.9 ps in its sign-off on run 057's database (run 057c); flat -1.4 ps on three pixel-input paths (run 057) | runs 048b, 057c, 057 |
| Hold at the fast corner | met | partition met, +4.89 ps in its sign-off (runs 044b, 048b); top +6.0 ps in its sign-off on run 057's database (run 057c); flat +2.3 ps (run 057) | runs 048b, 057c, 057 |
| Ring clock | 250 MHz | 1.64 ns of slack at synthesis | run 006 |
| Scan shift | 100 MHz, every flop a scan flop | partition: 16,039 scan flops on four chains, shift simulation passes on the routed netlist (run 048b); top: 71,424 scan flops on 18 chains through both final netlists, shift simulation passes (run 057) | runs 048b, 057 |
| Pixel throughput | 4 pixels per cycle | 4.0005 | bench workload |
| Stall-free density | 7 keypoints per 1000 pixels per stripe | 7.042, no stalled frame | bench workload |
| Bank address to Haar response | at most 6 cycles, every response (plan: 6) | 6, largest over every response, measured at the SRAM ports by the bench's monitor | run 049, every RTL run |
| Cycles per keypoint | 400 / LANES (plan) | 80 at LANES = 5 | run 049, bench workload |
| Descriptors against the model | equal | all equal in twelve runs | bench |
| Partition cells | about 27,000 (estimate); size check at most 81,000 | 77,717 after synthesis | run 031 |
| Top cells | about 15,000 (estimate); size check at most 45,000 | 29,061 after synthesis | run 054 |
| Partition utilization | 52% | 52.0% of the core with the SRAMs counted after placement (run 031), 53.2% routed (run 048), 253.2 x 203.0 um | runs 031, 048 |
| Top outline | about 3.5:1 | 1,048.9 x 302.4 um, 3.47:1 | run 033 |
| Channels between partitions | at most 12 um | held by the floorplan check | run 020 |
| Static IR drop | 3% per rail, 1.5% per level | partition 0.43% (3.01 mV) at 133.6 mW on the bench workload (estimate: SRAM views typical only, run 044b); top 0.93% on VDD and 1.28% on VSS in its sign-off on run 057's database (estimate: SRAM power from Liberty only, run 057c) | runs 044b, 057c |
| SLVT share | at most 28% of cells | partition 16.0% routed (fill and decap not counted); top 12.8% routed | runs 048, 033 |
| Layers | partition M1 to M6, top signals to M7, power M8 and M9 | held by the floorplan check | runs 017, 020 |
| 256x128 instances | none | none in either level's synthesized or final netlist or final DEF; CI checks the netlists it builds | `make check-no-256x128` |
| RTL coverage | 90% of lines and branches | partition 100% and 100% (run 032), top 99.8% and 99.2% (run 033) | signoff coverage |
| Mutants caught | 26 of 30, 14 of 20 control | partition 29 of 30 and 16 of 20; whole block 27 of 30 and 20 of 20 | run 049 (records 022, 047) |

## Known weaknesses

The items below are not sign-off items, and each is open.

| Item | State |
|---|---|
| CI time | 1,205 s in CI's run of commit f5750bc, at the 20-minute aim; the partition's lane alone takes about 23.5 minutes on six threads (section Building), so a loaded machine takes it over |
| Release run | `make signoff` from an empty build runs the levels one after the other: the partition about 3 h 40 min (runs 052, 054), the top's stages to global route 26 min more (run 054) and its detailed route 2 h 52 min (run 055), then the top's closing round (bounded to five ECO routing passes of about 30 minutes each, 3 h 20 min in run 055), its mending stage (21 minutes in run 057) and both sign-offs; the build folder was lost with the machine before runs 048, 050, 052 and 054, and no such run has reached its end |
| Mutant survivor 91 (status copy loaded on every ring edge) | no test: the interface bounds a status read's age at 12 `ring_clk` cycles and leaves its value undefined from a core reset until 12 `ring_clk` cycles after it, and the mutant's copy takes the design's values 0 to 2 ring cycles earlier (record 047), which that rule allows, so no read at the ports tells the two apart |
| Bench runs | the bench holds twelve runs, the sign-off command's limit, so a further case must join an existing run; `config` starts its sweep at an offset set for the dealer before its change and closes in only after six of its seven groups; `config_hold` reaches its held `pix_tuser` beat only through the present stop timing and intake depth (first keypoint columns 31, 33, 35, 38, 40, 42 and 44 of 31 to 46), and reports a short stop as a failure if either changes |
| Whole-block mutant survivors 0, 3 and 21 | by reading (record 022), not proved: 0 changes a bit that is always 0, 3 adds bank reads that no output uses, and 21 (stripe 1's credit taken on stripe 3's beats) is equivalent only while every beat belongs to a group row; the draw on the changed dealer is the same (run 054) |
| Mutant survivors 4, 98, 101 and 105 | equivalent by reading the RTL and by probes on the eleven bench runs (record 047), not proved: the sign-off's equivalence runs on them end undecided at their time limit |
| Mutant survivor 28 | caught by one poll after a reset in `core_reset`, a kill that rests on the present pipeline timing |
| Status crossing at a core reset | when a core reset cuts a status request short, the held vector changes after the request has risen, so the copy need not be a value the counter held; this falls in the window from the fall of `rst_n` until 12 `ring_clk` cycles after its rise, in which the interface leaves a read undefined |
| Review finding 1 | the BANK_LATENCY register still counts from a stamp two cycles before the lattice store loads (RTL frozen); the bench's own monitor measures the bank path in RTL runs, and gate-level runs leave it out |
| Review finding 3 | the burst limit (three size-21 keypoints at two columns, five at 34) is run in one partition at a time; bursts in several partitions at once stall sooner and no run checks them |
| Repeated code | `top_clock.tcl` keeps its own leaf split at the tree stage beside `split_leaf` of `eco_common.tcl`, which the closing round uses, and the diagnostic `scripts/probe_global_route.tcl` repeats the leaf loop of `clock_slew.tcl` (six lines), since an edit to `clock_slew.tcl` starts the partition's closing round again; `port_leads.tcl` repeats the clock-arrival loop of `top_clock.tcl` (six lines), since an edit to `top_clock.tcl` starts the top's tree stage again, and opens its session as `timing_probe.tcl` does (seven lines); `eco.tcl` now sources `eco_common.tcl` (run 052) |
| Pixel capture port skew | the tree stage balances the registers that capture `pix_t*` 40 ps ahead of the partitions' inside arrival, and routing took them 57.5 ps before the mean arrival at the slow corner (run 055), over the sign-off's 50 ps; the top's hold stage now gives their delay chain slower cells (`port_leads.tcl`), which met the bound in the sign-off's timing group; the tree stage itself still aims at 40 ps, so every new top run depends on that late step (record 055) |
| Mending stage | the stage's box is fixed in `settings/fex_top_mend.tcl` from the sign-off's routing markers on run 055's database, so another top run needs it set again from its own check; the scratch route holds the other wires' segments and vias but not their patch rectangles, and it reported 0 markers where the sign-off's routing check then found 379 in the box (run 057c), every one between a rerouted and a held net and 167 of them within 0.1 um of a held net's patch; the rerouted clock nets lose the tree's double-spacing rule, and three row registers of `u_normalizer` behind them then missed hold at FF by up to 2.57 ps until the hold stage gave 15 launching flops RVT (record 057) |
| ECO route time | every round on the partition's routed database stops once on the same untouched scan-enable pin without access (DRT-1231) and loses its route's first part to the retry (about 28 minutes on the earlier machine, about 7 in run 048); the top's closing round in run 055 stopped so twice, on a D pin in `u_normalizer` after 26 minutes and on an SI pin in `u_dealer` in the retry's third pass, so its third and last attempt routed from pass 0 again; each of its ECO routing passes takes about 30 minutes and leaves about 2,200 M1 and M2 spacing markers |

## RTL freeze

The RTL is frozen from the commit that declares it here. Later RTL changes
need a reason from a report, a review or a failing test. The outlines are
fixed from the measured areas below.

| Level | Cells after synthesis | Standard-cell area | Macros | Outline |
|---|---|---|---|---|
| `fex_stripe` | 77,717 | 11,159 um2 after synthesis, 12,867 um2 placed with scan flops and taps (52.0% of the core with the SRAMs) | 19 x fakeram_256x64 | 253.2 x 203.0 um |
| `fex_top` (own logic) | 29,061 | 6,088 um2 placed | 2 x fakeram7_256x256, 1 x fakeram_256x64, 4 x `fex_stripe` | 1,048.9 x 302.4 um |

Figures from runs 031 (partition) and 054 (top). The top's pixel dealer
changed after the freeze (commit 9c75c34), since the bench run
`config_hold` failed: a group took the configuration that stood when its
`pix_tuser` beat left the intake, not when the port took it. The partition's outline
was fixed again after run 028, when its utilization came to count the SRAMs
as the specification's derivation does, and the top's outline follows from
it (run 033).

## Building

The project needs the installed tools: the `signoff` command (the project's
sign-off), OpenROAD and OpenSTA, Yosys with read_slang, OpenROAD-flow-scripts
(`$FLOW_HOME`, platform asap7, used for synthesis), Verilator, Icarus
Verilog, KLayout with its Python module, and Python 3 with NumPy.

| Command | Result |
|---|---|
| `make ci` | the test command, on `THREADS` threads in all (CI gives it 14): bench, coverage and mutants of both levels, design and lock checks, shape filter, four-state run, lane-count elaboration check, partition through global placement, its chains stitched after its tree with a shift simulation through every chain, early sign-off of both levels, floorplan check |
| `make synth-stripe`, `make synth-top` | ORFS synthesis into `build/synth/` |
| `make pnr-stripe`, `make pnr-top` | own layout stages to placement |
| `make route-stripe`, `make route-top` | tree, scan chains, repair, global and detailed route, two ECO rounds on the routed database (repair, then the closing round for clock leaves, slew and setup), at the top a mending stage (one spot's nets routed again alone at default rules, setup by faster flavours), the hold stage, fill and GDS |
| `make abstract-stripe`, `make views-top` | hand-off views from the final database, one corner a session: LEF, slow and fast Liberty (and the partition's typical Liberty for the top's sign-off), netlist, SPEF and SDC (`ABSTRACT_SOURCE=5_cts` for early partition views) |
| `make check-floorplan`, `make check-layout` | floorplan, Vt share, outline and scan targets of both placed or final levels |
| `make scan-shift-stripe`, `make scan-shift-top` | shift simulation through every chain of a routed level |
| `make flat-timing` | both levels' routed netlists and parasitics timed flat in OpenSTA, at the slow and fast corners |
| `make signoff` | every level from its netlist to GDS and views, the checks above, then `signoff run --record` at both levels, and `signoff run --release` at both once both give SIGNOFF PASS |
| `make pnr-images`, `make route-images` | layout pictures in `runs/pnr/`: placed databases, and the final GDS (metal layers) |
| `make shapes`, `make test-shapes` | SRAM shape filter, and its run on a withdrawn shape |

`build/` is a link to a folder outside the checkout, and CI links it to a
new, empty folder on every run. Every stage is redone
when the content of its inputs changes. The stages after placement also
count their thread count as an input, since runs repeat exactly only at
one count: the databases recorded here were built with `THREADS=8` (10 for
detailed routing and the ECO rounds, fixed in `flow/route.mk`).

CI's own run of `.ci/run` on this machine for commit f5750bc passed in
1,205 s, at its 20-minute aim. A run on a clean clone of commit 056164d
with an empty HOME and `THREADS=6`, beside the top's detailed route on 10
threads, passed in 2,424 s. Its partition lane took 1,410 s: synthesis
(176 s), the layout stages to global placement (1,014 s, of which
timing-driven global placement of 78,701 cells takes about 690 s, the same
on four threads as on eight), and the tree with the stitched chains and
their shift simulation (220 s). The top's bench, coverage and mutants took
2,423 s on the one job that six threads leave them; at the 14 threads that
CI gives they get six jobs.

`make handoff STRIPE_RUN=N TOP_RUN=N` collects both levels' views into
`build/handoff/` with a generated manifest (`scripts/write_handoff.py`),
after `make check-views` has read each view back in a fresh session: the
top's abstract with the partition's and the SRAMs', and each Liberty view
against its own netlist at every corner. `make test-view-checks` shows
both checks stopping a bad view. `design.json` and
`designs/fex_stripe.json` are generated by `scripts/write_design_json.py`,
the test cases under `tests/cases/` by `tests/gen_cases.py`, and the
pictures under `runs/pnr/` by `make pnr-images`.

## Documents

- `doc/specification.rst`: the design, bit for bit, with the floorplan,
  clocking and derived budgets.
- `doc/interface.rst`: ports, registers and the outcome wherever requests
  meet.
- `doc/design_review.rst`: review findings and the runs that cover them.
- `runs/`: the run table and records.
