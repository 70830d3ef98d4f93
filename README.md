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

![Top level after routing (release 1.3, run R25): four slices north to south, dispatcher west, reorder macros east](runs/dlx_top_routed.png)

## State

Both levels of revision A0 are built from the RTL to GDS at full size from
committed files: synthesis, floorplan, power grid, scan flops and chains,
spares, clock trees, routing, a scripted ECO stage, fill and GDS, with timing
and abstract views for each corner. Revision A1, a metal-only change of the
routed A0 databases built from spare cells, is built on them by script in two
forms: with the changes of both levels, and with the top's change alone on
the A0 slice (`A1_SLICE=a0`), the form that ships if the host vendor does not
approve the slice's change.

### Release 1.3

**Release 1.3 is the design of commit 31c2fdd.** One `make signoff` from a
clean clone of that commit, with an empty `HOME`, a new build folder and the
locked limits in place (run R26), rebuilt both levels of both revisions and
the A1 top on the A0 slice, signed off the five configurations below with
`--record`, and ran the project's own checks: all 31 steps passed, and its
last line reads `signoff: 31 passed, 0 failed`. Every
GDS that it built is byte for byte that of run R25, in which the top was
laid out again. The release bars (`signoff run --release`, under which
nothing may be open) were run on that build for every configuration, each
with its own output folder and each to its end. Later commits add a unit
testbench of the reorder buffer with its make targets and CI steps, and
change documents and run records; none changes a file that sign-off reads.
CI (`make ci`) passed on a clean clone of commit bd11b51, which has the
design of release 1.3: 10 of 10 steps in 74 minutes.

| Configuration | Level and revision | Whole sign-off run (`make signoff`) | Release bars | Run |
|---|---|---|---|---|
| `dlx_slice` | slice, A0 | **SIGNOFF PASS**, 28 checks | **SIGNOFF PASS**, 29 checks | R26 |
| `dlx_top` | top, A0 | **SIGNOFF PASS**, 29 checks | **SIGNOFF PASS**, 30 checks | R26 |
| `dlx_slice_a1` | slice, A1 | **SIGNOFF PASS**, 29 checks, frozen check included | **SIGNOFF PASS**, 30 checks | R26 |
| `dlx_top_a1` | top, A1 on the A1 slice | **SIGNOFF PASS**, 30 checks, frozen check included | **SIGNOFF PASS**, 31 checks | R26 |
| `dlx_top_a1_on_a0` | top, A1 on the A0 slice | **SIGNOFF PASS**, 30 checks, frozen check included | **SIGNOFF PASS**, 31 checks | R26 |

Every release run passed its lock comparison. Power and static drop are
signed off at steady full rate at both levels: sign-off's power window is the
`workload` run's steady stretch, frames 300 to 1,100 entering every four
cycles (1,270.9 to 3,440.5 ns, 3,200 cycles), whose bounds the run prints as
the figures `full_rate_from_ns` and `full_rate_to_ns` and both levels'
configurations take by name.

Release 1.3 mends four faults of the release 1.2 RTL. The RTL freeze of
commit 6c8a979 is lifted for these four changes alone:

| Fault in release 1.2 | Mend | Test that fails on release 1.2 |
|---|---|---|
| A read that meets the start of a core reset returns 0 | the core side's handshake state and read data are kept through a core reset (commit 5ae76d9) | bench `reset_access` (in the `core_reset` run) |
| Failing copies of `head` in step with the stall timer hold every refusal off | a refusal that meets a CLAIMED `head` waits for the claim to resolve (commit 3d69704) | bench `stall_step` (in the `poison_race` run and `make width32`), model self-test |
| At W = 32, frames every eight cycles with spread beats are dropped | a slice takes a frame section by section, the open slice furthest into its feed first (commits b2832a1 and a460ddd) | bench `gapped` in `make width32` |
| An RTL assertion stops every simulation of shift mode | the frame buffer's macro clock assertion holds only with `scan_en` at 0 (commit ebcc5a0) | bench `shift` (in the `idle` run) |

