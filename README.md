# Lena-ADM

Lena-ADM is the switch memory and line overhead processor of a two-fiber OC-12 BLSR add-drop line card, in IHP SG13G2.
Three byte-wide STS-12 streams (east line, west line, add bus) cross into a 133 MHz core, are checked for B2 and K-bytes
and written into nine two-port 256x32 SRAM banks. A crossbar reads all nine banks at one address and builds the 36
STS-1 slots of the east line, west line and drop bus outputs, one column per core cycle, under a map page and squelch
mask that the BLSR APS engine commits at a frame boundary. The chip is one flat block of about 54,800 routed cells with
an 87-pad ring on a 2,594 um square die, and ships in a 100-pin TQFP.

![Routed chip](runs/lena_adm_route.png)

There are three releases. Release 1.0 (tag `v1.0`) is the chip as frozen. Release 1.1 makes the transmit ports
realign by themselves after a core clock stop of any length, with a status bit for the host, and is built as a
functional ECO on the routed release 1.0 database, with spare cells added across the core for later metal-only fixes.
Release 1.2 adds the register `REVISION`, by which a host driver tells the three releases apart, as a metal-only ECO on
the routed release 1.1 chip made from eight of those spare cells.

| Release | Commit | Built by | Sign-off | Verdict | Run |
|---|---|---|---|---|---|
| 1.0 | `4f5a8bf` (tag `v1.0`), sources as of `6665d99` | `make gds` in `build/flow/` | `signoff/lena_adm.toml` | SIGNOFF OPEN on the `tool:` row alone | run 10, and again runs 12 to 16 |
| 1.1 | ECO stages and sign-off files of commit `47a1338`; own checks at `3318647` | `make eco-gds` in `build/eco/`, on release 1.0's `build/flow/final.odb` | `signoff/lena_adm_1v1.toml` | SIGNOFF OPEN on the `tool:` row alone | run 14, and again runs 15 and 16 (runs 12 and 13 before it) |
| 1.2 | stages and sign-off files of commit `e3c9ed1`, the same database from the stages of `8e745ab` on | `make metal-gds` in `build/metal/`, on release 1.1's `build/eco/release/final.odb` | `signoff/lena_adm_1v2.toml` | SIGNOFF OPEN on the `tool:` row alone | run 16 |

