# Walleyen-DLX

Walleyen-DLX is the downstream link decoder and memory ECC transcoder of a
buffered-DIMM chip, built in ASAP7 for 1.475 GHz at SS, 0.63 V, 100 C. It takes
1,024-bit frames from the PCS as four 256-bit beats, corrects up to ten bit
errors per frame with a shortened BCH code over GF(2^11) in one of four
hardened decoder slices (`dlx_slice`), restores frame order in a 64-frame
reorder buffer, returns failed sequence numbers to the link transmitter for
replay, and sends each 64-byte write line to memory as eight RS(10,8) chipkill
codewords. Command slots follow in order on their own stream. The top
(`dlx_top`) holds the dispatcher, the four slices, the reorder buffer with
eight 128x64 register files, replay control, the drain and the register block.

![Top level after routing (R18): four slices north to south, dispatcher west, reorder macros east](runs/dlx_top_routed.png)

## State

Both levels of revision A0 are built from the RTL to GDS at full size from
committed files: synthesis, floorplan, power grid, scan flops and chains,
spares, clock trees, routing, a scripted ECO stage, fill and GDS, with timing
and abstract views for each corner. Revision A1, a metal-only change of the
routed A0 databases built from spare cells, is built on them by script.

| Level | Revision | Verdict of the whole sign-off run | Run |
|---|---|---|---|
| `dlx_slice` | A0 | **SIGNOFF PASS**, 27 checks | R17 |
| `dlx_top` | A0 | **SIGNOFF PASS**, 28 checks | R18 |
| `dlx_slice` | A1 | **SIGNOFF PASS**, 28 checks, frozen check included | R19 |
| `dlx_top` | A1 | **SIGNOFF PASS**, 29 checks, frozen check included | R19 |

The project's own checks on the same layouts pass: four-state start, the
survivors applied by hand, the reachability proofs, scan shift, flat timing,
the clock tree, SLVT share, spares, the IR-drop split, the spread drop check,
the floorplan report, idle power and the base layers, and for A1
equivalence, the bench and scan shift (runs R17 to R19). One `make
signoff` from a clean clone of commit c841640 (run R20) rebuilt both levels
of both revisions and passed every step, 22 of 22, with sign-off figures
identical to those of R17 to R19. The release bars (`signoff run
--release`) pass at both A0 levels and at the A1 slice; the A1 top's release
run had not ended when this was written.

**Release 1.0 is the design of commit c841640**, signed off at both levels of
both revisions. Later commits change documents, records and the tools notes
only.

The RTL is **frozen at commit 6c8a979**. Every RTL change since names the
report that called for it: the assertions of commit fae8f61, called for by
sign-off's mutant reports of run R12, which leave both synthesized netlists
unchanged. Coverage runs in CI. The figures below come from these runs:
the slice of R17 is the layout of R12 (flow of commit 2cfaf9f), signed off
with the configurations of commit 6f3ae52; the top of R18 was built with the
flow and constraints of commit c53ed07 and signed off with the configurations
of that commit; A1 (R19) was built on those databases with the ECO scripts
and signed off with the configurations as they stand at commit d8f5f64. CI
passed on a clean clone of commit d8f5f64 (7 steps, 29 minutes); later
commits change documents and records only. The records are in `runs/`, indexed in `runs/index.rst`,
with excerpts of the sign-off reports in `runs/excerpts/`.
Sign-off's lock comparison reads the locked limits outside this repository,
so the runs above, made in a separate checkout, show it as not applicable;
`signoff lock` on this checkout passes.

## Outline as built

| Level | Die (um) | Die area (um2) | Core (um) | Core area (um2) | Basis |
|---|---|---|---|---|---|
| `dlx_slice` | 249.5 x 40.2 | 10,039 | 247.4 x 38.07 | 9,417.5 | 57.0% starting utilization |
| `dlx_top` | 339.7 x 213.0 | 72,369 | 337.6 x 210.9 | 71,180 | 1.59:1, channels between slices 10.0 um |