Each new test fails on the release 1.2 RTL and passes on release 1.3.
Sign-off's bench takes at most twelve runs, so `reset_access` runs as the
second part of the `core_reset` run, `shift` of the `idle` run and
`stall_step` of the `poison_race` run. All twelve runs pass at W = 80, and
`workload`, `gapped` and `stall_step` at W = 32. The constraints, the power
grid script and the slice's sign-off configuration state the reset
synchronizer, the slice's 0.7% drop share and its 2.5 ns shift port budget
truly. The documents state the changed rules (Walleyen-DLX Interface,
sections 3, 7, 10 and 11; Specification, sections 4.6, 5.4 and 11), and the
design review lists the four faults.

The slice's synthesized netlist and layout are those of release 1.2. The top
was synthesized, laid out and given its A1 change again, in both forms, with
the layout scripts of release 1.2 (run R25). The A1 top's ECO now joins the
flag's read term at the D input of `read_hold[1]`, since the rebuilt read
multiplexer has no single net for the configuration terms. The release 1.2
script stays in `eco/release_1_2`, outside the build and CI, and runs from a
checkout of commit ae0300f.

### Release 1.3 against release 1.2

| Figure | Release 1.2 (R24) | Release 1.3 (R26) | Check |
|---|---|---|---|
| Setup / hold, top | +31.0 / +4.9 ps | +16.4 / +5.2 ps | sign-off slack check |
| Setup / hold, A1 top on the A1 / A0 slice | +31.0 / +4.9 ps, both forms | +16.3 / +5.2 ps and +16.4 / +5.2 ps | sign-off slack check |
| Setup / hold, slice | +25.1 / +9.0 ps | +25.1 / +9.0 ps | sign-off slack check |
| Flat timing, setup at SS / hold at FF | +16.50 / +5.21 ps | +12.61 / +5.40 ps | flat-timing |
| Top's synthesized cells | 37,782 | 38,015 | sign-off's `synth_cells` |
| Top's standard-cell area | 8,638.6 um2 | 8,900.8 um2 | sign-off's `cell_area_um2` |
| Top's power, full-rate window | 314.9 mW | 317.0 mW | sign-off power check |
| Insertion to the top's registers, SS / TT / FF | 262.0 / 204.6 / 175.7 ps | 342.5 / 272.0 / 236.0 ps | clock-skew |
| Skew, SS / TT / FF (limit 120 ps) | 77.1 / 63.2 / 57.4 ps | 72.2 / 58.0 / 50.5 ps | clock-skew |
| Port registers from the mean at SS (limit 33.9 ps) | -28.8 to +10.0 ps | -13.6 to +17.9 ps | clock-skew |
| Idle power share (limit 15%) | 5.94% | 6.47% | idle-power |
| SLVT share, top / overall (limit 25%) | 10.16% / 14.03% | 8.20% / 13.48% | vt-share |
| Spares at the top (limits 25 um, 2%) | 20.4 um, 1.01% | 19.8 um, 0.98% | spares |
| Sign-off's drop, VDD / VSS (share 2.3%) | 2.19% / 1.95% | 2.19% / 1.95% | sign-off ir check |
| Spread drop, VDD / VSS (share 2.3%) | 1.452% / 1.828% | 1.456% / 1.839% | ir-spread |
| Global-route overflow, first / after repair | 6 / 8 tracks | 2 / 1 tracks | route log, R25 (open) |
| A1 top change | 8 gates, groups 75 and 33 | 11 gates, groups 75, 73 and 32 | ECO step, R25 |

The top's setup slack is 15 ps below release 1.2's. Its worst path runs
from a slice's error count into the reorder buffer's status registers
(`u_slice3/out_err_count[2]` to `u_reorder.status_errors[3][2]`). The clock
tree of the rebuilt top reaches its registers 80 ps later at SS (67 at TT
and 60 at FF), built by the same clock tree script; the chip balances its clock against
the new figures, which the integration notes publish. Its cause has not been
traced (open items). The build, the causes and the trials are in
`runs/r25_release_1_3_build.rst`, and the release run in
`runs/r26_release_1_3.rst`.

### Earlier releases