No release is **signed off**. Each gives SIGNOFF OPEN on one item of the routing check, which counts the 71 ports
over the bond pads as nets above Metal5, a limitation of the check listed as a `tool:` row in `signoff/pending`, for
which `make signal-layers` stands in. Apart from that row, every sign-off group and every own check passes on every
release. Run 16 (`runs/016_release_1v2.rst`) is one `make signoff THREADS=4 ROUTE_THREADS=8 SIGNOFF_ARGS=--record` of
commit `e3c9ed1` from a new checkout with an empty `build/` (2 h 56 min): it rebuilt release 1.0, release 1.1 on it
(its database equal to the byte to run 15's) and release 1.2 on that, and ran every own check and the sign-off of
releases 1.0 and 1.2 (SIGNOFF OPEN on the tool row alone, release 1.0 with run 10's figures). Its sign-off of release
1.1, one of three run side by side, was stopped by the kernel for want of memory during DRC, and was run again alone
on the same database after it (SIGNOFF OPEN on the tool row alone, 29 passed, run 14's figures, DRC 0 markers); `make signoff` now runs two sign-offs at a time. Release 1.1's figures in
this README come from run 14, release 1.2's from run 16.

## Targets and results

Each row is a target of the specification. Figures are from run 10 (`runs/010_clean_signoff.rst`), a `make signoff`
from a new checkout: its flow stages were built from commit `e9a2f86`, and its sign-off and own checks ran at commit
`6665d99`, which changes no stage input. The RTL is that of commit `6ddb42c`. "Sign-off" names a group of the `signoff`
command, and "reports" names `make reports` on the same database, the flow's own timing, which reads the kit's newer
standard-cell Liberty and so lies a little below the sign-off. Runs are listed in `runs/README.rst`.

| Target | Limit | Result | From |
|---|---|---|---|
| Core clock, setup in every mode and corner | 133 MHz (7.518 ns), 0.25 ns uncertainty, 5% derate | +0.366 ns (`func`, slow corner) | sign-off `slack` |
| Hold in every mode and corner | 0 ns with 0.05 ns uncertainty, fast corner too | +0.054 ns (fast corner, an SRAM data input) | sign-off `slack` |
| Core insertion delay | 3.5 ns | 2.785 ns slow, 1.278 ns fast, each corner with its own extraction | `make clock-report` |
| Clock-pin slew | 150 ps at the typical corner | 106.2 ps | sign-off `clocks` |
| Asynchronous clocks | every crossing synchronized or qualified | 10,288 crossings, each with its entry; worst bounded crossing +0.900 ns (`spi_sclk` to `clk`, slow) | sign-off `crossings`; reports |
| Receive inputs `rx*_data`, `rx*_fp` | 5.8 ns max, 1.0 ns min | setup +5.922 ns (slow corner); hold +0.750 ns at the fast corner, +0.478 ns at the slow one | reports |
| Transmit outputs | 5.1 ns output delay into 8 pF | +1.073 ns (`txe_data`, fast corner), +1.198 ns at the slow corner | reports |
| Transmit hold | 1.0 ns | +1.578 ns (`txd_fp`, slow corner) | sign-off `slack` |
| SPI inputs | 22 ns input delay | `spi_cs_n` recovery +0.561 ns, `spi_mosi` +1.785 ns (slow corner) | sign-off `slack`; reports |
| SPI output | 18 ns output delay into 10 pF | `spi_miso` +0.397 ns (slow corner) | sign-off `slack` |
| Switch read latency | 5 `clk` cycles, farthest bank included | 5 for all nine banks | `make read-latency` |
| Page change | reaches all 36 slots in the same frame | passes, a page commit during a switch and every slot checked per frame | bench `test=commit_switch` |
| Carried rate | three 622.08 Mb/s streams, no slip | 622.08 Mb/s, 0 slips | bench `test=workload` |
| Idle standard-cell power | 15% of full load | 9.52% (typical corner, extracted, clock tree included) | `make idle-power` |
| Modes, scan and clock gating | `func` and 25 MHz `shift`, full scan, clock gating | both modes timed at three corners; 7,597 flops on 24 chains, all shifting on the routed netlist; 14 clock gates: 8 at the core tree's root, 3 on the transmit `ref_clk` sides and 3 on the forwarded clocks | sign-off `slack`, `make scan-shift` |
| Die | the smallest square for the pad ring and 48% core, fixed at freeze | 2,594.0 um, core-limited, die area 6,728,836 um2 (goal met) | `make die-rule`, sign-off `goals` |
| Layers | Metal1 to Metal5 for signals, TopMetal1 and TopMetal2 for power | no signal shape above Metal5 | `make signal-layers` (sign-off `top_layer` item open, see below) |
| Static IR drop | 3% per rail | 0.50% on VDD, 0.48% on VSS | sign-off `ir` |
| Seal ring and fill | both | the kit's seal ring; fill meets every density rule, 0 fill width or spacing markers | sign-off `drc`, `make fill-rules` |
| Pads | sides as specified, one core and one I/O supply pair per edge, 16 supplies | 20 east, 20 west, 20 south, 11 north, each edge with its four supply pads in order | `make check-floorplan` (in CI) |
| Cell count | about 31,000 planned (an estimate), corrected to about 41,000 at first synthesis; ceiling 62,000 | 40,614 cells of the synthesis netlist with `N_PAGES` = 4, the nine banks aside: 40,541 logic cells and flops, 2 tie cells and 71 signal pads. The flow's synthesis report counts 40,543 (logic and flops with the 2 tie cells, pads aside) | sign-off `size` of run 10 (`synth_cells` 40,614, the recorded figure; `logic_cells` 40,541); `build/flow/reports/synth_summary.txt` |
| Slew, capacitance, fan-out | the kit's limits | none over (board-facing pad pins held to their tables' range) | sign-off `electrical` |
| Equivalence | layout equal to the synthesized netlist | 7,604 registers, 32 outputs and 2,772 macro inputs proved equal | sign-off `equiv` |
| DRC | no marker, no waiver | 0 markers, every rule set (main, density, wells, six extra) run to its end | sign-off `drc` |
| LVS | every pin matched | every pin matched: 193,865 instances, 55,490 nets, 75 ports, no open or short | sign-off `lvs` |
| Routing and antennas | no violation, open or short | 0 violations, 0 opens, 0 shorts, no antenna violation | sign-off `routing`, `antenna` |
| Testbench | every run passes on RTL and both netlists | 12 of 12 runs; mutants 28 of 30 and 20 of 20 caught; lines 99.75%, branches 99.07% | sign-off `bench`, `gatesim`, `mutants`, `coverage` |
| Reset | no control output unknown after reset | none | `make reset-x` |

## RTL freeze

The RTL is frozen at commit `6ddb42c`. The die follows from its netlist by the rule (the smallest square that holds
both the pad ring at minimum pitch with its fillers and the core at 48% starting utilization): 42,845 standard cells
with scan flops (800,404 um2) and the nine banks (866,400 um2) give a core side of 1,863.5 um. The outline is a goal of
the locked limits: a die area of at most 6,728,836 um2.

| Figure | Value |
|---|---|
| Die side | 2,594.0 um (core-limited; the pad-limited side is 2,575.0 um) |
| Core | 1,863.84 x 1,863.54 um, at (364.80, 362.88) |
| Die area | 6,728,836 um2 (goal: at most 6,728,836 um2) |

## Release 1.0

Release 1.0 is the commit that carries this README. Its sources, flow, constraints, bench and scripts are those of
commit `6665d99`, and the commits after it change only this README, `doc/`, `runs/` and the wording of the pending row.
Run 10 is its `make signoff` from a new checkout: the stages were built from commit `e9a2f86`, whose stage inputs
equal those of `6665d99` (each stage's record holds the same hash), and the sign-off command and the own checks ran at
`6665d99`.

| Item | Result |
|---|---|
| Verdict | SIGNOFF OPEN: 29 groups pass, routing open on its `top_layer` item (`tool:` row). The chip is not signed off. |
| Own checks | all pass: reset-x, read-latency (5 cycles, nine banks), die-rule, idle-power (9.52%), signal-layers, fill-rules, scan-shift (24 of 24 chains), clock-report (2.785 ns slow, 1.278 ns fast) |
| Hand-off | the views below (`make views`), timing and power reports (`make reports`, `runs/011_handoff_reports.rst`), pad list and bonding diagram (`doc/pads.rst`), integration notes (`doc/integration.rst`) |
| Figures | the table above, from run 10 and run 11 |

## Release 1.1

Release 1.1 answers the one functional weakness of release 1.0: a core clock stop of more than 135 ns while a transmit
port runs left every running transmitter one column late until it was reset, with no status bit. In release 1.1
each column request carries a number, a transmit port sends a column only in its own column-time and sends 0x00 where
its column is missing, realigns by itself (within three column-times after a stop of up to 1.5 us, at a frame start
after a longer one), and sets its bit in the new register `TX_EVENT` (0x1E, write 1 to clear), which raises `irq_n`
under `TX_IRQ_MASK` (0x1F). The interface specification (section Core clock stops) gives the rules, and `eco/README.rst`
the modules and tests that differ.

The sources of release 1.0 stay as they are. Release 1.1's RTL, model and bench changes are patches in `eco/`, which
`make` applies to a copy in `build/eco/src`. The layout is an ECO on the routed release 1.0 database, in scripted stages
after the last release 1.0 stage, each with a record of its inputs in `build/eco/`:

| Stage | Script | What it does |
|---|---|---|
| synthesis | `flow/synth.tcl` | the patched copy, with the release's own synthesis script |
| netlist | `flow/eco_netlist.tcl`, `scripts/eco_netlist.py` | the changed registers' cones copied into the routed database, equal signals proved and reused, freed gates rewired in place, logic without a load removed |
| place | `flow/eco_place.tcl`, `flow/eco_spares.tcl` | spare cells beside every unit, new cells into free sites beside their logic with every release 1.0 cell locked, buffers on every net with a new cell at most 100 um apart (the patch's routes detour through the routed wiring), new flops on leaf nets of their own clock branch and on the nearest chain of their domain with the scan enable leaf of the flop that they precede, repair of the patch, changed nets routed globally (a new net within one routing cell, for which the incremental global route saves no guide, is guided over its pins) |
| route | `flow/eco_reroute.tcl` | detailed route of the changed nets and antenna rounds (`flow/route_common.tcl`), a second pass for any net left without wires (a net still open stops the stage), extraction |
| timing | `flow/eco_timing.tcl` | the last misses mended on the routed database with its extracted parasitics, one mode and corner a session as the sign-off loads them (setup in `func` at the slow corner, then hold in `shift` at the fast one), release 1.0 cells held |
| final | `flow/eco_final.tcl` | those nets routed in detail, with antenna rounds and the same open-net pass, into `build/eco/release/` |
| GDS | `flow/gds.tcl` | stream, seal ring and fill as for release 1.0, in `build/eco/release/` |

Run 14 (`runs/014_release_1v1_closure.rst`) is release 1.1's sign-off: in a new clone with an empty `build/`,
`make signoff THREADS=4 ROUTE_THREADS=8 SIGNOFF_ARGS=--record` built release 1.0, the ECO stages of commit `47a1338` on
it, and ran both sign-offs and every own check (the run was stopped once during release 1.0's route and continued at
a later commit; the record gives each step). Release 1.0's figures came out as run 10's, and its database equal to the
byte to the working checkout's.

| Figure | Release 1.0 (run 14) | Release 1.1 (run 14) |
|---|---|---|
| Verdict | SIGNOFF OPEN (tool row), 28 passed | SIGNOFF OPEN (tool row), 29 passed |
| Setup, slow corner | +0.366 ns (`func`) | +0.194 ns (`func`); `shift` +0.272 ns |
| Hold, fast corner | +0.054 ns | +0.059 ns |
| Power, typical, `test=workload` | 117.42 mW | 129.57 mW |
| Static IR drop | 0.50% VDD, 0.48% VSS | 0.54% VDD, 0.52% VSS |
| DRC, LVS | 0 markers (3,282 s), pass | 0 markers (3,289 s), pass |
| Equivalence, RTL, frozen, goals | pass | pass: 4,858 cells added (goal at most 5,189), 339 removed (listed), 8 resized, 0 moved, 7,702 nets rerouted |
| Bench, gatesim, coverage, mutants | pass | pass: 12 runs; lines 99.77%, branches 99.14%; mutants 27 of 30, 18 of 20 |
| Clocks, crossings | pass, clock slew 106.2 ps | pass, clock slew 110.4 ps |
| Cells | 54,800 standard cells | 59,319 standard cells (flow count, fill and diodes left out): 1,041 patch cells, 1,344 spares and ties, 2,427 long-net buffers, 16 leaf clock buffers, repair and hold buffers; `synth_cells` 41,324 |
| Own checks | all pass (idle 9.52%, insertion 2.785 ns slow, 1.278 ns fast) | all pass: reset-x, read-latency (5 cycles, nine banks), die-rule, idle-power (9.44%), signal-layers, fill-rules, scan-shift (24 chains, 151 new flops), clock-report (2.787 ns slow, 1.278 ns fast) |

What closed it: the patch's cells are placed at the centre of the pins they join, so its chains of new gates are
strung out over several hundred um inside a transmit port, and their routes detour through the routed release 1.0
wiring (one 400 um two-pin net carried 0.29 pF). Runs 12 and 13 tried sizing on the routed database and missed by
0.45 and 0.34 ns. Run 14 first tried a re-timed patch (comparisons registered a cycle ahead), which passed the bench
but read -2.38 ns on the layout and was withdrawn, and then buffered every net with a new cell to at most 100 um in the
place stage. The timing round then found no failing path at the slow corner (+0.104 ns before its 8 sizings), and
the sign-off read +0.194 ns. The 2,427 buffers raise the cells added above the first goal (2,762), so that goal now
counts them (`signoff/lena_adm_1v1.toml`). Runs 12 and 13 (`runs/012_release_1v1.rst`,
`runs/013_release_1v1_eco_fixes.rst`) record the open nets, scan enable slew and shift hold mended before.

![Release 1.1 patch area](runs/lena_adm_eco_patch.png)

The picture shows a 120 um square of release 1.1 in the drop transmit port (`make eco-picture`): patch cells red,
spare cells blue, release 1.0 cells grey, fill light grey.

## Release 1.2

Release 1.2 adds the register `REVISION` (0x70, repeated up to 0x7F, read-only), whose bits [3:0] give the metal
revision (2), so that a host driver can tell the releases apart: release 1.0 needs its transmit ports in reset before a
core clock stop of more than 135 ns, and releases 1.1 and 1.2 need nothing. Releases 1.0 and 1.1 read 0x0000 there,
and they differ in `TX_IRQ_MASK` (section Release identification of the interface specification, and the integration
notes). The register is answered by the SPI interface from the address that it holds, and its four bits come from
tie cells, so a later metal-only release can change them.

The layout is release 1.1's routed database with eight spare cells rewired in metal and nothing else changed, in
scripted stages after the last release 1.1 stage, each with a record of its inputs in `build/metal/`:

| Stage | Script | What it does |
|---|---|---|
| synthesis | `flow/synth.tcl` | release 1.1's patched copy with `eco/1v2/rtl.patch`, for the sign-off's equivalence proof |
| rewire | `flow/metal_rewire.tcl` | finds the transmit, answer and address registers by name, maps the change onto the nearest free spares (a mux2, or a nor2 and an a21oi, for each bit; nor2 and nand2 for the decode), moves their inputs from the tie nets, holds every net to the fanout of 8, and routes the 23 touched nets globally; stops if a cell changed or the metal revision differs from the RTL's |
| route | `flow/metal_route.tcl` | detailed route of those nets with the fill in place and no diode, into `build/metal/release/`; stops on a violation, an antenna or an open net |
| GDS, views | `flow/gds.tcl`, `flow/views.tcl` | stream, seal ring and fill, and the hand-off views, as for release 1.0 |

Release 1.2 brings the bench cases that release 1.1's review had only simulated on its own: E1 over 26 restart phases,
E2, E11 and the SPI half of E3, with `REVISION` reads and the identification, in the same twelve runs. They pass on
release 1.1's RTL and netlists as well as on release 1.2's, so release 1.1 needs no fix for them. The first version
of the new bench found that the specification's rule for a restart differed by one edge from what both releases do;
the chip's behaviour, which sends the data, is now the rule. The bench also catches release 1.1's three surviving
mutants. Run 16 (`runs/016_release_1v2.rst`) records the cases, the rewiring and the timing before and after.

| Figure | Release 1.1 (run 14) | Release 1.2 (run 16) |
|---|---|---|
| Verdict | SIGNOFF OPEN (tool row), 29 passed | SIGNOFF OPEN (tool row), 29 passed |
| Setup, slow corner | +0.194 ns (`func`); `shift` +0.272 ns | +0.194 ns (`func`); `shift` +0.261 ns (the SPI command's crossing into the core, whose address bits the decode loads) |
| Hold, fast corner | +0.059 ns | +0.059 ns |
| Power, typical, `test=workload` | 129.57 mW | 129.57 mW |
| Static IR drop | 0.54% VDD, 0.52% VSS | 0.54% |
| DRC, LVS | 0 markers (3,289 s), pass | 0 markers (3,657 s), pass (1,776 s) |
| Equivalence, RTL, frozen, goals | pass: 4,858 cells added, 339 removed, 8 resized, 0 moved, 7,702 nets rerouted | pass: 0 cells added, 0 removed, 0 resized, 0 moved, 23 nets rerouted; `base_layers` kept (same cells, places and fill) |
| Bench, gatesim, coverage, mutants | pass: 12 runs; lines 99.77%, branches 99.14%; mutants 27 of 30, 18 of 20 | pass: 12 runs; lines 99.77%, branches 99.14%; mutants 28 of 30, 20 of 20 |
| Clocks, crossings | pass, clock slew 110.4 ps | pass, clock slew 110.4 ps |
| Cells | 59,319 standard cells (flow count); `synth_cells` 41,324 | release 1.1's, 8 spares in use; `synth_cells` 41,257 (release 1.2's own synthesis) |
| Own checks | all pass | all pass: reset-x, read-latency (5 cycles, nine banks), die-rule, idle-power (9.44%), signal-layers, fill-rules, scan-shift (24 chains, release 1.1's), clock-report (2.787 ns slow, 1.278 ns fast) |
| Timing with the flow's Liberty (0.1.4), `make eco-reports` / `make metal-reports` | setup +0.030 ns, hold +0.042 ns, worst bounded crossing +0.212 ns | setup +0.030 ns, hold +0.042 ns, worst bounded crossing +0.158 ns |

Both releases meet timing with either Liberty revision. Release 1.2's hand-off views are in `build/metal/release/views/`,
as release 1.0's in `build/flow/views/`.

![Release 1.2 rewired spares](runs/lena_adm_metal_patch.png)

The picture shows a 240 um square over the SPI unit's cluster and the APS unit's cluster 1 (`make metal-picture`):
the eight rewired spares red, other spares blue, release 1.1 cells grey, fill light grey.

## Closed and open

Closed:

- Specification (`doc/interface.rst`, release 1.2 with the differences of releases 1.1 and 1.0), plan with the clock tree as
  built (`doc/plan.rst`), constraints (`doc/constraints.rst`), floorplan with the spare cells (`doc/floorplan.rst`), pad
  list, bonding diagram and wire table (`doc/pads.rst`), verification (`doc/verification.rst`), integration notes
  (`doc/integration.rst`) and the design review table with the reviews of releases 1.1 and 1.2
  (`doc/design_review.rst`).
- Release 1.0: RTL frozen, reference model and self-checking testbench of twelve runs, flow from synthesis to GDS
  rebuilt in one go by `make` from a new checkout (run 10, and run 12 with the same database to the byte; runs 13
  and 14 on new machines, same sign-off figures), every
  sign-off group passing but the `tool:` row, every own check passing, hand-off views, reports and bonding diagram.
- Release 1.1: specification, RTL patch, reference model and bench (`test=clock_stop_long` fails on release 1.0 and
  passes on 1.1), six review passes, ECO stages to GDS with spare cells and the patch's long nets buffered, every
  sign-off group passing but the `tool:` row and every own check passing (run 14, `make signoff` for both releases
  from a new checkout, and run 15, one uninterrupted `make signoff` of commit `9ba2d1b`), release 1.1 rows in `runs/signoff.csv`, picture of the patch area. The core clock stop
  weakness of release 1.0 is removed in release 1.1; release 1.0 keeps its host rule (transmit ports in reset before a
  stop over 135 ns).
- Release 1.2: specification (`REVISION`, release identification, the read at a restart edge), RTL patch, bench
  cases E1, E2, E11 and the SPI half of E3 passing on releases 1.1 and 1.2 (RTL and both netlists), release 1.1's
  three surviving mutants caught, one design review (rows M1 to M5), metal-only stages from release 1.1's routed
  database to GDS and hand-off views (8 spares rewired, 23 nets rerouted, no cell added, removed, resized or moved),
  sign-off SIGNOFF OPEN on the `tool:` row alone with every own check passing (run 16), release 1.2 rows in
  `runs/signoff.csv`, picture of the rewired spares.
- CI (`bash .ci/run`, which calls `make ci`) passed at commit `bc3fff8` in a new clone with an empty HOME: "ci: 4
  passed, 0 failed". The commits after it change only the `signoff` target of the `Makefile`, `README.md`,
`eco/README.rst` and `runs/`.

Open:

- The ECO place and timing stages print placement-estimate and global-route-estimate slack tables (from
  `slack_table`, and the timing round's "after" table over global-route estimates) that read far above the
  extracted figures; only the timing round's "before" table on extracted parasitics and the sign-off are figures to
  judge by.
- The routing check's `top_layer` item counts the 71 ports, pins on TopMetal2 over the bond pads that the package is
  bonded to, as nets above Metal5. It stays as a `tool:` row in `signoff/pending` for each release (tried again with
  sign-off 1.6d for release 1.1, same count), and `make signal-layers` stands in for it: no signal or clock wire or
  via lies above Metal5. Since only SIGNOFF PASS signs a chip off, no release is signed off while this row stands
  (tried again with sign-off 1.6d at the start of release 1.2, same 71).
- The banks' clock pins run about 0.8 ns ahead of the registers, which the read path's setup relies on, but the clock
  tree script does not ask for it. The sign-off's setup check would catch its loss. Holding it on purpose in the clock
  tree stage is the next change to that stage (a release 1.0 stage, so a change for a later base-layer release).
- The flow times with the standard-cell Liberty of the kit's `libs.ref` (revision 0.1.4), and the sign-off reads the
  flow platform's copy (revision 0.1.3). On run 10's database the newer revision gives setup +0.255 ns and hold
  +0.037 ns, the older one +0.366 ns and +0.054 ns, with the same parasitics in both (run 11). The chip meets timing
  with either, but the sign-off judges it with the older figures.
- Release 1.2's bench places E2 once, where the review simulated 372 placements, and stops the west and add lines in
  its E2 and E11 frames, since the model cannot follow receive bytes lost at a restart. Restarts are only stepped
  back (1 to 26 edges): a step forward would read an old position twice, which the model does not follow.
- A request that is in the second stage of the core's request synchronizer when `clk` stops makes the chip carry
  out the latest command twice, as for the first stage. The specification states the first-stage case only, and no
  bench case has the second.
- The release 1.0 and 1.1 benches keep their model's transmit release window, one `ref_clk` edge later than the
  specification gives (found in release 1.2's bench work). Every case of theirs passes and none is refused with the
  corrected window, but their models would accept a release one edge earlier than the chip can make it.
- Release 1.2's decode loads address bits 4 and 5, and the command's crossing into the core falls from +0.242 ns to
  +0.158 ns at the slow corner with the flow's Liberty, the worst bounded crossing of the chip (review finding M2).
  The rewire stage checks distance and fanout but times nothing, and the route stage's table leaves bounded
  crossings out; `make metal-reports` and the sign-off show them.
- Bit 1's spare lies 154.6 um from the inverter that drives it, 4.6 um over the 150 um reach, kept on its timing
  (+5.734 ns); with the reach taken to the driver no choice of spares holds the change (review finding M3).
- A later metal-only release changes `REVISION` by moving the four tie pins that the floorplan document lists, but no
  stage does that yet: the rewire stage builds the register on release 1.1's database and stops on one that has it
  (review finding M5).
- The SPI unit has one spare cluster, and after release 1.2 it holds 3 flops and 7 gates (no mux2, a21oi or nor2). A
  further SPI fix beyond a gate or two needs the register file's clusters, 160 to 220 um away, beyond the reach.
- A core clock stop within two column-times of a multiple of eight frames can let one stale column of position 0
  reach the pins at the frame start of realignment, as the specification states.

## Use

The tools are those of the machine image: Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout, ImageMagick (for the layout picture and the bonding diagram), the IHP SG13G2 PDK in `$PDK_ROOT`, and the
sign-off command `signoff`, which judges every result and which the project needs.

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff` on the sources (lock, design, bench, mutants, coverage), the flow through global placement and scan stitching, the floorplan and scan check and its self-test, and `signoff --early` on the stitched database |
| `make place` | synthesis, floorplan, power grid, global placement, scan stitching and detailed placement in `build/flow/` |
| `make gds` | clock trees, global and detailed routing, the repair round and ECO rounds, and the GDS with seal ring and fill |
| `make views` | hand-off views in `build/flow/views/` (below) |
| `make reports` | timing of both modes at three corners and power at the typical corner, full load and idle, in `build/reports/` |
| `make signoff` | every stage of the three releases to GDS and the views, then `signoff run` on each release side by side and the project's own checks on each (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make eco-gds` | release 1.1: the patched copy, its synthesis and the ECO stages on `build/flow/final.odb`, in `build/eco/` |
| `make eco-views`, `make eco-checks` | release 1.1's parasitics at each corner, and the own checks on its database (the RTL checks run in the patched copy) |
| `make eco-frozen`, `make eco-picture` | the frozen table of release 1.1's sign-off from the netlist stage's list, and the picture of the patch area |
| `make eco-reports` | release 1.1's timing and power reports, as `make reports` for release 1.0 |
| `make metal-gds`, `make metal-synth` | release 1.2: its patched copy, the rewire and route stages on `build/eco/release/final.odb` and the GDS, in `build/metal/`; the copy's synthesis for the equivalence proof |
| `make metal-views`, `make metal-checks`, `make metal-reports`, `make metal-picture` | release 1.2's hand-off views, own checks, timing and power reports, and the picture of the rewired spares |
| `make checks` | the project's own checks: reset, read latency, die rule, idle power, signal layers, fill rules |
| `make scan-shift`, `make clock-report` | shift simulation through every chain; insertion and skew of every clock branch and the worst paths between branches |
| `make bonding` | bonding diagram `doc/bonding.png` and the wire table in `doc/pads.rst`, failing on a crossing wire |
| `make ring-drc` | the pad ring alone through the kit's DRC deck |
| `make pad-list` | regenerates the pad list in `doc/pads.rst` (then `make bonding` adds the wires) |

| View | File in `build/flow/views/` | Corner and mode |
|---|---|---|
| GDS with seal ring and fill | `lena_adm.gds` | none |
| abstract | `lena_adm.lef` | none |
| netlist without fill and antenna cells | `lena_adm.v` | none |
| netlist with every cell and supply pins | `lena_adm_pg.v` | none |
| constraints | `lena_adm_func.sdc`, `lena_adm_shift.sdc` | `func`, `shift`, clock trees built |
| timing models | `lena_adm_slow.lib`, `lena_adm_typ.lib`, `lena_adm_fast.lib` | each corner in a session of its own, `func` |
| parasitics | `lena_adm_slow.spef`, `lena_adm_typ.spef`, `lena_adm_fast.spef` | each corner |

`build/` holds every generated file and is not part of the repository. A stage is redone when the content of its
inputs differs from the record that it left when it last ran (`build/flow/NAME.built`), so a checkout laid anew
rebuilds nothing that has not changed.
