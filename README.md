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

![Top level after placement (R4): four slices north to south, dispatcher west, reorder macros east](runs/dlx_top_placed.png)

The design is **not signed off**. Both levels run at full size from the RTL to
GDS: synthesis, the floorplan, the power grid, scan flops and chains, spares,
the clock trees and routing. The slice's whole sign-off run (R7) passed 26
checks, setup and hold at every corner among them, and failed one, its static
IR drop. The top misses setup by 22.5 ps after routing and has had no whole
sign-off run, and the clock insertion of both levels is over the
specification's limits. The RTL is not frozen.

## Targets and measured results

The figures come from the runs named in each row. Placement figures are from
commit 1ff1d7e and routed figures from the scripts of commit 69cc4a0. Run
records are in `runs/`, with their table in `runs/index.rst`.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.475 GHz (677.9 ps), 20 ps setup and 8 ps hold uncertainty, 5% OCV | slice: sign-off slack +29.9 ps setup, +8.9 ps hold, both modes, every corner; top routed: -22.5 ps setup, -0.4 ps hold | R7, R6 | slice met; top open |
| Register clock, scan shift | 100 MHz asynchronous; shift 200 MHz | slice: shift mode met at every corner at sign-off; top: early sign-off check passes | R7, R4 | slice met; top open |
| Port budgets | PCS 270 ps in, memory ready 340 ps in, memory 305 ps out, link 370 ps out, register port 4 ns | in the constraints through the mean clock arrival; early check passes; the top's routed misses include scan_in paths and lnk_nak_seq | R4, R6 | open |
| Throughput | a frame every 4 cycles at 64 bits and up | 4.000 cycles per frame (bench `workload`) | sign-off bench check | met |
| Slice latency | 44 cycles at 64 bits, 60 at 32 (41 at the built 80) | 38 to 39 at 80, 41 to 42 at 64, 57 at 32 (slice unit harness); bounded end to end in the bench | RTL unit runs | met in simulation |
| Slice starting utilization | 57% | 57.0% of a 9,418 um2 core | R4 | met |
| Top outline | about 1.6:1, channels at most 12 um | 339.7 x 213.0 um, 1.59:1, channels 10.0 um | R4 | met |
| Pin sides | PCS west, memory east, link and register north | all pins on their edges (floorplan check) | R4 | met |
| Routing layers | slice M1-M6, top M1-M7, grid M8-M9 | slice wires on M2-M6, top on M2-M7, grid on M8 and M9; no router violations at either level | R5, R6 | met |
| SLVT share | at most 25% of cells | 11.0% slice, 11.4% top (synthesis) | R4 | met at synthesis |
| Skew and insertion | skew within 120 ps across the hierarchy; slice insertion at most 180 ps, top trunk 90 ps | slice registers 204 to 235 ps below its pin; top registers 198 to 418 ps at SS; flat skew not yet measured | R5, R6 | open |
| Idle standard-cell power | at most 15% of full-rate power | not measured | | open |
| Static IR drop | 3% per rail (slice 1%, top 2%) | slice 1.13% VDD, 1.09% VSS (estimate: typical-only macro views) | R7 | open: slice over its share |
| Spares | a group within 25 um of any point, at most 2% of cell area | slice 10 groups, 0.22%; top 67 groups, 0.94% | R4 | placed; coverage report open |
| Cells | planned 58,000 per slice, 35,000 top | 34,042 per slice at 80 bits (planned size corrected to about 34,000); top 37,718 | R3, R4 | recorded |

## Verification

| Check | Result | Where |
|---|---|---|
| Testbench, twelve runs in Verilator, 19.6 s | all pass, 4.000 cycles per frame | sign-off bench check |
| Coverage | lines and branches at or above 90% | sign-off coverage check, commit 340fa2e (64 bits) |
| Mutants | 28 of 30 caught overall (bar 26), 18 of 20 in control logic (bar 14); the survivors change no port behaviour or need an arbitrary power-up state | sign-off mutant check on the bench of this commit |
| Four-state start | no control output unknown after reset | simulator run `make xcheck` |
| Reference model self-test | 28 passed | `make model-test` |
| Protocol models | both find no error: messages 3.5 million states, write-back 1.4 million | `make model` (outside CI) |
| Equivalence of the routed netlists | proved at both levels (18 s and 17 s) | `make equiv`, R5 and R6 |

## Building

The flow needs the ASAP7 kit of OpenROAD-flow-scripts, the four installed
tools listed with their versions and steps in `tools/README.rst`, KLayout for
pictures, rumur for `make model`, and the machine's `signoff` command, which
is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: reference model self-test, sign-off's lock, design and bench checks at both levels, the four-state run, mutants, and the flow at full size through routing with the floorplan and route checks, sign-off's early and layout checks, and equivalence of the routed netlists |
| `make dlx_slice-place`, `make dlx_top-place` | synthesis, floorplan, power grid, scan flops, spares and placement of a level |
| `make dlx_slice-route`, `make dlx_top-route`, `make dlx_top-gds` | scan chains, clock tree, routing and GDS of a level |
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF and SDC of both levels in `build/handoff/` |
| `make pictures` | layout pictures of both levels |
| `make model` | the two protocol models |

CI runs `.ci/run`, which calls `make ci`.

## Open items

Every known miss stands in `signoff/pending` or `tb/pending` with its figure.
The main open work is the top's setup and hold after routing, the clock
insertion limits at both levels, a whole sign-off run of the top, flat timing
across the hierarchy, the scan shift simulation, idle power, the IR-drop split
and the spare-coverage report, and then RTL freeze.

## Layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` the register files' behavioural models |
| `tb/` | self-checking testbench |
| `model/` | reference model, generators, protocol models |
| `doc/` | specification, interface description, design review table |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, placement and view scripts |
| `tools/` | everything that names a particular tool |
| `signoff/` | sign-off configurations and locked limits |
| `checks/` | the project's own checks |
| `runs/` | run table, run records and pictures |