Release 1.2 (commit ae0300f, run R24, with the layout scripts of commit
acd547f), release 1.1 (commit 40eba7f, run R22) and release 1.0 (commit
c841640, runs R17 to R20) stay buildable from their commits, and their
records stand. Each was signed off at every configuration in the same way.
Release 1.2's `make signoff` ended `30 passed, 1 failed`, the failed step a
top sign-off run that the kernel killed for want of memory, which passed
when run again alone; release 1.1's ended `29 passed, 1 failed`, the spread
drop check over the top's share. Every release run of both passed.

Release 1.2 recovered the area and power that the top's hold buffers cost in
release 1.1 (run R23, `runs/r23_hold_recovery.rst`): scan chains ordered
clock gate by clock gate before they are cut, the reorder macros' clock
gates one tree level higher, hold repair after routing on extracted wires
with a 5 ps margin, unloaded hold buffers removed, and a via on every M4
rail of the abutting reorder macros. The top's hold buffers fell from 4,877
to 1,190, its cell area from 9,064.9 to 8,638.6 um2, and the spread drop
from 2.37% to 1.45% on VDD. The slice, the RTL and the testbench were
unchanged.

Changes from 1.0 to 1.1:

- Commit 4105107, after release 1.0, changed three power scripts (the
  idle-power, slice-power and spread drop scripts now share one session
  setup); rerun on the R18 build they gave the same figures.