## Targets and measured results

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.475 GHz (677.9 ps), 20 ps setup and 8 ps hold uncertainty, 5% OCV | slice: setup +25.1 ps, hold +9.0 ps; top: setup +18.9 ps, hold +5.6 ps (sign-off, both modes, every corner); flat timing of the top with four slices: setup +11.33 ps at SS, hold +6.72 ps at FF | R17, R18 | met |
| Register clock, scan shift | 100 MHz asynchronous; shift 200 MHz | met at every corner in sign-off's shift mode at both levels | R17, R18 | met |
| Port budgets and port skew | PCS 270 ps in, memory ready 340 ps in, memory 305 ps out, link 370 ps out, register port 4 ns; scan ports no functional budget | met in sign-off's sdc, slack and clocks checks at both levels | R17, R18 | met |
| Throughput | a frame every 4 cycles at 64 bits and up | 4.000 cycles per frame (bench `workload`) | sign-off bench check | met |
| Slice latency | 44 cycles at 64 bits, 60 at 32 (41 at the built 80) | 38 to 39 at 80, 41 to 42 at 64, 57 at 32 (slice unit harness); bounded end to end in the bench | RTL unit runs, `make width32` | met in simulation |
| Slice starting utilization | 57% | 57.0% of a 9,418 um2 core | floorplan-report | met |
| Top outline | about 1.6:1, channels at most 12 um | 339.7 x 213.0 um, 1.59:1, channels 10.0 um | floorplan-report | met |
| Pin sides | PCS west, memory east, link and register north | all pins on their edges; the slices' scan chains leave west beside the channel under each slice | floorplan-report | met |
| Routing layers | slice M1-M6, top M1-M7, grid M8-M9 | slice wires on M2-M6, top on M2-M7, grid on M1-M9; no router violation at either level | R17, R18 | met |
| SLVT share | at most 25% of cells | 15.35% slice, 7.84% top, 13.34% overall | vt-share, R18 | met |
| Skew across the hierarchy | 120 ps at every corner | 54.9 ps at SS, 42.1 at TT, 35.6 at FF (flat routed design) | clock-skew, R18 | met |
| Clock limits derived from timing | port registers within 33.9 ps of the mean, four slices' leaves 52.2 ps, one slice 35 ps, slice pins 17.2 ps | port registers 21.1 ps before to 6.2 ps after the mean at SS, slice pins 5.5 ps apart; insertion to the top's registers 283.5 ps mean at SS, 224.9 at TT, 195.1 at FF (published in the integration notes) | clock-skew, R18 | met |
| Idle standard-cell power | at most 15% of full-rate power | 8.59 of 135.59 mW, 6.33% | idle-power, R18 | met |
| Static IR drop | 3% per rail: slice 0.7%, top 2.3% | slice 0.35% VDD, 0.39% VSS; top 1.75% VDD, 1.21% VSS in sign-off's check, each slice drawing 38 mW (run R16); 1.93% and 1.79% with the slices' current spread along their pins | R17, R18 | met |
| Spares | a group within 25 um of any point, at most 2% of cell area | slice 19 groups, 23.2 um, 0.40%; top 76 groups, 20.1 um, 0.97% | spares, R18 | met |
| Revision A1 | spares only, no cell added, moved or resized, each change within 30 gates | slice change 4 gates, top change 8 gates; frozen check: base layers, placement, pins, outline and clock tree unchanged at both levels | R19 | met |
| Cells | planned 58,000 per slice, 35,000 top | 34,040 per slice at 80 bits (the planned size is corrected to about 34,000 in the specification); top 37,782 (sign-off's count of the synthesized netlists) | R17, R18 | recorded |

## Verification

| Check | Result | Where |
|---|---|---|
| Testbench, twelve runs in Verilator | all pass, 4.000 cycles per frame | sign-off bench check, both levels, R17, R18 and CI |
| Coverage of the frozen RTL | lines 99.4% (978 of 984), branches 99.1% (323 of 326), over the twelve runs, no exclusion; the branch missed in replay control is unreachable (proof); slice 100% and 100% | sign-off coverage check at the top, R18 and CI |
| Mutants | slice: 30 of 30 overall, 17 of 20 in control logic; top: 28 of 30 and 18 of 20 (bars 26 of 30 and 14 of 20); every survivor has a test, below | sign-off mutant check, R17, R18; the top's also in CI |
| Surviving mutants that change only power or idle state | each of the five, applied by hand to a copy of the RTL, fails the workload run on an assertion | `make survivors` |
| Reachability proofs | a stall refusal of `head` always sees a later number; a start of frame always finds a free slice at the built width; each fails where its branch can be reached | `make proof`, CI |
| Gate-level simulation | routed netlists pass the bench from random and all-ones starts | sign-off gatesim, R17, R18 |
| Equivalence | routed netlists equal to the RTL at both levels; A1 netlists equal to the patched RTL | sign-off equiv and rtl, R17, R18, R19; `make equiv a1-equiv` in CI |
| Four-state start | no control output unknown after reset; fails on a planted missing reset | `make xcheck`, CI |
| Scan shift | 8 slice chains of 330 and 331 flops; 40 chains through the top and slices; fails on a broken chain | `make scan-shift`, R18; `make a1-scan-shift` for A1 |
| Revision A1 bench | twelve runs pass on the patched RTL and bench, with both changes and with the top's alone; each bench patch fails on the A0 RTL | `make a1-bench`, R19 |
| DRC of the top | sign-off samples 150 of the die's 748 windows a run; the default draw and seeds 2 and 3 pass on the R18 layout, as on R17 | R17, R18 |
| Reference model self-test | 28 passed | `make model-test`, CI |
| Protocol models | both find no error: messages 3.5 million states, write-back 1.4 million | `make model` (outside CI) |

Sign-off's mutant check builds its mutants from the RTL without its
assertions, so its figures keep seven survivors. Each has a test, as the
table shows. The five that change only power or idle state are caught by
assertions in the RTL, and the workload run fails on each of them applied by
hand to a copy of the RTL. The other two lie in logic that is never reached
at the built width, which `make proof` proves.

| Level | Survivor | Change | Caught by |
|---|---|---|---|
| slice | 93 | `in_valid` inverted in the busy term (`dlx_slice_ctrl`), root gate held open while idle | assertion: an empty slice drops busy |
| slice | 99 | Chien terms updating while inactive (`dlx_chien`) | assertion: the terms hold between frames |
| slice | 110 | receive flag held after a frame (`dlx_slice_ctrl`) | assertion: the flag falls with the last word |
| top | 92 | frame-buffer macro clock enable held on (`dlx_frame_buf`) | assertion: no macro clock edge without an access outside reset |
| top | 108 | reset term of the slice's root-gate enable stuck at 0 (`dlx_slice`) | assertion: the root gate is open after every cycle of reset |
| top | 29 | door drops counted in every cycle with no free slice (`dlx_dispatch`) | never reached at W = 64 and 80 (proof); at W = 32 the `registers` run's burst of copies reads CNT_DROP and fails |
| top | 18 | no NAK from a stall refusal of a head with three replays and no later number done (`dlx_replay`) | never reached (proof); it is the branch that coverage misses |

Each of the project's own checks has a bad input that it is seen to fail on
(`make flat-timing-bad clock-skew-bad scan-shift-bad vt-share-bad spares-bad
ir-split-bad ir-spread-bad idle-power-bad spare-report-bad base-layers-bad`,
and `make xcheck` plants its own fault). The first seven were last seen to
fail in R12, the others when they were added.

## Open items

Nothing stands in `signoff/pending`. What remains open:

- Global routing of the top ends with 5 tracks over on 5 gcell edges (R18),
  each over by one track with free tracks beside it, in the east strip at
  the reorder macros and the memory pins; detailed routing leaves no
  violation. The channels' overflow of R12 (1,124 tracks) is gone (R15).
- The top's clock tree was not shortened. The flat setup margin is
  +11.33 ps at SS (R18); the changes that run R14 proposes (stronger unit
  clock gates, smaller leaves at the top, the macro gates beside their
  macros) were not tried.
- Where two reorder macros abut, the macro grid leaves one to three of each
  macro's 44 M4 supply rails a rail without a via (R13); the drop there is
  within the share in both drop checks.
- Sign-off's DRC of the top samples 150 of the die's 748 windows a run, so
  the three draws that passed on R18 (the default, seeds 2 and 3) cover at
  most 450 windows; no full-die run was made.
- The revision A1 top with the A0 slice (`A1_SLICE=a0`, the build if the
  host vendor declines the slice change) was built, proved equivalent and
  passed its bench in trials, but was not signed off on the released
  databases.
- The register-file macros have typical-only timing views and the kit's
  power models, so figures through them are estimates.
- The static drop is judged on sign-off's power window, the whole workload
  run, on which the busiest slice draws 36.9 mW (R16). Over the steady
  full-rate part of that run a slice draws 50.5 mW, and the top's own cells
  more than their average; the drop at steady full rate was not run.
- Two review cases of revision A1 have no bench check: a poisoned release
  with the register port idle, and POISONED already set at a poisoned line's
  first beat (review table, rows 23 and 24).

## Building

The flow needs the ASAP7 kit of OpenROAD-flow-scripts, KLayout for pictures
and the GDS merge, rumur for `make model`, the four tools listed with their
versions and the steps they run in `tools/README.rst`, and the machine's
`signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: reference model self-test, sign-off's lock, design, bench and coverage checks at both levels, the four-state run, the width-32 bench, mutants, the reachability proofs, and the flow at full size through routing and the ECO stage with the floorplan and route checks, sign-off's early and layout checks, equivalence of the routed netlists, and the revision A1 change of both levels with its route checks and equivalence |
| `make signoff` | both levels of both revisions from a clean checkout to GDS, views and hand-off views, the sign-off command on the four configurations with `--record`, and the project's own checks of both revisions (four-state run, survivors, proofs, scan shift, flat timing, clock skew and insertion, SLVT share, spares and the spare-coverage report, IR-drop split and the spread drop check, floorplan report, idle power, base layers, A1 equivalence, bench and scan shift); the last line counts the verdicts. It runs outside CI |
| `make dlx_slice-place`, `make dlx_top-place` | synthesis, floorplan, power grid, scan flops, spares and placement of a level |
| `make dlx_slice-gds`, `make dlx_top-gds` | scan chains, clock tree, routing, ECO stage and GDS of a level |
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF and SDC by mode of both levels of both revisions in `build/handoff/` |
| `make a1`, `make a1-bench`, `make a1-equiv` | the revision A1 change of both levels on the routed A0 databases (`A1_SLICE=a0` builds the top's change alone), its bench runs and its equivalence |
| `make spare-report` | the spare-coverage report of each level's routed database (`REVISION=a1` for A1) |
| `make ir-spread`, `make proof`, `make survivors` | the top's drop with the slices' current spread, the reachability proofs, the hand-applied survivors |
| `make pictures` | layout pictures of both levels |
| `make model` | the two protocol models |

CI runs `.ci/run`, which calls `make ci`.

## Layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` the register files' behavioural models |
| `tb/` | self-checking testbench |
| `model/` | reference model, generators, protocol models |
| `doc/` | specification, interface description, integration notes, design review table |
| `eco/` | revision A1: RTL and testbench patches, one per change, and the metal-only ECO scripts |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, placement, clock tree, routing, ECO and view scripts |
| `tools/` | everything that names a particular tool |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `checks/` | the project's own checks |
| `tests/` | bad inputs and planted faults of the own checks, and the survivors applied by hand |
| `runs/` | run table, run records, sign-off excerpts and pictures |