- Power and drop at steady full rate (commits 8d31ee9 and f8e8ecd): the
  workload run checks its steady stretch and prints its bounds; sign-off's
  power window at both levels, the idle-power check (which fails when its
  window is not the bench's) and the spread drop check take them. Each slice
  is charged 51 mW at the top, the slice's own sign-off figure on the
  stretch (50.96 mW) rounded up, in place of 38 mW on the whole run; the
  slice-power check holds the charge against the busiest slice at the top
  and against the slice's own figure. The specification's power grid section
  says which figure is charged and why.
- The top's grid (commits 4f275d4, b1d5f36 and 2c1684b): at full rate the
  released top's VDD drop was 2.34% against its 2.3% share (run R21), and M8
  took 43% of it. Over the slices M8 now carries two VDD straps for each VSS
  strap, 1.3 um wide in a 6.9 um pattern; elsewhere it keeps its 2.0 um
  pairs every 6.0 um. The top was routed and signed off again, and A1 was
  rebuilt on it with the same ECO scripts. GDS files are written without
  time stamps.
- The A1 top on the A0 slice is a configuration of its own with its own
  build folder, hand-off views, equivalence, bench, planted faults, scan
  shift and base-layer comparison (commits d710c31 and a0f0c34).
- Bench checks of revision A1 (commit 1451386): a poisoned release with the
  register port idle, POISONED already set while a poisoned line's first
  beat is held, a core reset at every cycle around a poisoned release, a
  clearing write requested before and during a core reset, a clearing write
  cut by a register reset, and a STATUS read in the first access after each
  reset, within the twelve runs. Each is seen to fail on a planted fault
  (`make a1-bench-faults`, 8 of 8) and the first two on the A0 RTL.
- The A0 base-layer record of the top was written again from the rebuilt
  top (commit 40eba7f); the slice's rows are unchanged.

The RTL was **frozen at commit 6c8a979** through release 1.2. Every RTL change
since names the report that called for it: the assertions of commit fae8f61,
called for by sign-off's mutant reports of run R12, which leave both
synthesized netlists unchanged, and the four mends of release 1.3 above, each
with the bench test that shows its fault. The records are in `runs/`, indexed in `runs/index.rst`, with
excerpts of the sign-off reports in `runs/excerpts/`. The tools that run each
step are listed in `tools/README.rst`.

## Outline as built

| Level | Die (um) | Die area (um2) | Core (um) | Core area (um2) | Basis |
|---|---|---|---|---|---|
| `dlx_slice` | 249.5 x 40.2 | 10,039 | 247.4 x 38.07 | 9,417.5 | 57.0% starting utilization |
| `dlx_top` | 339.7 x 213.0 | 72,369 | 337.6 x 210.9 | 71,180 | 1.59:1, channels between slices 10.0 um |

## Targets and measured results

Figures are those of run R26 (release 1.3) unless another run is named.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.475 GHz (677.9 ps), 20 ps setup and 8 ps hold uncertainty, 5% OCV | slice: setup +25.1 ps, hold +9.0 ps; top: setup +16.4 ps, hold +5.2 ps (sign-off, both modes, every corner); flat timing of the top with four slices: setup +12.61 ps at SS, hold +5.40 ps at FF | R26 | met |
| Register clock, scan shift | 100 MHz asynchronous; shift 200 MHz | met at every corner in sign-off's shift mode at both levels | R26 | met |
| Port budgets and port skew | PCS 270 ps in, memory ready 340 ps in, memory 305 ps out, link 370 ps out, register port 4 ns; scan ports no functional budget | met in sign-off's sdc, slack and clocks checks at both levels | R26 | met |
| Throughput | a frame every 4 cycles at 64 bits and up | 4.000 cycles per frame (bench `workload`) | sign-off bench check, R26 | met |
| Slice latency | 44 cycles at 64 bits, 60 at 32 (41 at the built 80) | 38 to 39 at 80, 41 to 42 at 64, 57 at 32 (slice unit harness); bounded end to end in the bench | RTL unit runs, `make width32` | met in simulation |
| Slice starting utilization | 57% | 57.0% of a 9,418 um2 core | floorplan-report, R26 | met |
| Top outline | about 1.6:1, channels at most 12 um | 339.7 x 213.0 um, 1.59:1, channels 10.0 um | floorplan-report, R26 | met |
| Pin sides | PCS west, memory east, link and register north | all pins on their edges; the slices' scan chains leave west beside the channel under each slice | floorplan-report, R26 | met |
| Routing layers | slice M1-M6, top M1-M7, grid M8-M9 | slice wires on M2-M6, top on M2-M7, grid on M1-M9; no router violation at either level | R26 | met |
| SLVT share | at most 25% of cells | 15.35% slice, 8.20% top, 13.48% overall | vt-share, R26 | met |
| Skew across the hierarchy | 120 ps at every corner | 72.2 ps at SS, 58.0 at TT, 50.5 at FF (flat routed design) | clock-skew, R26 | met |
| Clock limits derived from timing | port registers within 33.9 ps of the mean, four slices' leaves 52.2 ps, one slice 35 ps, slice pins 17.2 ps | port registers 13.6 ps before to 17.9 ps after the mean at SS; the four slices' leaves 33.7 ps apart from their pins, one slice at most 32.0 ps; slice pins 4.3 ps apart; insertion to the top's registers 342.5 ps mean at SS, 272.0 at TT, 236.0 at FF (published in the integration notes) | clock-skew, R26 | met |
| Power at steady full rate | no limit; the idle budget is held against it | slice 50.96 mW (its own sign-off); top with its four slices 317.0 mW (sign-off, each slice charged 51 mW); the busiest slice at the top 50.83 mW (`u_slice0`, slice-power); the idle-power check's full-rate window: standard cells 134.98 mW and macros 109.90 mW of Liberty power, 244.9 mW, against sign-off's 317.0 mW, which adds 56 mW to the macros and counts every slice at 51 mW | R26 | recorded |
| Idle standard-cell power | at most 15% of full-rate power | 8.74 of 134.98 mW, 6.47%, on the same window | idle-power, R26 | met |
| Static IR drop at steady full rate | 3% per rail: slice 0.7%, top 2.3% | sign-off: slice 0.47% VDD, 0.50% VSS; top 2.19% VDD, 1.95% VSS, each slice drawing 51 mW; both levels 2.66% VDD, 2.44% VSS (ir-split). The project's spread drop check, with each slice's current spread along its pins: 1.46% VDD, 1.84% VSS, within the share (2.37% VDD over it in release 1.1, R22) | R26 | met |
| Spares | a group within 25 um of any point, at most 2% of cell area | slice 19 groups, 23.2 um, 0.40%; top 76 groups, 19.8 um, 0.98% | spares, R26 | met |
| Revision A1 | spares only, no cell added, moved or resized, each change within 30 gates | slice change 4 gates (spare group 18), top change 11 gates (groups 75, 73 and 32); frozen check (base layers, placement, pins, outline, clock tree) passes at both levels and in both forms; A1 sign-off: slice setup +25.1 ps, hold +9.0 ps, 49.82 mW; top setup +16.3 ps on the A1 slice and +16.4 ps on the A0 slice, hold +5.2 ps and 317.0 mW in both forms | R26 | met |
| Cells | planned 58,000 per slice, 35,000 top | 34,040 per slice at 80 bits (the planned size is corrected to about 34,000 in the specification); top 38,015 (sign-off's count of the synthesized netlists) | R26 | recorded |

Release 1.0 judged power and drop on the whole `workload` run (7,164
cycles, about a third of them without frames), on which the top read
243.4 mW and 1.75% VDD, 1.21% VSS with each slice charged 38 mW, and the
slice 37.1 mW and 0.35%, 0.39% (runs R16 to R18). On the steady stretch the
released 1.0 layouts read 317.0 mW and 2.34% VDD, 1.62% VSS at the top and
50.96 mW, 0.47%, 0.50% in the slice (run R21).

## Verification

| Check | Result | Where |
|---|---|---|
| Testbench, twelve runs in Verilator | all pass, 4.000 cycles per frame | sign-off bench check, both levels, R26 and CI |
| Coverage of the RTL | lines 99.2% (1,000 of 1,008), branches 98.8% (331 of 335), over the twelve runs, no exclusion; the four missed branches are given below; slice 100% and 100% | sign-off coverage check at the top, R26 and CI |
| Mutants | slice: 30 of 30 overall, 17 of 20 in control logic; top: 29 of 30 and 17 of 20 (bars 26 of 30 and 14 of 20); the survivors and their tests are listed below | sign-off mutant check, R26; the top's also in CI |
| Surviving mutants that change only power or idle state | each of the five, applied by hand to a copy of the RTL, fails the workload run on an assertion | `make survivors`, R26 |
| Reachability proofs | a stall refusal of `head` always sees a later number; at the built width a start of frame always finds a free slice and no beat finds its section unread; each fails where its branch can be reached | `make proof`, R26, CI |
| Gate-level simulation | routed netlists pass the bench from random and all-ones starts | sign-off gatesim, R26 |
| Equivalence | routed netlists equal to the RTL at both levels; both forms of A1 equal to their patched RTL | sign-off equiv and rtl, R26; `make a1-equiv`, `make a1-on-a0-equiv`, R26; CI |
| Reorder buffer unit testbench | 256 records released in order with their frames' rows, the release held off 27 cycles by pending head rows; fails on survivor 109 | `make reorder-unit reorder-unit-fault`, CI |
| Four-state start | no control output unknown after reset; fails on a planted missing reset | `make xcheck`, R26, CI |
| Scan shift | 8 slice chains of 330 and 331 flops; 40 chains through the top and slices, in A0 and both forms of A1; fails on a broken chain | `make scan-shift a1-scan-shift a1-on-a0-scan-shift`, R26 |
| Revision A1 bench | twelve runs pass on the patched RTL and bench, in both forms; the three runs that hold the A1 checks fail on the A0 RTL of release 1.1 (run by hand, R22) | `make a1-bench a1-on-a0-bench`, R26 |
| Revision A1 bench checks of review rows 23 and 24 and of the resets | 8 of 8 planted faults caught, each by its named run and message, in both forms | `make a1-bench-faults a1-on-a0-bench-faults`, R26, CI |
| DRC of the top | sign-off samples 150 of the die's 748 windows a run; the default draw passes on the layout of release 1.3 in every top configuration (R26); on release 1.2 the draws with seeds 1 to 5 passed as well (R23) | R26 |
| Reference model self-test | 29 passed | `make model-test`, CI |
| Protocol models | both find no error: messages 3.5 million states, write-back 1.7 million | `make model` (outside CI), R25 |

Sign-off's mutant check builds its mutants from the RTL without its
assertions. The draw follows the RTL, so release 1.3 draws another set of
30 mutants at the top than release 1.2. The slice's survivors are those of
R24, and its figures (30 of 30, 17 of 20) are unchanged. R26 leaves seven
survivors, listed below with their numbers in that draw. Six have a test.
The five that change only power or idle state are caught by assertions in
the RTL, and the workload run fails on each of them applied by hand to a
copy of the RTL (`make survivors`; the patches keep the numbers of the
draws of R17 and R18). Survivor 18 lies in logic that is never reached,
which `make proof` proves. Survivor 109 is new in this draw. The twelve
bench runs do not catch it, and the reorder buffer's unit testbench does
(open items).

| Level | Survivor | Change | Caught by |
|---|---|---|---|
| slice | 93 | `in_valid` inverted in the busy term (`dlx_slice_ctrl`), root gate held open while idle | assertion: an empty slice drops busy |
| slice | 99 | Chien terms updating while inactive (`dlx_chien`) | assertion: the terms hold between frames |
| slice | 110 | receive flag held after a frame (`dlx_slice_ctrl`) | assertion: the flag falls with the last word |
| top | 92 | frame-buffer macro clock enable held on (`dlx_frame_buf`) | assertion: no macro clock edge without an access outside reset |
| top | 107 | reset term of the slice's root-gate enable stuck at 0 (`dlx_slice`; 108 in R18) | assertion: the root gate is open after every cycle of reset |
| top | 18 | no NAK from a stall refusal of a head with three replays and no later number done (`dlx_replay`) | never reached (proof); it is the branch that coverage misses in replay control |
| top | 109 | a pending row of the head's slot no longer holds the release off (`dlx_reorder`, `write_conflict`) | the reorder buffer's unit testbench (`make reorder-unit`, in CI): a record released while a row of its slot waits for the write port differs from its frame; `make reorder-unit-fault` sees it fail on the mutant |

Survivor 29 of R18 (door drops counted with no free slice) is not in the
draw of R26.

Coverage misses four branches at the top. The dispatcher's choice of an
open slice when none is free is not taken by the bench at the built width,
where `make proof` shows that a start of frame always finds a free slice,
and `make width32` takes it. The register port's state machine has
a default arm that no state reaches. No counter of the bench saturates at
2^32 - 1. The branch of survivor 18 is unreachable (`make proof`).

Each of the project's own checks has a bad input that it is seen to fail on
(`make flat-timing-bad clock-skew-bad scan-shift-bad vt-share-bad spares-bad
ir-split-bad ir-spread-bad idle-power-bad spare-report-bad base-layers-bad
slice-power-bad macro-rail-vias-bad`, and `make xcheck` and `make
a1-bench-faults` plant their own faults). The first seven were last seen to
fail in R12, the others when they were added; the rail-via check also fails
on the floorplan of release 1.1 (36 rails, R23).

## Open items

`signoff/pending` lists one miss of the project's own, under a key that
sign-off does not judge; no sign-off check is pending. What remains open:

- Global routing of the top does not end without overflow. In release 1.3
  (R25, R26) the first route ends 2 tracks over on 2 gcell edges and the
  second, after the route stage's setup repair, 1 on 1, each edge over by
  one track with free tracks beside it, at the east-edge memory pins and
  before the reorder macros' west pins. Release 1.2 read 6 and 8 (R23, R24)
  and release 1.1 1 and 16 (R22). Detailed routing leaves no violation and
  sign-off's routing check passes. Four changes in R21 and three in R23 (a
  wider east strip, density caps, a longer congestion search) did not
  remove it. The best first-route figure is R22's 1 track, the best after
  repair R25's 1.
- The top's clock tree of release 1.3 reaches its registers 60 to 80 ps
  later than release 1.2's (342.5 against 262.0 ps at SS),
  built by the same script on the resynthesized top. Skew and every clock
  limit are met, and the integration notes publish the new insertion, but
  the cause has not been traced.
- At W = 32 the bench runs `errors`, `backpressure` and `window` fail on
  release 1.2 and 1.3 alike. Their checks assume the timing of the built
  width, and `make width32` runs `workload`, `gapped` and `stall_step` only.
- Of the clock-tree changes that run R14 proposed, stronger unit clock gates
  were tried and dropped (R23), the macro gates went one tree level higher
  rather than beside their macros, and smaller leaves were not tried.
- Sign-off's DRC of the top samples 150 of the die's 748 windows a run; no
  full-die run was made. On the top of release 1.3 the default draw passes
  in every top configuration (R26), and on that of release 1.2 the draws
  with seeds 1 to 5 passed as well (R23).
- The register-file macros have typical-only timing views and the kit's
  power models, so figures through them are estimates.
- The slice's A1 change waits on the host vendor's approval; both forms of
  A1 are signed off in release 1.3 (R26).
- Survivor 109 of R26 (a pending row of the head's slot no longer holds the
  release off) is caught by the reorder buffer's unit testbench, added
  after the release runs, but not by the twelve runs of the top-level
  bench, which sign-off's mutant check uses. The bench gains such a case
  with the next change to its runs.
- In replay control, the CLAIMED-head term of a stall refusal has a 64-way
  selection of its own beside the one that reads the head's other state.
  Folding the two changes the top's synthesized netlist, so it waits for
  the next layout.

## Building

The flow needs the ASAP7 kit of OpenROAD-flow-scripts, KLayout for pictures
and the GDS merge, rumur for `make model`, the four tools listed with their
versions and the steps they run in `tools/README.rst`, and the machine's
`signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: reference model self-test, sign-off's lock, design, bench and coverage checks at both levels, the four-state run, the width-32 bench (`workload`, `gapped` and `stall_step`), mutants, the reachability proofs, the reorder buffer's unit testbench and its planted fault, the A1 bench's planted faults, and the flow at full size through routing and the ECO stage with the floorplan and route checks, sign-off's early and layout checks, equivalence of the routed netlists, and the revision A1 change of both levels with its route checks and equivalence |
| `make signoff` | both levels of both revisions and the A1 top on the A0 slice from a clean checkout to GDS, views and hand-off views, the sign-off command on the five configurations with `--record`, and the project's own checks (four-state run, survivors, proofs, scan shift, flat timing, clock skew and insertion, SLVT share, spares and the spare-coverage report, slice power, IR-drop split, the spread drop check and the macro rail-via check, floorplan report, idle power, base layers, and for both forms of A1 equivalence, bench, planted faults, scan shift and base layers), in three lanes side by side, each with one top-level sign-off run, which waits for its slice's own run, logged in `build/signoff/lane_*.log`; the last line counts the verdicts. It runs outside CI |
| `make dlx_slice-place`, `make dlx_top-place` | synthesis, floorplan, power grid, scan flops, spares and placement of a level |
| `make dlx_slice-gds`, `make dlx_top-gds` | scan chains, clock tree, routing, ECO stage and GDS of a level |
| `make handoff`, `make a1-on-a0-handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF and SDC by mode of both levels of both revisions, and of the A1 top on the A0 slice, in `build/handoff/` |
| `make a1`, `make a1-bench`, `make a1-equiv` | the revision A1 change of both levels on the routed A0 databases, its bench runs and its equivalence; `make a1-on-a0` and the `a1-on-a0-` targets do the same for the top's change on the A0 slice |
| `make spare-report` | the spare-coverage report of each level's routed database (`REVISION=a1` for A1) |
| `make ir-spread`, `make slice-power`, `make proof`, `make survivors` | the top's drop with the slices' current spread, each slice's power at the top against its charge, the reachability proofs, the hand-applied survivors |
| `make hold-buffers`, `make hold-probe`, `make worst-paths`, `make macro-rail-vias` | the top's hold buffers by stage and by what they guard, hold paths through them at FF with and without them, full reports of the five worst paths of each level at sign-off's endpoints (`WORST_RUNS` names the sign-off runs), and the check that every M4 rail of each reorder macro has a via |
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
| `tests/` | bad inputs and planted faults of the own checks, the survivors applied by hand, and unit testbenches |
| `runs/` | run table, run records, sign-off excerpts and pictures |
